# Shanxi-RLM

Shanxi-RLM is the antenna-line reflection monitor of the radio unit's digital front end. It takes forward and reverse coupler samples from four JESD204C lanes, releases them with a fixed latency as a 128-bit stream to the DPD adaptation block, captures up to 4,096 samples per stream into eight SRAMs, and correlates reverse against forward samples over 512 lags with 48-bit accumulators in six register files. Firmware reads the correlation, two power sums and a four-entry peak list over AHB-Lite, either the four largest lag magnitudes or, since release 1.1, the four largest local maxima. The block is one flat level, `shanxi_rlm`, in ASAP7 at 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C, and since release 1.2 also in a grade at 800 ps (1.25 GHz) for the same slot.

![Release 1.4 at 941 ps: memories in blue, spare clusters in red, the ID tie row in yellow](runs/release_1_4.png)

## Release 1.4

The current release is **1.4** (`runs/release_1_4.rst`, figures from the release run of commit b506c7a, in which `make signoff` gave SIGNOFF PASS for both configurations and exited 0). It lays the 1.3 function out afresh at both grades in the slot of release 1.1, from synthesis, with 43 clusters of spare cells placed with the design and an ID whose grade and revision bits come from tie cells with twins, so that a later fix can be made in metal alone:

- **1.4 at 1.0625 GHz**, sign-off configuration `shanxi_rlm_respin`, ID 0x524C4D04.
- **1.4 at 1.25 GHz**, sign-off configuration `shanxi_rlm_g1250_respin`, ID 0x524C4D14.

The picture shows the 941 ps layout with its memories in blue, the spare clusters in red and the row of 16 ID tie cells in yellow. Figures below are from the release run, with those of release 1.3 at the same grade in parentheses. Releases 1.0 to 1.3, their targets tables and the history of their closure are in [doc/release_notes.rst](doc/release_notes.rst).

### At 1.0625 GHz (`shanxi_rlm_respin`)

| target at 941 ps | limit | 1.4 (1.3) | source |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 941 ps | setup +85.1 ps in the lag lanes (+58.7) | sign-off slack |
| hold at FF, functional / shift | 0 ps, 10 ps uncertainty | +5.8 / +6.5 ps (+4.0 / +3.9); removal +3.4 ps in shift (+2.7) | sign-off slack |
| worst clock slew at TT | 60 ps | 31.0 ps (51.0) | sign-off clocks |
| insertion and skew at SS | 350 ps, 80 ps | core 320.3 / 59.0 ps, lanes 145.6 to 163.0 / 4.2 ps at most, hclk 90.9 / 2.2 ps | `make check-clock-targets` |
| core_clk port registers from the mean of all core_clk flops (SS / FF) | 30 ps | 9.0 / 5.8 ps (3.7 / 10.2); sign-off 9.0 ps at SS against 47 ps | `make check-clock-targets` |
| Gray buses: spread, delay, buffers | 200 ps, 850 ps, none | write pointers 65.1 to 83.5 ps, read pointers 76.0 to 99.6 ps (146.0), delay at most 463 ps, no buffers | `make check-gray-buses` |
| static IR drop at SS, memories all active | 3% per rail | VSS 2.56%, VDD 1.91% (estimate) | sign-off ir |
| SLVT share | 25% | 0% (80.9% RVT, 19.1% LVT) | `make check-vt-share` |
| release latency, one snapshot | 5 cycles, 530,000 cycles | 4 cycles, 527,789 cycles (unchanged) | bench |
| lane clock stops | no misaligned word with `dpd_valid` high | as 1.3: 640 stops in the twelve runs, 1,088 inside the lock search, the 1.2 failing seeds | bench, `make respin-lock-stops` and its `-bad` twin, `make respin-seeds` |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% of 832 lines and 347 branches, 28 of 30 and 17 of 20 | sign-off |
| spare clusters | mix per cluster, ties of at most 16 inputs, dont_touch, no scan, no clock, every cell within 40 µm | 43 clusters of 38 cells (1,634), farthest cell 31.9 µm from a cluster | `make respin-check-final-floorplan` and its `-bad` case |
| ID ties | one TIEHI and one TIELO a bit, kept, twins within 2 µm; a twin move flips its bit alone | 0x04 from the ties, twins 0.16 µm apart; each of 8 moves flipped its own bit | `make respin-check-final-floorplan`, `make respin-check-id-twins` and its `-bad` case |
| ports, pins, pin order, outline against 1.1 | unchanged | unchanged; abstract LEF the same file as 1.1's | sign-off frozen, views manifest |
| hand-off views against the layout | 5 ps a port group | within 3.6 ps at SS, 2.7 at FF, 2.9 at TT | `make check-views` |
| cell area, utilization, power on the workload (SS) | none | 6,920 µm², 57.0% (56.6% without spares), 114.8 mW (estimate) | sign-off |

