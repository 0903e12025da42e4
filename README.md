# Shanxi-RLM

Shanxi-RLM is the antenna-line reflection monitor of the radio unit's digital front end. It takes forward and reverse coupler samples from four JESD204C lanes, releases them with a fixed latency as a 128-bit stream to the DPD adaptation block, captures up to 4,096 samples per stream into eight SRAMs, and correlates reverse against forward samples over 512 lags with 48-bit accumulators in six register files. Firmware reads the correlation, two power sums and a four-entry peak list over AHB-Lite. The block is one flat level, `shanxi_rlm`, in ASAP7 at 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C.

![Routed layout](runs/route.png)

The block is **signed off and released as 1.0**: one clean `make signoff` of commit 4a4ec42 gave SIGNOFF PASS in both modes, the release bar of the sign-off command passed on the same build, and every project check passed on the same layout (`runs/release_1_0.rst`). The hand-off views come from that run. Figures through the memories rest on their typical-only timing and power views and are estimates.

## Targets and results

All figures are from the release 1.0 run of commit 4a4ec42 (`runs/release_1_0.rst`): the sign-off's report for the first rows, the project's checks on the same layout for the rest.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 941 ps | setup +85.7 ps (estimate through the memories) | sign-off slack |
| hold at SS and FF, both modes | 0 ps, 10 ps uncertainty | +3.9 ps func FF, +6.9 ps shift FF; removal +3.7 ps shift FF | sign-off slack |
| lane and fabric clocks | 2,712 ps, 2,500 ps | met in the same 48 slack items | sign-off slack |
| insertion delay per clock (SS) | 350 ps | core 309, lanes 135 to 168, hclk 88 ps | `make check-clock-targets` |
| skew per domain (SS / FF) | 80 ps | core 51.4 / 28.2, lanes 6.7 / 6.1 at most, hclk 2.2 / 2.5 ps | `make check-clock-targets` |
| core_clk port registers from their mean (SS / FF) | 30 ps | 6.9 / 6.3 ps | `make check-clock-targets` |
| Gray buses: spread across bits (SS) | 200 ps | 53 to 94 ps, no buffers | `make check-gray-buses` |
| Gray buses: delay with insertion (SS) | 850 ps | 283 to 428 ps | `make check-gray-buses` |
| SLVT share | 25% | 0% (77.3% RVT, 22.7% LVT) | `make check-vt-share` |
| static IR drop at SS, memories all active | 3% per rail | VSS 2.56%, VDD 1.90% (estimate) | sign-off ir |
| release latency, 50 randomized resets | 5 cycles, identical | 4 cycles every time | bench `latency` |
| one 4,096-sample snapshot | 530,000 cycles | 527,789 cycles | bench `workload` |
| outline | die at most 36,014 µm² (locked goal) | 267.84 x 134.46 µm = 36,014 µm², fixed in the flow settings | sign-off goals |
| utilization | 54% at the start | 54.0% at the floorplan, 56.1% routed | floorplan stage, sign-off placement |
| size | about 48,000 instances | 38,620 cells after synthesis, 44,365 placed with taps | sign-off size, placement |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% lines and branches, 29 of 30 and 17 of 20 | sign-off |
| DRC, LVS, routing | clean | 0 DRC, 0 router violations, LVS 7 of 7 | sign-off |
| power on the workload (SS) | none | 114.5 mW, 97.7 mW of it in the memories (estimate) | sign-off power |
| hand-off views against the layout | 5 ps a port group | within 3.4 ps at SS and FF, hand-off constraints equal to the block's | `make check-views` |

The size check of the locked limits plans 96,000 cells, twice the requirements' figure of about 48,000 instances, and allows 1.5 times that. The netlist is well within both. Nothing fails under that figure, so it is not a pending item.

## Status

Closed:

- Specification, interface, integration notes and design review in `doc/`, with every case of both reviews (`doc/design_review.rst`).
- RTL of every unit at full size with `LAG_LANES` = 4 (`runs/first_synthesis.rst`), frozen at commit 1c15bbc. An RTL change from now on needs a reason from a report, a review or a failing test, recorded in `runs/`.
- The testbench (twelve runs, among them a reset sweep over every step of the buffer reset handshake and assertions mid-stream at random phases), the reference model, coverage and mutants.
- The outline, fixed at the frozen netlist's 54% start (`runs/fixed_outline.rst`).
- Scan (16 chains, per domain), planned clock trees with memory branches, routing, ECO, fill and GDS.
- The hand-off views from the signed-off run (`make views`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, standalone SDC of each mode, and a manifest of their checksums with the commit and the layout they come from), read back against the layout by `make check-views`.
- Whole sign-off and release bar in both modes, and the project's checks: Gray buses, clock insertion and skew, port registers, Vt share and utilization, scan shift through every chain, the structural proof of the shift-mode false paths, a four-state run and runs from random start states, the views check and the worst-path report. Each check has a damaged case that it must fail on (`make checks-bad`).

