# Shanxi-RLM

Shanxi-RLM is the antenna-line reflection monitor of the radio unit's digital front end. It takes forward and reverse coupler samples from four JESD204C lanes, releases them with a fixed latency as a 128-bit stream to the DPD adaptation block, captures up to 4,096 samples per stream into eight SRAMs, and correlates reverse against forward samples over 512 lags with 48-bit accumulators in six register files. Firmware reads the correlation, two power sums and a four-entry peak list over AHB-Lite, either the four largest lag magnitudes or, since release 1.1, the four largest local maxima. The block is one flat level, `shanxi_rlm`, in ASAP7 at 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C, and since release 1.2 also in a grade at 800 ps (1.25 GHz) for the same slot.

![The release 1.3 change on the 1.25 GHz grade's layout](runs/release_1_3_g1250_lane_stop.png)

## Release 1.3

The current release is **1.3** (`runs/release_1_3.rst`, figures from the release run of commit 9744481, in which `make signoff` gave SIGNOFF PASS for all five configurations and exited 0). It makes the link safe against a lane clock that stops, at both grades, as one functional ECO (`eco/lane_stop.patch`) on each released layout:

- **1.3 at 1.0625 GHz**, sign-off configuration `shanxi_rlm_lane_stop`, ID 0x524C4D03, on the layout of release 1.1.
- **1.3 at 1.25 GHz**, sign-off configuration `shanxi_rlm_g1250_lane_stop`, ID 0x524C4D13, on the grade's layout of release 1.2.

Figures below are from the release run, with those of the base layout in parentheses. Releases 1.0, 1.1 and 1.2, their targets tables and the history of their closure are in [doc/release_notes.rst](doc/release_notes.rst).

### At 1.0625 GHz (`shanxi_rlm_lane_stop`)

| target at 941 ps | limit | 1.3 (1.1) | source |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 941 ps | setup +58.7 ps in the peak unit (+58.7) | sign-off slack |
| hold at FF, functional / shift | 0 ps, 10 ps uncertainty | +4.0 / +3.9 ps (+3.9 / +4.4); removal +2.7 ps in shift (+2.7) | sign-off slack |
| worst clock slew at TT | 60 ps | 51.0 ps (50.9) | sign-off clocks |
| insertion and skew at SS | 350 ps, 80 ps | core 308.5 / 51.3 ps, lanes 135.5 to 168.1 / 7.0 ps at most, hclk 89.1 / 5.5 ps | `make check-clock-targets` |
| core_clk port registers from the mean of all core_clk flops (SS / FF) | 30 ps | 3.7 / 10.2 ps (4.9 / 10.3); sign-off 3.3 ps at SS against 47 ps | `make check-clock-targets` |
| Gray buses: spread, delay, buffers | 200 ps, 850 ps, none | write pointers 53.0 to 94.4 ps, read pointers 77.6 to 146.0 ps (53 to 94), delay at most 482 ps, no buffers | `make check-gray-buses` |
| static IR drop at SS, memories all active | 3% per rail | VSS 2.56%, VDD 1.90% (estimate, unchanged) | sign-off ir |
| SLVT share | 25% | 0% (77.9% RVT, 22.1% LVT) | `make check-vt-share` |
| release latency, one snapshot | 5 cycles, 530,000 cycles | 4 cycles, 527,789 cycles (unchanged) | bench |
| lane clock stops | no misaligned word with `dpd_valid` high, drop cause, release with the latency of a reset | 640 stops in the twelve runs, all 21 lengths, 32 phases on every lane; 1,088 stops inside the lock search (counts 24 to 31 of both multiblocks), which fail without the L5 fix; the 1.2 failing seeds pass | bench `link_errors`, `make lane-stop-lock-stops`, `make lane-stop-lock-stops-bad`, `make lane-stop-seeds` |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% of 831 lines and 345 branches, 28 of 30 and 17 of 20 | sign-off |
| ECO size against 1.1 | 1,000 added, 600 removed, 2,500 nets, none moved or resized | 429 added, 164 removed, 1,161 nets rerouted, none moved or resized | sign-off goals and frozen |
| ports, pins, outline, abstract, 1.1 placement and clock tree | unchanged but for the listed cells | unchanged; abstract LEF the same file as 1.1's | sign-off frozen, views manifest |
| hand-off views against the layout | 5 ps a port group | within 3.4 ps at SS, 2.6 at FF, 2.7 at TT | `make check-views` |
| cell area, utilization, power on the workload (SS) | none | 6,722 µm², 56.4%, 114.8 mW (estimate) | sign-off |

### At 1.25 GHz (`shanxi_rlm_g1250_lane_stop`)

| target at 800 ps | limit | 1.3 (1.2) | source |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 800 ps | setup +57.7 ps in the power unit (+57.5) | sign-off slack |
| hold at FF, functional / shift | 0 ps, 10 ps uncertainty | +5.0 / +5.0 ps (+4.9 / +5.5) | sign-off slack |
| worst clock slew at TT | 60 ps | 50.0 ps at a new stop-watch flop (30.2) | sign-off clocks |
| slew at SS | 320 ps | met, worst 212 ps | sign-off electrical |
| insertion and skew at SS | 350 ps, 80 ps | core 310.1 / 61.4 ps (310.0 / 61.4), lanes 145.0 to 159.1 / 5.6 ps at most, hclk 90.3 / 8.3 ps | `make check-clock-targets` |
| core_clk port registers from the mean of all core_clk flops (SS / FF) | 30 ps | 21.5 / 16.5 ps (24.8 / 18.1); sign-off 20.4 ps at SS against 40 ps | `make check-clock-targets` |
| Gray buses: spread, delay, buffers | 200 ps, 850 ps, none | 66.6 to 115.2 ps (68 to 92), delay at most 453 ps, no buffers | `make check-gray-buses` |
| `scan_en` tree | buffers only, kept | the same 675 buffers; the 48 new scan enables hang on its leaves | `make check-shift-false-paths` (396 pins) |
| static IR drop, VSS / VDD | 3% | 1.48% / 1.15% (estimate, unchanged) | sign-off ir |
| SLVT share | 25% | 0% (74.2% RVT, 25.8% LVT) | `make check-vt-share` |
| release latency, one snapshot | 5 cycles, 530,000 cycles | 4 cycles, 528,312 cycles (unchanged) | bench |
| lane clock stops | as at 941 ps | 640 stops in the twelve runs; 1,088 inside the lock search, which fail without the L5 fix; seeds 3, 4, 9, 14 and 16 pass, and fail on 1.2 | bench `link_errors`, `make g1250-lane-stop-lock-stops` and its `-bad` twin, `make g1250-lane-stop-seeds`, `make g1250-lane-stop-seeds-bad` |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% of 831 lines and 345 branches, 28 of 30 and 17 of 20 | sign-off |
| ECO size against the grade | 1,000 added, 600 removed, 2,500 nets, none moved or resized | 473 added, 164 removed, 1,233 nets rerouted, none moved or resized | sign-off goals and frozen |
| ports, pins, outline, abstract | those of 1.1 | unchanged; abstract LEF the same file as 1.1's | sign-off frozen, views manifest |
| hand-off views against the layout | 5 ps a port group | within 2.4 ps at SS, 1.7 at FF, 2.0 at TT | `make check-views` |
| cell area, utilization, power on the workload (SS) | none | 6,780 µm², 56.6%, 133.4 mW (estimate) | sign-off |

## Status

Closed are one clean `make signoff` of all five configurations from an empty build folder (commit 9744481, SIGNOFF PASS for each, exit 0), the whole sign-off of all five configurations in both modes, the release bar of each release and the project's checks on all five layouts, each check with a damaged case that it must fail on. Stops inside a lane's lock search have a testbench run of their own at both grades, and the 1.3 frozen tables name each new register exactly, so the released bits of the registers that gained bits are held. Nothing is pending (there is no `signoff/pending`).

Open:

- The grade's worst clock slew at TT rose from 30.2 to 50.0 ps (limit 60), because a new leaf drives 22 flops spread over 54 by 44 µm; no leaf size alone would hold 30.2.
- Without a stop, 1.3 never releases the multiblock boundary right after a lane gains lock, so firmware can see one more RELEASE_FAIL.
- One mutant of the new logic survives at both grades, and no input that the interface allows shows it.
- Releases 1.0, 1.1 and 1.2 keep the stopped-clock weakness that 1.3 removes.
- The memories have typical-only views, so their timing, power and IR figures are estimates.
- The bench runs of the 1.3 copies take 49 s and 59 s of simulation, above the design file's 40 s, because each `link_errors` run ends with 320 stops.

The full lists of what is closed and open, each open item with its figure and the run that gave it, are in [doc/release_notes.rst](doc/release_notes.rst).

## Building and testing

The test command, which CI runs, is

    .ci/run

It first checks that every tool the targets call is installed (`make tools-present`). It then runs the sign-off command's source checks (lock, design, bench, coverage, mutants) of release 1.0 and of both 1.3 copies of the sources (`make ci-signoff`, `make ci-lane-stop-signoff`, `make ci-g1250-lane-stop-signoff`), the 1.2 stopped-clock seeds on both 1.3 copies and their failure on the 1.2 sources, the lock-search stops on both 1.3 copies and their failure without the L5 fix, synthesis and the layout flow through global placement with its checks in both modes, the equivalence proof of that netlist against the RTL (`make equivalence`), the early sign-off on the placed design, and the floorplan and scan check together with its failure on a damaged copy. `make ci` runs the same targets one after another. `.ci/run` makes the patched sources once and then runs the targets in four groups side by side on the machine's 15 job slots: each 1.3 copy's source checks on five sign-off jobs, those of 1.0 on three, and the simulations and the early flow on two threads. It prints each target's log, a pass or fail line per target and one count line. From a clean clone of commit 9744481 with an empty HOME and nothing else running, `.ci/run` took 19 minutes (1,143 s) and ended with 14 passed, 0 failed. The source checks of the 1.1 and 1.2 copies (`make ci-eco-signoff`, `make ci-g1250-signoff`) run in `make signoff`, with their whole sign-off, because those copies are the repository's sources with locked patches, which the 1.3 copies apply as well. What CI leaves to `make signoff` is the layout from detailed placement on, the sign-off checks that need a layout, the project checks and the views, for all five configurations.

`make signoff` builds and signs off the five configurations in turn. It rebuilds release 1.0 from synthesis to GDS (clock trees, routing, timing ECO, fill, GDS merge), writes its hand-off views under `build/views/`, runs the whole sign-off of `signoff/shanxi_rlm.toml` with `--record`, and then each project check (`make checks`: Gray buses, clock insertion and skew, Vt share and utilization, scan shift through every chain, the shift false-path proof, the four-state and random-start simulations, the views check and the worst-path report).

It then builds release 1.1 on that layout (`make eco-layout`: patched sources, synthesis, the ECO stages and GDS in `build/eco/`), proves the ECO's netlist against the patched RTL (`make eco-equivalence`), writes the 1.1 views under `build/eco/views/`, runs the sign-off of `signoff/shanxi_rlm_eco.toml` with `--record` and every project check on the ECO layout (`make eco-checks`). The 1.25 GHz grade follows (`make g1250-signoff` in `build/g1250`: the grade's sources, synthesis at 800 ps, the flow with the grade's settings, its views, its sign-off with `--record` and every project check). Last come both 1.3 ECOs (`make lane-stop-signoff` on the 1.1 layout in `build/lane_stop`, `make g1250-lane-stop-signoff` on the grade's layout in `build/g1250_lane_stop`), each with its patched sources, synthesis, the ECO stages, the equivalence proof, the views, the 1.2 stopped-clock seeds, the lock-search stops and their failing copy, the sign-off of its configuration with `--record` and every project check on its layout.

