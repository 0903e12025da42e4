# Shanxi-RLM

Shanxi-RLM is the antenna-line reflection monitor of the radio unit's digital front end. It takes forward and reverse coupler samples from four JESD204C lanes, releases them with a fixed latency as a 128-bit stream to the DPD adaptation block, captures up to 4,096 samples per stream into eight SRAMs, and correlates reverse against forward samples over 512 lags with 48-bit accumulators in six register files. Firmware reads the correlation, two power sums and a four-entry peak list over AHB-Lite, either the four largest lag magnitudes or, since release 1.1, the four largest local maxima. The block is one flat level, `shanxi_rlm`, in ASAP7 at 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C, and since release 1.2 also in a grade at 800 ps (1.25 GHz) for the same slot.

![Release 1.5 at 941 ps: memories in blue, spare clusters in red, the ID tie row in yellow](runs/release_1_5.png)

## Release 1.5

The current release is **1.5** (`runs/release_1_5.rst`, figures from the release run of commit 9e6b4f5 described there). It mends the three places where registers of one domain could take a reset's fall at different edges and end an access or a word in a state that the interface forbids: the bridge's response to a read cut by a core reset, the bridge's request fields at an `hresetn` fall, and the write side of each elastic buffer at a lane reset. Both grades are laid out afresh from synthesis in the slot of release 1.1, with the spare clusters and ID tie row of release 1.4 and a kept buffer at the pin of each input whose loads lie farther than 30 µm from it:

- **1.5 at 1.0625 GHz**, sign-off configuration `shanxi_rlm_respin`, ID 0x524C4D05.
- **1.5 at 1.25 GHz**, sign-off configuration `shanxi_rlm_g1250_respin`, ID 0x524C4D15.

The picture shows the 941 ps layout with its memories in blue, the spare clusters in red and the row of 16 ID tie cells in yellow. Figures below are from the release run, with those of release 1.4 at the same grade in parentheses. Releases 1.0 to 1.4, their targets tables and the history of their closure are in [doc/release_notes.rst](doc/release_notes.rst).

### At 1.0625 GHz (`shanxi_rlm_respin`)

| target at 941 ps | limit | 1.5 (1.4) | source |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 941 ps | setup +44.2 ps in the lag lanes (+85.1) | sign-off slack |
| hold at FF, functional / shift | 0 ps, 10 ps uncertainty | +5.2 / +5.2 ps (+5.8 / +6.5) | sign-off slack |
| worst clock slew at TT | 60 ps | 31.4 ps (31.0) | sign-off clocks |
| insertion and skew at SS | 350 ps, 80 ps | core 305.5 / 55.5 ps (320.3 / 59.0), lanes 142.1 to 157.8 / 5.3 ps at most, hclk 89.0 / 1.9 ps | `make check-clock-targets` |
| core_clk port registers from the mean of all core_clk flops (SS / FF) | 30 ps | 9.1 / 4.9 ps (9.0 / 5.8); sign-off 6.1 ps at SS against 47 ps | `make check-clock-targets` |
| Gray buses: spread, delay, buffers | 200 ps, 850 ps, none | write pointers 74.4 to 104.2 ps, read pointers 76.5 to 94.5 ps, delay at most 433 ps, no buffers | `make check-gray-buses` |
| static IR drop at SS, memories all active | 3% per rail | VSS 2.55%, VDD 1.90% (estimate) | sign-off ir |
| SLVT share | 25% | 0% (80.3% RVT, 19.7% LVT) | `make check-vt-share` |
| release latency, one snapshot | 5 cycles, 530,000 cycles | 4 cycles, 527,789 cycles (unchanged) | bench |
| a reset's fall taken at different edges | an access ends with its own response or ERROR, a core access carries one transfer's fields, a word read is whole | 936 core, 207 host and 1,512 lane reset edges in every combination, no miss; 3,744, 4,224 and 21,816 misses on the 1.4 sources | `make reset-edges`, `make reset-edges-bad` |
| lane clock stops | no misaligned word with `dpd_valid` high | as 1.3 and 1.4 | bench, `make respin-lock-stops` and its `-bad` twin, `make respin-seeds` |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% of 839 lines and 352 branches, 28 of 30 and 17 of 20 | sign-off |
| spare clusters | mix per cluster, ties of at most 16 inputs, dont_touch, no scan, no clock, every cell within 40 µm | 43 clusters of 38 cells (1,634), farthest cell 31.3 µm from a cluster | `make respin-check-final-floorplan` and its `-bad` case |
| ID ties | one TIEHI and one TIELO a bit, kept, twins within 2 µm; a twin move flips its bit alone | 0x05 from the ties; each of 8 moves flipped its own bit | `make respin-check-final-floorplan`, `make respin-check-id-twins` and its `-bad` case |
| ports, pins, pin order, outline against 1.1 | unchanged | unchanged; abstract LEF the same file as 1.1's | sign-off frozen, views manifest |
| inputs but the clocks, `scan_en` and `test_mode` | every load within 30 µm of the pin | 331 inputs, farthest load 28.0 µm; 15 through a kept buffer at the pin | `make respin-check-final-floorplan` and its `-bad` case |
| hand-off views against the layout | 5 ps a port group | within 2.4 ps at SS, 1.8 at FF, 2.0 at TT; `sysref` within 1.8 ps | `make check-views` |
| cell area, utilization, power on the workload (SS) | none | 6,891 µm², 56.9% (56.5% without spares), 114.7 mW (estimate) | sign-off |

