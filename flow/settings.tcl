# KIT
set platform_dir $::env(PLATFORM_DIR)
set site_name asap7sc7p5t
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours {R L}                       ;# SL is added only if synthesis needs it
set memory_masters {fakeram_256x128 fakeregfile_128x64}
set tap_master TAPCELL_ASAP7_75t_R
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# FLOORPLAN
set core_width 265.68                       ;# um, frozen with the RTL, 54% start on its netlist
set core_height 132.30                      ;# um, 245 rows
set core_utilization 0.54                   ;# cells after the scan swap, and memories, over the core at the freeze
set core_margin 1.08                        ;# die edge to core, four rows
set west_band 42.0                          ;# lane receivers, buffers and release logic
set capture_channel 7.29                    ;# pin channel shared by a face-to-face pair of capture memories
set macro_back_gap 0.05                     ;# um, at least the M4 spacing between back-to-back memories
set regfile_channel 7.29                    ;# between the capture row and the first regfile column
set regfile_column_channel 14.58            ;# pin channel of the west regfile column, between the columns
set regfile_x_pitch 0.432                   ;# um, common pitch of the site (0.054), M3 (0.036) and M5 (0.048) grids
set regfile_x_phase 0.162                   ;# um, regfile origin phase whose pins the router closed
set east_logic_min 20.0                     ;# correlator logic east of the regfile columns
set macro_pin_pitch 0.048                   ;# M4 track pitch, memory pins on tracks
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
set grid_m8_pitch 21.6                      ;# um, horizontal M8 straps, one VDD and one VSS a pitch
set grid_m8_offset 5.4
set regfile_strap_pitch 2.7                 ;# um, M5 strap pairs over each regfile, down to its M4 bars

# SCAN
set scan_chain_count 16
set scan_chain_limit 1000
set sync_first_stage {*.stage1*}           ;# first register of every synchronizer
set keep_gray_buses 0                       ;# 1: the nets into the Gray synchronizers' first stages are kept from buffering
set gray_first_stages {*_gray_sync.stage1*} ;# first stages of the Gray pointer synchronizers

# PLACEMENT
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_R
set test_port_buffer BUFx12f_ASAP7_75t_R    ;# test_mode and scan_en reach every scan flop
set scan_enable_tree 0                      ;# 1: the flow builds the scan_en tree of buffers itself and no repair may change it
set scan_enable_tree_cells {BUF* INV*}      ;# cells below the port buffer that the tree builder takes out
set place_seed 1
set pin_buffer_reach 0                      ;# um from an input's pin to its farthest load beyond which it gets a kept buffer at the pin, 0 for none
set constant_ports {scan_en test_mode}      ;# inputs held by case analysis in every mode, left out of the pin buffers

# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 40                       ;# ps, half the 80 ps target
set clock_cluster_size 30
set clock_cluster_diameter 30.0
set memory_clock_pin_names {clk rclk wclk}
set memory_clock_buffer BUFx6f_ASAP7_75t_R
set memory_buffer_delay 20                  ;# ps at SS, for choosing the tap
set memory_clock_lead 50                    ;# ps at SS, memory clock ahead of the gate's flops
set memory_group_reach 12.0                 ;# um, pins closer than this share a buffer
set memory_branch_rounds 0                  ;# rounds that move a memory branch to another tap by its placed arrival
set memory_branch_tolerance 10              ;# ps, from the branch's aim before a round moves it

# TIMING REPAIR
set setup_margin 10                         ;# ps
set hold_margin 5                           ;# ps, on placement estimates at the tree
set routed_hold_margin 1                    ;# ps, on global routes
set eco_hold_margin 5                       ;# ps, on extracted wires
set scan_in_hold_margin 20                  ;# ps, on the scan input paths in the ECO's shift round
set hold_delay_cell HB1xp67_ASAP7_75t_R
set port_register_spread 30                 ;# ps around the mean of the 131 core_clk port registers

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set route_layer_adjustment 0.25             ;# global routing capacity held back on every signal layer
set route_setup_limit 15                    ;# ps, worst setup miss at global route that may go to detailed routing
set route_hold_limit 5                      ;# ps, the same for hold
set route_threads 8
set route_iterations 64
set route_seed 1

# FILL
set fill_cells {}
foreach vt {R L} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
