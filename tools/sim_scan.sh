#!/bin/bash
# Runs the scan shift testbench on a layout netlist: sim_scan.sh FILE_LIST TOP LOG
set -euo pipefail
files=$1
top=$2
log=$3

# The netlist starts from X, and timing checks are left off because the netlist has no delays.
poppy sim -f "$files" --top "$top" -nospecify --seed 1 --threads "${SIM_THREADS:-4}" > "$log" 2>&1 \
    || { tail -20 "$log"; exit 1; }
grep -q "^shift done" "$log" || { tail -20 "$log"; echo "the testbench did not reach its end"; exit 1; }