### At 1.25 GHz (`shanxi_rlm_g1250_respin`)

| target at 800 ps | limit | 1.5 (1.4) | source |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 800 ps | setup +58.8 ps in the power sums (+48.8) | sign-off slack |
| hold at FF, functional / shift | 0 ps, 10 ps uncertainty | +6.0 / +6.5 ps (+5.0 / +5.7) | sign-off slack |
| worst clock slew at TT | 60 ps | 30.2 ps (30.6) | sign-off clocks |
| slew at SS | 320 ps | met, worst 251 ps | sign-off electrical |
| insertion and skew at SS | 350 ps, 80 ps | core 310.5 / 77.0 ps (316.8 / 66.9), lanes 143.5 to 151.1 / 4.6 ps at most, hclk 88.6 / 1.6 ps | `make check-clock-targets` |
| core_clk port registers from the mean of all core_clk flops (SS / FF) | 30 ps | 20.0 / 13.8 ps (22.3 / 13.2); sign-off 18.7 ps at SS against 40 ps | `make check-clock-targets` |
| Gray buses: spread, delay, buffers | 200 ps, 850 ps, none | write pointers 61.2 to 89.0 ps, read pointers 77.8 to 85.9 ps, delay at most 432 ps, no buffers | `make check-gray-buses` |
| `scan_en` tree | buffers only, kept | 683 kept buffers in 4 levels drive all 9,525 loads (1.4: 2,880 of 9,524), worst SE slew 137 ps on the flow's extraction | flow, `make check-shift-false-paths` (396 pins, 5 buffers each) |
| static IR drop, VSS / VDD | 3% | VSS 1.48%, VDD 1.25% (estimate) | sign-off ir |
| SLVT share | 25% | 0% (75.5% RVT, 24.5% LVT) | `make check-vt-share` |
| release latency, one snapshot | 5 cycles, 530,000 cycles | 4 cycles, 528,312 cycles (unchanged) | bench |
| lane clock stops | as at 941 ps | as 1.3 and 1.4; seeds 3, 4, 9, 14 and 16 pass, and fail on 1.2 | bench, `make g1250-respin-lock-stops` and its `-bad` twin, `make g1250-respin-seeds`, `make g1250-lane-stop-seeds-bad` |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% of 839 lines and 352 branches, 28 of 30 and 17 of 20 | sign-off |
| spare clusters | as at 941 ps | 43 clusters of 38 cells (1,634), farthest cell 31.4 µm from a cluster | `make g1250-respin-check-final-floorplan` and its `-bad` case |
| ID ties | as at 941 ps | 0x15 from the ties; each of 8 moves flipped its own bit | `make g1250-respin-check-final-floorplan`, `make g1250-respin-check-id-twins` and its `-bad` case |
| ports, pins, pin order, outline against 1.1 | unchanged | unchanged; abstract LEF the same file as 1.1's | sign-off frozen, views manifest |
| inputs but the clocks, `scan_en` and `test_mode` | as at 941 ps | 331 inputs, farthest load 21.8 µm; 15 through a kept buffer at the pin | `make g1250-respin-check-final-floorplan` and its `-bad` case |
| hand-off views against the layout | 5 ps a port group | within 2.1 ps at SS, 1.4 at FF, 1.7 at TT; `sysref` within 1.9 ps | `make check-views` |
| cell area, utilization, power on the workload (SS) | none | 6,928 µm², 57.0% (56.6% without spares), 133.3 mW (estimate) | sign-off |

