# Synthesis of the block for the slow corner. Make passes the inputs through the environment.

# SETTINGS
set top        $env(SYNTH_TOP)
set out_dir    $env(SYNTH_OUT)
set sdc_file   $env(SYNTH_SDC)
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# Regular and low Vt cells are read first. The memories come last because the first file sets the units.
read_liberty {*}$env(SYNTH_CELL_LIBS)
read_liberty {*}$env(SYNTH_MACRO_LIBS)

# Every flop must have a scan twin (DFFHQx4 has none). Scan flops are swapped in by the layout, and the
# clock gates that the RTL instantiates are kept without help.
set_dont_use {DFFHQx4_* DFFL* DHL* DLL* SDF* *xp33_ASAP7_*}

# SOURCES
set parameters {}
foreach assignment $env(SYNTH_PARAMETERS) { lappend parameters -parameter $assignment }
set defines {}
foreach definition $env(SYNTH_DEFINES) { lappend defines -define $definition }
set includes {}
foreach folder $env(SYNTH_INCLUDES) { lappend includes -include $folder }
read_rtl -top $top {*}$includes {*}$defines {*}$parameters {*}$env(SYNTH_FILES)

# REGISTERS
# Registers keep the names and the number that the RTL gives them, so the sign-off checks that pair
# registers with the RTL can follow every one, constant and equal ones included.
set_register_policy keep
set_keep_registers

# CONSTRAINTS
set read_dirs {}
foreach folder $env(SYNTH_SDC_DIR) { lappend read_dirs -read_dir $folder }
read_sdc {*}$read_dirs $sdc_file

# BUILD
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# REPORTS
report_results
report_cell_usage -flat
