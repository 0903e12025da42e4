#!/bin/bash
# Runs the reset-edge testbenches on one source tree: sim_reset_edges.sh SOURCES_DIR OUT_DIR
set -u
[ $# -eq 2 ] || { echo "usage: $0 SOURCES_DIR OUT_DIR"; exit 2; }
sources=$(cd "$1" 2> /dev/null && pwd) || { echo "FAIL: no folder $1"; exit 1; }
mkdir -p "$2" && out=$(cd "$2" && pwd) || { echo "FAIL: cannot make $2"; exit 1; }
cd "$(dirname "$0")/.."
bench_dir=$(pwd)/tb

# SOURCES
# Both benches take the RTL and the kit cell models of the given tree and the benches of this checkout.
models=$(ls "$sources"/sim/*_ASAP7_75t_R.sv 2> /dev/null)
rtl_bridge="rlm_grade_pkg.sv rlm_sync.sv rlm_reset_sync.sv rlm_ahb_slave.sv rlm_bridge.sv"
rtl_buffer="rlm_grade_pkg.sv rlm_sync.sv rlm_elastic_buffer.sv"

# RUNS
# A bench passes only with exit 0, its last line BENCH PASS and every summary line it owes showing no miss.
status=0
for bench in rlm_bridge_reset_tb rlm_buffer_reset_tb; do
  case $bench in
    rlm_bridge_reset_tb) files=$rtl_bridge; places="core host" ;;
    rlm_buffer_reset_tb) files=$rtl_buffer; places="lane" ;;
  esac
  list="$out/$bench.f"
  : > "$list"
  for file in $files; do
    [ -f "$sources/rtl/$file" ] || { echo "FAIL: $bench, no $sources/rtl/$file"; status=1; continue 2; }
    echo "$sources/rtl/$file" >> "$list"
  done
  [ -n "$models" ] && printf '%s\n' $models >> "$list"
  echo "$bench_dir/$bench.sv" >> "$list"

  log="$out/$bench.log"
  start=$SECONDS
  timeout 600 poppy sim -f "$list" --top "$bench" --seed 1 --threads 2 --build-threads 2 > "$log" 2>&1
  code=$?
  took=$((SECONDS - start))
  last=$(grep -v '^ *$' "$log" | tail -n 1)
  summary=""
  missing=0
  for place in $places; do
    line=$(grep -m 1 "^$place reset: " "$log")
    [ -n "$line" ] && summary="$summary; $line" || missing=1
  done
  if [ $code -eq 0 ] && [ $missing -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" \
     && ! grep "^[a-z]* reset: " "$log" | grep -vq ", 0 misses$"; then
    echo "pass: $bench in ${took} s${summary}"
  else
    [ $code -eq 124 ] && reason="time-out" || reason="exit $code"
    [ $missing -eq 1 ] && reason="$reason, a summary line missing"
    echo "FAIL: $bench in ${took} s, $reason, $(grep -m 1 '^BENCH' "$log" || echo 'no BENCH line')${summary} (log $log)"
    status=1
  fi
done
exit $status