## Status

Closed are the three reset edge mends with their testbenches and the crossing entry of the raw resets, the corrections of the interface, specification, integration notes and release notes, and release 1.5's layouts at both grades. One `make signoff` of commit 9e6b4f5, from a clean clone and an empty build folder, built both layouts, gave SIGNOFF PASS for `shanxi_rlm_respin` and `shanxi_rlm_g1250_respin`, and every project check passed on both (`runs/release_1_5.rst`); the figures above are that run's. The release bar (`signoff run --release`) then gave SIGNOFF PASS for both on the same build. Both layouts put a kept buffer at the pin of each input whose loads lie beyond 30 µm of it, after the clock trees are built, so the timing views read every port group within 2.4 ps of the layout at both grades (review row B7). The 800 ps `scan_en` tree takes every SE pin, and the 941 ps layout keeps its Gray bus nets from buffering. Nothing is pending (there is no `signoff/pending`).

Open:

- Release 1.5 was laid out afresh rather than made in metal with the spares, because the project has no flow yet for a change in metal alone (specification, release 1.5). The spares and the ID tie row are in the new layouts for a later fix.
- The spares take 1,634 cells (3.4% of the placed cells) where the plan estimated about 900 (2%).
- The reset edge testbenches model the register block in the bench, sweep one reset's fall at a time at 941 ps and give data registers four patterns rather than every bit mix. The clock gate enables take the core reset asynchronously (review row B6), and a lane reset that drops the link at core edge 3 can show one lock-lost bit (review row B4).
- Chain 6 now holds 825 flops, so its scan output is inverted where that of 1.4 was plain (integration notes).
- The five-configuration sign-off of releases 1.0 to 1.3 (`make signoff-release-1-3`) last ran on commit 9744481, and `make layouts-release-1-3` on commit b506c7a, where all five final DEFs matched. Neither is in `make signoff` or CI. The 1.4 layouts rebuild at commit 71a7b5c.
- As in 1.3, the multiblock boundary right after a lane gains lock is never released, and one mutant of the 1.3 logic survives with no input that the interface allows to show it.
- The memories have typical-only views, so their timing, power and IR figures are estimates.
- The twelve bench runs took 74 s (941 ps) and 87 s (800 ps) of simulation beside the other sign-off jobs, above the design file's 40 s.

The full lists of what is closed and open, each open item with its figure and the run that gave it, are in [doc/release_notes.rst](doc/release_notes.rst).

## Building and testing

The test command, which CI runs, is

    .ci/run

It first checks that every tool the targets call is installed (`make tools-present`). It then runs, for release 1.5, the sign-off command's source checks (lock, design, bench, coverage, mutants) at both grades (`make ci-respin-signoff`, `make ci-g1250-respin-signoff`), the 1.2 stopped-clock seeds on both grades' sources and their failure on the 1.2 sources, the lock-search stops at both grades and their failure without the L5 fix, the reset edge testbenches and their failure on the 1.4 sources (`make reset-edges`, `make reset-edges-bad`), and the 941 ps layout from synthesis through global placement and the spare stage with its checks in both modes and the equivalence proof of the placed netlist against the RTL (`make respin-ci-flow`), the early sign-off on the placed design (`make respin-early`), and the floorplan and scan check with the spare and ID tie rules (`make respin-check-floorplan`) together with its two damaged cases. `make ci` runs the same targets one after another. `.ci/run` makes the sources once and then runs the targets in four groups side by side on the machine's 15 job slots, and prints each target's log, a pass or fail line per target and one count line. From a clean clone of commit 9e6b4f5 with an empty HOME and a cleared environment it ended with 16 passed, 0 failed in 23 minutes, at low priority beside the release run and not timed alone. Later commits change only documents and run records.

`make signoff` signs off release 1.5. It builds release 1.0 and the 1.1 ECO as far as the respin's frozen start needs them and compares their final DEFs with the released sha256 (`make released-start`, `signoff/released_layouts.sha256`); the sign-off command's frozen check needs a layout as its start, so the 1.1 ECO stages stay in the build for that alone. Then for each grade (`make respin-signoff` in `build/respin`, `make g1250-respin-signoff` in `build/g1250_respin`) it makes the sources, synthesizes them, runs the flow with the spare stage to GDS, writes the hand-off views, runs the stopped-clock seeds, the lock-search stops, the reset edge testbenches and their failing copies, the whole sign-off with `--record`, and every project check on the final layout: Gray buses, clock insertion and skew, Vt share and utilization, scan shift through every chain, the shift false-path proof, the four-state and random-start simulations, the views check, the worst-path report, the floorplan and scan check with its spare, ID tie and pin buffer rules and their damaged case, and the ID twin move with its damaged case. With `SIGNOFF_THREADS=12` it took 103 minutes in the release run of commit 9e6b4f5.