### At 1.25 GHz (`shanxi_rlm_g1250_respin`)

| target at 800 ps | limit | 1.4 (1.3) | source |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 800 ps | setup +48.8 ps in the lag lanes (+57.7) | sign-off slack |
| hold at FF, functional / shift | 0 ps, 10 ps uncertainty | +5.0 / +5.7 ps (+5.0 / +5.0) | sign-off slack |
| worst clock slew at TT | 60 ps | 30.6 ps (50.0) | sign-off clocks |
| slew at SS | 320 ps | met, worst 209 ps | sign-off electrical |
| insertion and skew at SS | 350 ps, 80 ps | core 316.8 / 66.9 ps (310.1 / 61.4), lanes 146.1 to 162.7 / 4.7 ps at most, hclk 91.8 / 1.9 ps | `make check-clock-targets` |
| core_clk port registers from the mean of all core_clk flops (SS / FF) | 30 ps | 22.3 / 13.2 ps (21.5 / 16.5); sign-off 20.4 ps at SS against 40 ps | `make check-clock-targets` |
| Gray buses: spread, delay, buffers | 200 ps, 850 ps, none | write pointers 74.2 to 94.8 ps, read pointers 75.9 to 101.5 ps (66.6 to 115.2), delay at most 442 ps, no buffers | `make check-gray-buses` |
| `scan_en` tree | buffers only, kept | the flow's tree of 206 buffers drives 2,880 of the 9,524 SE pins; the other 6,612 hang below a hold cell that placement put on the net, on buffers that the flow does not keep (open, below) | `make check-shift-false-paths` (396 pins) |
| static IR drop, VSS / VDD | 3% | VSS 1.47%, VDD 1.15% (estimate) | sign-off ir |
| SLVT share | 25% | 0% (75.0% RVT, 25.0% LVT) | `make check-vt-share` |
| release latency, one snapshot | 5 cycles, 530,000 cycles | 4 cycles, 528,312 cycles (unchanged) | bench |
| lane clock stops | as at 941 ps | as 1.3; seeds 3, 4, 9, 14 and 16 pass, and fail on 1.2 | bench, `make g1250-respin-lock-stops` and its `-bad` twin, `make g1250-respin-seeds`, `make g1250-lane-stop-seeds-bad` |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% of 832 lines and 347 branches, 28 of 30 and 17 of 20 | sign-off |
| spare clusters | as at 941 ps | 43 clusters of 38 cells (1,634), farthest cell 31.3 µm from a cluster | `make g1250-respin-check-final-floorplan` and its `-bad` case |
| ID ties | as at 941 ps | 0x14 from the ties, twins 0.16 µm apart; each of 8 moves flipped its own bit | `make g1250-respin-check-final-floorplan`, `make g1250-respin-check-id-twins` and its `-bad` case |
| ports, pins, pin order, outline against 1.1 | unchanged | unchanged; abstract LEF the same file as 1.1's | sign-off frozen, views manifest |
| hand-off views against the layout | 5 ps a port group | within 2.4 ps at SS, 1.8 at FF, 1.8 at TT | `make check-views` |
| cell area, utilization, power on the workload (SS) | none | 6,891 µm², 56.9% (56.5% without spares), 133.2 mW (estimate) | sign-off |

## Status

