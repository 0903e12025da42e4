#!/bin/bash
# Runs the ID read testbench on the layout netlist copies: sim_id_twins.sh FILE_LIST TOP LOG
set -euo pipefail
files=$1
top=$2
log=$3

# The copies start from X, and timing checks are left off because the netlists have no delays.
poppy sim -f "$files" --top "$top" -nospecify --seed 1 --threads "${SIM_THREADS:-4}" > "$log" 2>&1 \
    || { tail -20 "$log"; exit 1; }
grep -q "^reads done" "$log" || { tail -20 "$log"; echo "the testbench did not reach its end"; exit 1; }