The release bar is `signoff run signoff/NAME.toml --release` on the same build, for `shanxi_rlm_respin` and `shanxi_rlm_g1250_respin`. `make respin-checks-bad` and `make g1250-respin-checks-bad` run every check on its damaged case.

The earlier releases stay buildable at their own commits, and their scripts stay in the tree outside `make signoff` and CI: `make layouts-release-1-3` rebuilds the five final DEFs of releases 1.0 to 1.3 and compares them with their released sha256 (last run on commit b506c7a), `make signoff-release-1-3` is the five-configuration sign-off of release 1.3 (last run on commit 9744481, 195 minutes with `SIGNOFF_THREADS=12`), and `make ci-release-1-3` runs release 1.3's CI targets. The 1.4 layouts and their sign-off are `make signoff` at commit 71a7b5c. Their other targets are listed in [doc/release_notes.rst](doc/release_notes.rst). `make respin-pin-table` writes the pin table anew from the 1.1 final DEF, and `python3 scripts/spare_mapping.py flow/settings_spares.tcl CHANGE_LIST...` maps an ECO's added cells onto the spare kinds. `build/` may be a link to a cache folder.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts. Synthesis, placement and routing, simulation and equivalence run on the tools named in [tools/README.rst](tools/README.rst), with their versions and the step each one runs. Pictures, the GDS merge and the checks inside the sign-off command use OpenROAD, KLayout, Yosys and Verilator as installed.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `rtl/shanxi_rlm.sv` |
| `sim/` | simulation models of the two memories and the clock gate cell (the tie cells' models come with `respin/id.patch`) |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | self-checking top-level testbench, and the reset edge testbenches of the bridge and the elastic buffer |
| `constraints/` | SDC by mode (`func`, `shift`), arranged by clock and interface; the grade's in `constraints/g1250/` |
| `flow/` | Tcl flow library: setup, floorplan, pins, grid, scan, the `scan_en` tree, placement, clock trees, routing, timing ECO, finish, views, the drop estimate, the ECO stages (`eco_*`, with one settings file a change: `eco_local_peaks_settings.tcl`, `eco_lane_stop_settings.tcl`) the settings of the 1.25 GHz grade (`settings_g1250.tcl`), the spare stage and its settings (`spares.tcl`, `settings_spares.tcl`, `settings_respin.tcl`, `settings_g1250_respin.tcl`) and the 1.1 pin table with its generator (`pins_release_1_1.def`, `pin_table.py`) |
| `scripts/` | the project's own checks of targets that the sign-off command does not measure |
| `eco/` | the changes made as ECOs on released layouts, each a patch of RTL, model and testbench (`local_peaks.patch` for 1.1, `lane_stop.patch` for 1.3), and the make rules of the ECO stages (`eco.mk`) and of the 1.3 ECOs (`lane_stop.mk`) |
| `grade/` | the grade setting (a patch on the 1.1 sources), the make rules of the 1.25 GHz grade and its design-file writer |
| `respin/` | releases 1.4 and 1.5: the ID change (`id.patch`, with the tie cell wrapper and its models), the reset edge mends (`reset_edges.patch`), the make rules of both respin layouts, their sign-off, the reset edge testbenches and CI (`respin.mk`) and of the ID twin move (`id_twins.mk`) |
| `signoff/` | sign-off configurations of both respin layouts, of 1.0, of the 1.1 ECO, of the 1.25 GHz grade and of both 1.3 ECOs (each ECO's with its generated frozen table), the locked limits and the released final DEFs' sha256; open items would stand in `signoff/pending`, which has none |
| `doc/` | specification, interface, integration notes, design review, release notes (`doc/release_notes.rst`) |
| `runs/` | run table, records, layout picture, recorded figures (`signoff.csv`) and worst-path tables |
| `tests/cases/` | inputs the project writes for its own checks, among them the damaged cases that each check must fail on |
| `tools/` | everything that names the installed tools: make include, synthesis script, hooks, notes |