Closed are release 1.4 at both grades: one clean `make signoff` from an empty build folder (commit b506c7a, SIGNOFF PASS for both respin configurations and every project check on both layouts, exit 0), the release bar of both on the same build, their views with the read-back, and the five final DEFs of releases 1.0 to 1.3 rebuilt bit for bit by `make layouts-release-1-3` on the same commit. The spare clusters and the ID ties are held by the floorplan and scan check on the placed layout in CI and on both final databases in `make signoff`, each rule with a damaged case, and the ID twin move shows at both grades that each ID bit can be moved to its twin. Nothing is pending (there is no `signoff/pending`).

Open:

- The spares take 1,634 cells (3.4% of the placed cells) where the plan estimated about 900 (2%), because each cluster holds 25 gates and five ties and the capture pin channels add eight clusters to the grid. They cost 0.4 points of utilization and about 1% of the standard cells' leakage.
- In the 800 ps layout the flow's `scan_en` tree of 206 kept buffers drives only 2,880 of the 9,524 SE pins. Timing-driven placement had put a hold cell on the net below the port buffer, where the tree builder stopped, so the other 6,612 hang on buffers that placement built and repair may change. The sign-off passed (worst SE slew 209 ps against 320), and the fix needs a new 800 ps layout (review row S14).
- The spare flops carry no dont_touch, because the tree builder stops at such a flop. They are kept from repair only by having no timed path, and the floorplan check confirms on each final database that they kept their cell, ties and open outputs.
- The cluster clock buffer and hold cell (review row S6) are for the metal-only fix of release 1.5, whose timing is not yet planned.
- The ID twin move reads ID with the lane clocks held, so the lane domains are not exercised in it.
- The five-configuration sign-off of releases 1.0 to 1.3 (`make signoff-release-1-3`) did not run on the release commit. `make layouts-release-1-3` rebuilt their final DEFs bit for bit instead (review row S8), and the last full run of it is release 1.3's, of commit 9744481.
- As in 1.3, the multiblock boundary right after a lane gains lock is never released, so firmware can see one more RELEASE_FAIL, and one mutant of the 1.3 logic survives with no input that the interface allows to show it.
- The memories have typical-only views, so their timing, power and IR figures are estimates.
- The twelve bench runs take about 55 to 62 s of simulation, above the design file's 40 s, because each `link_errors` run ends with 320 lane clock stops.

The full lists of what is closed and open, each open item with its figure and the run that gave it, are in [doc/release_notes.rst](doc/release_notes.rst).

## Building and testing

The test command, which CI runs, is

    .ci/run

It first checks that every tool the targets call is installed (`make tools-present`). It then runs, for release 1.4, the sign-off command's source checks (lock, design, bench, coverage, mutants) at both grades (`make ci-respin-signoff`, `make ci-g1250-respin-signoff`), the 1.2 stopped-clock seeds on both grades' sources and their failure on the 1.2 sources, the lock-search stops at both grades and their failure without the L5 fix, and the 941 ps layout from synthesis through global placement and the spare stage with its checks in both modes and the equivalence proof of the placed netlist against the RTL (`make respin-ci-flow`), the early sign-off on the placed design (`make respin-early`), and the floorplan and scan check with the spare and ID tie rules (`make respin-check-floorplan`) together with its two damaged cases. `make ci` runs the same targets one after another. `.ci/run` makes the sources once and then runs the targets in four groups side by side on the machine's 15 job slots, and prints each target's log, a pass or fail line per target and one count line. From a clean clone of commit dba6cdb with an empty HOME and nothing else running, `.ci/run` took 17 minutes (1,013 s) and ended with 13 passed and 1 failed: the spare rules' damaged case could not move an ID tie that the spare stage now fixes in place, which commit b506c7a mends. A clean clone of b506c7a ended with 14 passed, 0 failed in 22 minutes (1,294 s), run at low priority beside the release run and not timed alone.

