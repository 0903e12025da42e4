#!/bin/bash
set -u
cd "$(dirname "$0")/.."
out=build/sim_four_state
mkdir -p "$out"

python3 - > "$out/files.f" <<'PY' || { echo "FAIL: cannot read design.json"; exit 1; }
import json, os
design = json.load(open("design.json"))
files = design["files"] + design["bench"]["files"]
if os.path.exists("sim/ICGx1_ASAP7_75t_R.sv"):
    files.append("sim/ICGx1_ASAP7_75t_R.sv")
print("\n".join(files))
PY

# The bench reports a miss for a control output at X or Z once the resets have acted
seed=${1:-1}
log="$out/run.log"
timeout 900 poppy sim -f "$out/files.f" --top shanxi_rlm_tb --seed "$seed" \
  +test=smoke +seed="$seed" +period_ns=0.941 > "$log" 2> "$log.err"
code=$?
last=$(grep -v '^ *$' "$log" | tail -n 1)
if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
  grep "control output unknown" "$log" | head -n 5
  echo "FAIL: exit $code, last line: $last (log $log)"
  exit 1
fi
echo "pass"