Open and known weaknesses:

- The memories have typical-only views, so their timing, power and IR figures are estimates.
- Four mutants survive, and no input that the interface allows can show them (`doc/specification.rst`, verification): the bridge's withdrawn flag (only an `hresetn` shorter than its minimum or a stopped core clock reaches it), and three faults in the buffer reset handshake's wait for the lane side, whose pointer the lane side reads only for its overflow status while the link is up.
- The tag-mismatch drop cause can't be raised alone from the pins. It guards against an upset inside the block, and no run sets it.
- The lane-side overflow status is a diagnostic. The testbench sets it by core clock stops of 5 to 7 words, and a core clock stop of over about 16 words can go unseen by the core side (`doc/specification.rst`).
- The asynchronous assertion of the core and lane resets into registers with synchronous resets is listed in the crossing configuration on its written reason, which the sign-off command does not verify. The outputs around an assertion and the rules for the top are in `doc/interface.rst`, and the testbench holds the outputs to them.
- The two shift-mode false paths inside the test clock are proved by structure (`make check-shift-false-paths`): each of the 392 D pins they name belongs to a scan flop whose Liberty function is the scan mux and whose scan enable comes from `scan_en` through buffers only, held at 1 in shift. The proof takes the cells' Liberty functions as given, and the chains themselves rest on the scan shift simulation.
- With a sustained frequency offset between the lane and core clocks the buffers' margin runs out and the link drops and releases again (`doc/specification.rst`, read pacer).
- The general `core_clk` tree met the 30 ps port-register target (6.9 ps), so the port registers have no branch of their own.
- The flow's own timing sessions take each port budget's reference register before parasitics are read, 3.6 to 4.0 ps from the one that the sign-off and the hand-off constraints take. The router's two-corner session also read shift hold on scan inputs about 14 ps lower than the sign-off, so the ECO pads those inputs to 20 ps (cause inferred, not traced).
- The timing views' clock-to-output arcs are scaled by the derates after writing, because the router's model writer leaves them nominal, and the top must give the block's cell no derate of its own. The TT view and the abstract against the GDS are not compared.
- The random-start check's damaged case fails from the all-ones start only.
- DRC ran on 76 of the die's 378 windows, as the command does at this size, and 333 of 30,253 compare points of the RTL comparison rest on random cycles.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It first checks that every tool the targets call is installed (`make tools-present`). It then runs the sign-off command's source checks (lock, design, bench, coverage, mutants), synthesis and the layout flow through global placement with its checks in both modes, the equivalence proof of that netlist against the RTL (`make equivalence`), the early sign-off on the placed design, and the floorplan and scan check together with its failure on a damaged copy. A dry run of `.ci/run` from a clean clone of commit 1719018 with an empty HOME took 6.1 minutes on this machine, with the mutant runs on twelve jobs, and ended with 5 passed, 0 failed (commit e59d54a: 7.2 minutes, the same result).

`make signoff` rebuilds the block from synthesis to GDS (clock trees, routing, ECO, fill, GDS merge), writes the hand-off views under `build/views/`, runs the whole sign-off with `--record`, and then each project check (`make checks`: Gray buses, clock insertion and skew, Vt share and utilization, scan shift through every chain, the shift false-path proof, the four-state and random-start simulations, the views check and the worst-path report). `make checks-bad` runs every check on its damaged case. The release bar is `signoff run signoff/shanxi_rlm.toml --release` on the same build. `build/` may be a link to a cache folder.

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts. Synthesis, placement and routing, simulation and equivalence run on the tools named in [tools/README.rst](tools/README.rst), with their versions and the step each one runs. Pictures, the GDS merge and the checks inside the sign-off command use OpenROAD, KLayout, Yosys and Verilator as installed.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `rtl/shanxi_rlm.sv` |
| `sim/` | simulation models of the two memories and the clock gate cell |
| `model/` | bit-exact reference model (SystemVerilog package) |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by mode (`func`, `shift`), arranged by clock and interface |
| `flow/` | Tcl flow library: setup, floorplan, pins, grid, scan, placement, clock trees, routing, ECO, finish, views |
| `scripts/` | the project's own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configuration and the locked limits; open items would stand in `signoff/pending`, and none is open |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, records, layout picture, recorded figures (`signoff.csv`) and worst-path tables |
| `tests/cases/` | inputs the project writes for its own checks, among them the damaged cases that each check must fail on |
| `tools/` | everything that names the installed tools: make include, synthesis script, hooks, notes |