`make signoff` signs off release 1.4. It builds release 1.0 and the 1.1 ECO as far as the respin's frozen start needs them and compares their final DEFs with the released sha256 (`make released-start`, `signoff/released_layouts.sha256`). Then for each grade (`make respin-signoff` in `build/respin`, `make g1250-respin-signoff` in `build/g1250_respin`) it makes the sources, synthesizes them, runs the flow with the spare stage to GDS, writes the hand-off views, runs the stopped-clock seeds, the lock-search stops and their failing copy, the whole sign-off with `--record`, and every project check on the final layout: Gray buses, clock insertion and skew, Vt share and utilization, scan shift through every chain, the shift false-path proof, the four-state and random-start simulations, the views check, the worst-path report, the floorplan and scan check with its spare and ID tie rules and their damaged case, and the ID twin move with its damaged case. With `SIGNOFF_THREADS=12` it took 94 minutes in the release run of commit b506c7a, and the release bar of each configuration about 40 minutes more.

The release bar is `signoff run signoff/NAME.toml --release` on the same build, for `shanxi_rlm_respin` and `shanxi_rlm_g1250_respin`. `make respin-checks-bad` and `make g1250-respin-checks-bad` run every check on its damaged case.

The earlier releases stay buildable. `make layouts-release-1-3` rebuilds the five final DEFs of releases 1.0 to 1.3 and compares them with their released sha256 without signing them off, and `make signoff-release-1-3` is the five-configuration sign-off of release 1.3, unchanged (195 minutes with `SIGNOFF_THREADS=12`). `make ci-release-1-3` runs release 1.3's CI targets. Their other targets are listed in [doc/release_notes.rst](doc/release_notes.rst). `make respin-pin-table` writes the pin table anew from the 1.1 final DEF, and `python3 scripts/spare_mapping.py flow/settings_spares.tcl CHANGE_LIST...` maps an ECO's added cells onto the spare kinds. `build/` may be a link to a cache folder.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts. Synthesis, placement and routing, simulation and equivalence run on the tools named in [tools/README.rst](tools/README.rst), with their versions and the step each one runs. Pictures, the GDS merge and the checks inside the sign-off command use OpenROAD, KLayout, Yosys and Verilator as installed.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `rtl/shanxi_rlm.sv` |
| `sim/` | simulation models of the two memories and the clock gate cell (the tie cells' models come with `respin/id.patch`) |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by mode (`func`, `shift`), arranged by clock and interface; the grade's in `constraints/g1250/` |
| `flow/` | Tcl flow library: setup, floorplan, pins, grid, scan, the `scan_en` tree, placement, clock trees, routing, timing ECO, finish, views, the drop estimate, the ECO stages (`eco_*`, with one settings file a change: `eco_local_peaks_settings.tcl`, `eco_lane_stop_settings.tcl`) the settings of the 1.25 GHz grade (`settings_g1250.tcl`), the spare stage and its settings (`spares.tcl`, `settings_spares.tcl`, `settings_respin.tcl`, `settings_g1250_respin.tcl`) and the 1.1 pin table with its generator (`pins_release_1_1.def`, `pin_table.py`) |
| `scripts/` | the project's own checks of targets that the sign-off command does not measure |
| `eco/` | the changes made as ECOs on released layouts, each a patch of RTL, model and testbench (`local_peaks.patch` for 1.1, `lane_stop.patch` for 1.3), and the make rules of the ECO stages (`eco.mk`) and of the 1.3 ECOs (`lane_stop.mk`) |
| `grade/` | the grade setting (a patch on the 1.1 sources), the make rules of the 1.25 GHz grade and its design-file writer |
| `respin/` | release 1.4: the ID change (`id.patch`, with the tie cell wrapper and its models), the make rules of both respin layouts, their sign-off and CI (`respin.mk`) and of the ID twin move (`id_twins.mk`) |
| `signoff/` | sign-off configurations of both 1.4 layouts, of 1.0, of the 1.1 ECO, of the 1.25 GHz grade and of both 1.3 ECOs (each ECO's with its generated frozen table), the locked limits and the released final DEFs' sha256; open items would stand in `signoff/pending`, which has none |
| `doc/` | specification, interface, integration notes, design review, release notes (`doc/release_notes.rst`) |
| `runs/` | run table, records, layout picture, recorded figures (`signoff.csv`) and worst-path tables |
| `tests/cases/` | inputs the project writes for its own checks, among them the damaged cases that each check must fail on |
| `tools/` | everything that names the installed tools: make include, synthesis script, hooks, notes |