The release bar is `signoff run signoff/NAME.toml --release` on the same build, for `shanxi_rlm_lane_stop` and `shanxi_rlm_g1250_lane_stop` in release 1.3 (and for the configurations of the earlier releases in theirs). With the five configurations, `make signoff SIGNOFF_THREADS=12` took 195 minutes in the release run of 1.3 (commit 9744481), and the times of earlier runs are in the release notes.

`make eco-paths` and `make eco-picture` give the run record's paths through the 1.1 change and its picture, and `make lane-stop-paths`, `make lane-stop-picture` and their `g1250-lane-stop-` twins do so for 1.3. `make lane-stop-frozen` and `make g1250-lane-stop-frozen` write the frozen tables anew. `make lane-stop-leaf-slew` and its grade twin report the new clock leaves' spread and slew with each buffer size. `make checks-bad` runs every check on its damaged case, and `make g1250-checks-bad`, `make lane-stop-checks-bad` and `make g1250-lane-stop-checks-bad` do so on the other layouts and their views. `make drop-estimate DROP_POWER=...` estimates the drop of a routed database with a sign-off power table, as a design aid for the grid. `build/` may be a link to a cache folder.

Release 1.0 is built from the committed sources as they stand, and `make views` gives its views in `build/views/`.

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts. Synthesis, placement and routing, simulation and equivalence run on the tools named in [tools/README.rst](tools/README.rst), with their versions and the step each one runs. Pictures, the GDS merge and the checks inside the sign-off command use OpenROAD, KLayout, Yosys and Verilator as installed.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `rtl/shanxi_rlm.sv` |
| `sim/` | simulation models of the two memories and the clock gate cell |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by mode (`func`, `shift`), arranged by clock and interface; the grade's in `constraints/g1250/` |
| `flow/` | Tcl flow library: setup, floorplan, pins, grid, scan, the `scan_en` tree, placement, clock trees, routing, timing ECO, finish, views, the drop estimate, the ECO stages (`eco_*`, with one settings file a change: `eco_local_peaks_settings.tcl`, `eco_lane_stop_settings.tcl`) and the settings of the 1.25 GHz grade (`settings_g1250.tcl`) |
| `scripts/` | the project's own checks of targets that the sign-off command does not measure |
| `eco/` | the changes made as ECOs on released layouts, each a patch of RTL, model and testbench (`local_peaks.patch` for 1.1, `lane_stop.patch` for 1.3), and the make rules of the ECO stages (`eco.mk`) and of the 1.3 ECOs (`lane_stop.mk`) |
| `grade/` | the grade setting (a patch on the 1.1 sources), the make rules of the 1.25 GHz grade and its design-file writer |
| `signoff/` | sign-off configurations of 1.0, of the 1.1 ECO, of the 1.25 GHz grade and of both 1.3 ECOs (each ECO's with its generated frozen table), and the locked limits; open items would stand in `signoff/pending`, which has none |
| `doc/` | specification, interface, integration notes, design review, release notes (`doc/release_notes.rst`) |
| `runs/` | run table, records, layout picture, recorded figures (`signoff.csv`) and worst-path tables |
| `tests/cases/` | inputs the project writes for its own checks, among them the damaged cases that each check must fail on |
| `tools/` | everything that names the installed tools: make include, synthesis script, hooks, notes |
