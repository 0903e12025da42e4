#!/bin/bash
# Usage: tools/sim_seeds.sh TEST SEED...
set -u
cd "$(dirname "$0")/.."
out=${SIM_OUT:-build/sim_seeds}
mkdir -p "$out"
test=$1
shift
[ $# -gt 0 ] || { echo "FAIL: no seed given"; exit 1; }

# SOURCES
# SIM_DESIGN names the design file, whose paths count from the checkout.
design=${SIM_DESIGN:-design.json}
python3 - "$design" > "$out/files.f" <<'PY' || { echo "FAIL: cannot read $design"; exit 1; }
import glob, json, os, sys
path = sys.argv[1]
design = json.load(open(path))
files = design["files"] + design["bench"]["files"]
# Models of the kit cells that the RTL instantiates (clock gate, and the ID's tie cells where there are any)
files += sorted(glob.glob(os.path.join(os.path.dirname(path), "sim", "*_ASAP7_75t_R.sv")))
print("\n".join(files))
PY
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") || \
  { echo "FAIL: no clock period in $design"; exit 1; }
defines=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); names = (d.get("defines") or []) + (d["bench"].get("defines") or []); print(" ".join("-D" + name for name in dict.fromkeys(names)))' "$design")

# RUNS
# Each seed runs the whole test in four states, and only a last line of BENCH PASS passes it.
failed=0
for seed in "$@"; do
  log="$out/${test}_$seed.log"
  timeout 900 poppy sim -f "$out/files.f" $defines --top shanxi_rlm_tb --seed "$seed" \
    +test="$test" +seed="$seed" +period_ns="$period" > "$log" 2> "$log.err"
  code=$?
  last=$(grep -v '^ *$' "$log" | tail -n 1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    echo "FAIL: $test seed $seed, exit $code, $(grep -c '^MISS' "$log") misses (log $log)"
    failed=1
  else
    echo "pass: $test seed $seed"
  fi
done
exit $failed
