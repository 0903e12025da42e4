# KIT
set platform_dir $::env(PLATFORM_DIR)
set site_name asap7sc7p5t
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours {R L}                       ;# SL is added only if synthesis needs it
set memory_masters {fakeram_256x128 fakeregfile_128x64}
set tap_master TAPCELL_ASAP7_75t_R
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# FLOORPLAN
set core_utilization 0.54                   ;# cells after the scan swap, and memories, over the core
set core_aspect 2.0                         ;# width over height
set core_margin 1.08                        ;# die edge to core, four rows
set west_band 42.0                          ;# lane receivers, buffers and release logic
set capture_channel 7.29                    ;# pin channel shared by a face-to-face pair of capture memories
set regfile_channel 7.29                    ;# between the capture row and the first regfile column
set east_logic_min 20.0                     ;# correlator logic east of the regfile columns
set macro_halo_x 1.08
set macro_halo_y 1.08
set tap_distance 25.0
set bank_regexp {\[(\d+)\\?\]}              ;# bank number in a memory instance name, as the window numbers them

# PINS
set pin_layer_west_east M4
set pin_layer_north_south M5
set pin_corner_keepout 5.0

# POWER
set supply_pin_layer M9

# SCAN
set scan_chain_count 16
set scan_chain_limit 1000
set sync_first_stage {*.stage1*}           ;# first register of every synchronizer

# PLACEMENT
set place_density 0.62
set place_seed 1

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
