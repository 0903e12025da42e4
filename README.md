# Shanxi-RLM

Shanxi-RLM is the antenna-line reflection monitor of the radio unit's digital front end. It takes forward and reverse coupler samples from four JESD204C lanes, releases them with a fixed latency as a 128-bit stream to the DPD adaptation block, captures up to 4,096 samples per stream into eight SRAMs, and correlates reverse against forward samples over 512 lags with 48-bit accumulators in six register files. Firmware reads the correlation, two power sums and a four-entry peak list over AHB-Lite. The block is one flat level, `shanxi_rlm`, in ASAP7 at 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C.

![Routed layout](runs/route.png)

The block is **signed off**: the whole sign-off of commit b2fd05c gave SIGNOFF PASS in both modes (`runs/signoff_pass.rst`), and the project's own checks passed on the same layout. Figures through the memories rest on their typical-only timing and power views and are estimates.

## Targets and results

All figures are from the signed-off run of commit b2fd05c (`runs/signoff_pass.rst`): sign-off's report for the first rows, the project's checks (`make checks`) on the same layout for the rest.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, 5% OCV, 30 ps uncertainty | 941 ps | setup +85.7 ps (estimate through the memories) | sign-off slack |
| hold at SS and FF, both modes | 0 ps, 10 ps uncertainty | +3.9 ps func FF, +3.7 ps shift FF | sign-off slack |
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
| utilization | 54% at the start | 56.1% routed, die 267.84 x 134.46 um | sign-off placement |
| size | about 48,000 instances | 38,620 cells after synthesis, 44,365 placed with taps | sign-off size, placement |
| coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% lines and branches, 27 of 30 and 17 of 20 | sign-off |
| DRC, LVS, routing | clean | 0 DRC, 0 router violations, LVS 7 of 7 | sign-off |
| power on the workload (SS) | none | 114.5 mW, 97.7 mW of it in the memories (estimate) | sign-off power |

## Status

Closed:

- Specification, interface, integration notes and design review in `doc/`, with every case of both reviews (`doc/design_review.rst`).
- RTL of every unit at full size with `LAG_LANES` = 4 (`runs/first_synthesis.rst`), frozen at commit 1c15bbc. An RTL change from now on needs a reason from a report, a review or a failing test, recorded in `runs/`.
- The testbench (ten runs, 24 s in Verilator), the reference model, coverage and mutants.
- Scan (16 chains, per domain), planned clock trees with memory branches, routing, ECO, fill, GDS, and the hand-off views (`make views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC under `build/views/`, from the signed-off layout).
- Whole sign-off in both modes, and the project's checks: Gray buses, clock insertion and skew, port registers, Vt share and utilization, scan shift through every chain, a four-state run and runs from random start states.

Open and known weaknesses:

- `signoff/pending` lists one item of the project's own: the locked limits plan 96,000 cells where the requirements plan about 48,000, so the size check allows twice the planned netlist. The netlist is within 1.5 times the requirements' figure.
- The memories have typical-only views, so their timing, power and IR figures are estimates.
- Six mutants survive: the bridge's withdrawn flag (needs an `hresetn` shorter than its minimum), one capture write compare bit (shows only in a row that an aborted capture leaves invalid), one bit of a read-pointer synchronizer (seen only by the lane-side overflow status), and three faults in the order of the buffer reset handshake, which the pointers recover from before the next release.
- The lane-side overflow status is a diagnostic. It is set only when the writer's late copy of the read pointer shows a certain overwrite, which the core-side overflow drop normally pre-empts, and the testbench sets it by stopping the core clock. A core clock stop of over about 16 words can go unseen by the core side (`doc/specification.rst`).
- The asynchronous assertion of the core and lane resets into registers with synchronous resets is listed in the crossing configuration on its written reason, which the sign-off command does not verify.
- The two shift-mode false paths inside the test clock rest on the scan shift simulation, not on a proof.
- The tag-mismatch drop cause has no directed test of its own; the testbench found no way to raise it alone.
- With a sustained frequency offset between the lane and core clocks the buffers' margin runs out and the link drops and releases again (`doc/specification.rst`, read pacer).
- The general `core_clk` tree met the 30 ps port-register target (6.9 ps), so the port registers have no branch of their own.
- The four-state and random-start simulations were seen to fail on a scratch copy of the design, but have no committed damaged case.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's source checks (lock, design, bench), synthesis and the layout flow through global placement with its checks in both modes, the equivalence proof of that netlist against the RTL, the early sign-off on the placed design, and the floorplan and scan check together with its failure on a damaged copy. It took about 12 minutes on this machine from a clean checkout, with the mutant runs on twelve jobs.

`make signoff` rebuilds the block from synthesis to GDS (clock trees, routing, ECO, fill, GDS merge), runs the whole sign-off and the project's own checks (`make checks`: Gray buses, clock insertion and skew, Vt share and utilization, scan shift through every chain). `make views` writes the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) under `build/views/`. `build/` may be a link to a cache folder.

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
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |
| `tests/cases/` | inputs the project writes for its own checks, among them the damaged cases that each check must fail on |
| `tools/` | everything that names the installed tools: make include, synthesis script, hooks, notes |
