#!/bin/bash
set -u
cd "$(dirname "$0")/.."
out=${SIM_OUT:-build/sim_random_start}
mkdir -p "$out"

# SOURCES
# SIM_DESIGN names the design file, whose paths count from the checkout. The kit cell models are taken from the
# sim folder beside it.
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

# The bench runs at the period of the design file's first clock, as in sign-off, with the design file's defines.
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") || \
  { echo "FAIL: no clock period in $design"; exit 1; }
defines=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); names = (d.get("defines") or []) + (d["bench"].get("defines") or []); print(" ".join("-D" + name for name in dict.fromkeys(names)))' "$design")

# DAMAGED CASE
# SIM_DAMAGE names a sed script whose "# file:" line gives the design file that it edits into a copy, by its
# path in the checkout. A design file of a patched copy (release 1.1, the 1.25 GHz grade) lists the same file
# under the copy's folder, so exactly one listed path must end with it.
if [ -n "${SIM_DAMAGE:-}" ]; then
  named=$(sed -n 's/^# file: //p' "$SIM_DAMAGE")
  if grep -qx -- "$named" "$out/files.f"; then
    target=$named
  else
    matches=$(grep -c -- "/$named\$" "$out/files.f")
    [ "$matches" = 1 ] || { echo "FAIL: $SIM_DAMAGE names no design file"; exit 1; }
    target=$(grep -- "/$named\$" "$out/files.f")
  fi
  mkdir -p "$out/damaged"
  copy="$out/damaged/$(basename "$target")"
  sed -f "$SIM_DAMAGE" "$target" > "$copy" || { echo "FAIL: $SIM_DAMAGE does not apply to $target"; exit 1; }
  if cmp -s "$target" "$copy"; then echo "FAIL: $SIM_DAMAGE changes nothing in $target"; exit 1; fi
  sed -i "s|^$target\$|$copy|" "$out/files.f"
fi

# The DUT starts from all ones, then from random contents once per seed argument
status=0
for start in 1 $(for seed in ${@:-1 2 3 4}; do echo "random:$seed"; done); do
  seed=${start#random:}
  log="$out/start_${start/:/_}.log"
  timeout 900 poppy sim -f "$out/files.f" $defines --top shanxi_rlm_tb --seed "$seed" \
    --two-state="$start" --two-state-module shanxi_rlm \
    +test=smoke +seed="$seed" +period_ns="$period" > "$log" 2> "$log.err"
  code=$?
  last=$(grep -v '^ *$' "$log" | tail -n 1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    grep -m 3 -E "^(MISS|BENCH FAIL)" "$log"
    echo "FAIL: start $start, exit $code, last line: $last (log $log)"
    status=1
  else
    echo "pass: start $start"
  fi
done
exit $status
