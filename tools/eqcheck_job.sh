#!/bin/bash
# Proves a layout netlist equal to the RTL with eqcheck. Make passes the inputs through the environment.
set -euo pipefail

# The checker refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one folder below.
mkdir -p "$EQ_DIR"
work=$(realpath "$EQ_DIR")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$EQ_STAGES" "$work/in/stages"

# REFERENCE
# The scan outputs exist only in the netlist, so they leave the reference and become plain wires in the
# copy of the netlist.
parameters=()
for assignment in $EQ_PARAMETERS; do parameters+=(-G "$assignment"); done
for definition in ${EQ_DEFINES:-}; do parameters+=(-D "$definition"); done
libs=()
for lib in $EQ_LIBS; do libs+=(--lib "$lib"); done
gatesyn ref --top "$EQ_TOP" "${libs[@]}" "${parameters[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" $EQ_RTL > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
perl -0pe 's/,\s*scan_out\s*\)/)/; s/\(\s*scan_out\s*,/(/; s/\bscan_out\s*,\s*//; s/\boutput (\[\d+:\d+\] )?scan_out;/wire $1scan_out;/' \
    "$EQ_NETLIST" > "$work/in/netlist.v"

# JOB
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
clocks=$(quoted $EQ_CLOCKS)
lib_list=$(quoted $EQ_LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L']
hints: ['in/stages']
threads: ${EQ_THREADS:-4}
budget_wall_s: ${EQ_WALL:-1800}
report_json: report.json
log_file: eqcheck.log
JOB

# PROOF
# Only exit 0 is a pass: 2 is no answer, which may hide a real difference.
cd "$work"
eqcheck --config job.yaml
