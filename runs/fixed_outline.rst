Whole sign-off on the fixed outline
===================================

The outline is now fixed in ``flow/settings.tcl`` (core 265.68 × 132.30 µm, die 267.84 × 134.46 µm) instead of following from each netlist's cell area, and the locked limits carry the die area as a goal of at most 36,014 µm². We emptied the build folder and ran ``make signoff`` with ``--record`` on eight sign-off jobs and four router threads. The layout came from the committed scripts and constraints of commit 034f0d9 (RTL of commit 1c15bbc). The sign-off's function checks (bench, coverage, mutants, gate simulation) read a testbench that was being extended in the same working tree at the time, so ``runs/release_1_0.rst`` repeats them on committed files.

The floorplan stage printed the utilization of the netlist against the frozen core::

    floorplan: cells 6062.2 um2, memories 12921.2 um2, core 265.68 x 132.30 um, die 267.84 x 134.46 um, utilization 54.0% (54% at the freeze)

The run gave SIGNOFF PASS in both modes, and every project check passed on the same layout (Gray buses, clock targets at SS and FF, Vt share, scan shift, four-state and random-start simulations, worst-path report). The flow took about five minutes from synthesis to GDS, and the sign-off 27 minutes::

    PASS  slack        48 of 48 items passed, 140 s
    PASS  drc          3 of 3 items passed, 1386 s
    PASS  ir           2 of 2 items passed, 1423 s
    PASS  mutants      2 of 2 items passed, 1643 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS shanxi_rlm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Synthesis and every layout stage repeat exactly at a fixed thread count, so the layout equals that of commit b2fd05c, whose derived outline was the same: both final DEFs have the sha256 6b2ac8198a1a… . ``runs/signoff.csv`` came out unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - b2fd05c (derived outline)
     - 034f0d9 (fixed outline)
   * - die (µm)
     - 267.84 × 134.46
     - 267.84 × 134.46, goal at most 36,014 µm² met
   * - utilization
     - 56.1%
     - 56.1%
   * - setup at SS, functional (ps)
     - +85.7
     - +85.7
   * - hold at FF, functional / shift (ps)
     - +3.9 / +6.9
     - +3.9 / +6.9
   * - removal at FF, shift (ps)
     - +3.7
     - +3.7
   * - static drop VSS / VDD
     - 2.56% / 1.90%
     - 2.56% / 1.90%
   * - power on the workload (mW)
     - 114.5
     - 114.5

Worst endpoints
---------------

``make worst-paths`` reads the final layout with the sign-off's extraction of each corner, one corner a session, and lists the ten worst setup and hold endpoints of every clock in each mode. The full tables are in ``fixed_outline_paths.txt``. The worst slack of each clock, with the class of that path, is below (ps). Recovery and removal are not in these tables; the sign-off's worst of those was the removal of ``core_rst_n`` at its reset synchronizer in shift mode at FF, +3.7 ps.

=========  =====  ==================  =================  ===================  ================
clock      mode   setup SS            hold SS            setup FF             hold FF
=========  =====  ==================  =================  ===================  ================
core_clk   func   +85.7 register      +21.0 register     +347.7 port          +6.9 register
lane_clk0  func   +441.9 port         +27.7 port         +627.3 port          +4.9 port
lane_clk1  func   +431.5 port         +33.3 port         +625.5 port          +4.7 port
lane_clk2  func   +458.9 port         +30.9 port         +634.9 port          +5.0 port
lane_clk3  func   +345.5 port         +31.4 port         +585.5 port          +4.0 port
hclk       func   +591.1 crossing     +22.1 port         +728.3 crossing      +6.4 port
test_clk   shift  +6136.8 port        +21.0 register     +6528.6 port         +6.9 register
=========  =====  ==================  =================  ===================  ================

What limits the block:

- Setup at SS is the core clock's 12 × 12 partial products in the lag lanes and the power unit (``partial_low``, ``partial_high``), register to register, +85.7 to +99.2 ps over the ten worst.
- Functional hold at FF is the lane data inputs (``lane_data*`` into ``data_q``), +4.0 to +5.0 ps, which the port buffers and the ECO's margin set. Inside the core clock, hold at FF is a scan input (SI) next to its neighbouring flop, +6.9 ps, in both modes.
- The memory paths are well clear at SS (+313 ps setup), and their worst hold at FF is +8.8 ps on a regfile read enable. Both rest on the memories' typical-only views with the 10% derate, and are estimates.

What the run left unchecked or only sampled is as in ``signoff_pass.rst``: DRC on 76 of 378 windows, 333 compare points of the RTL comparison on random cycles only, the reset-assertion crossing taken on its reason, and the shift-mode false paths resting on the scan shift simulation. Six mutants survived this run, the same six as before.
