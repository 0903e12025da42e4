Release 1.0
===========

Release 1.0 is the layout of commit 4a4ec42 (RTL of commit 1c15bbc). We cloned that commit into a fresh folder with an empty build folder and ran ``make signoff`` with ``--record`` (four router threads, twelve sign-off jobs), and then ``signoff run signoff/shanxi_rlm.toml --release`` on the same build. The hand-off views were written by the same ``make signoff`` from the database, DEF and SPEF that the sign-off read.

.. image:: route.png
   :width: 600

``make signoff`` took 22.4 minutes from an empty build folder to the last project check. The floorplan read the frozen outline::

    floorplan: cells 6062.2 um2, memories 12921.2 um2, core 265.68 x 132.30 um, die 267.84 x 134.46 um, utilization 54.0% (54% at the freeze)

Its sign-off run and project checks ended::

    PASS  mutants      2 of 2 items passed, 1156 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS shanxi_rlm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS Gray buses (propagated clocks, extract parasitics, SS with derates): spread at most 200.0 ps, delay at most 850.0 ps, no buffers
    PASS clock targets at SS (extract parasitics): insertion at most 350.0 ps, skew at most 80.0 ps, port registers within 30.0 ps of their mean
    PASS clock targets at FF (extract parasitics): insertion at most 350.0 ps, skew at most 80.0 ps, port registers within 30.0 ps of their mean
    PASS Vt share: SLVT is 0.0% of the cells, limit 25%
    PASS scan shift: 16 chains shift their pattern with the expected polarity
    PASS shift false paths: 392 D pins on scan flops whose SE is scan_en through buffers only, held at 1 in shift
    PASS views: abstract equals the DEF, timing views within 5.0 ps of the layout, hand-off constraints complete and equal

The four-state run and the five random-start runs passed, and the worst-path report ran in all four mode and corner sessions. ``make checks-bad`` on the same build then ran every project check on its damaged case, and each of the nine failed as it must, with every planted fault reported. The release bar took 20 minutes and ended::

    PASS  slack        48 of 48 items passed, 108 s
    PASS  drc          3 of 3 items passed, 860 s
    PASS  mutants      2 of 2 items passed, 1194 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS shanxi_rlm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's main figures with ``runs/signoff.csv``, which the ``--record`` run left unchanged. The command notes that the two shift-mode false paths inside the test clock are not proved by it and need the project's own proof, which ``make check-shift-false-paths`` gives above.

The same pair of runs on commit 9fe43f6, before that proof joined ``make signoff``, gave the same verdicts, the same final DEF and database, the same views but the GDS (whose file carries its write time), and the same check and worst-path tables.

Figures
-------

The layout equals that of ``fixed_outline.rst`` and ``signoff_pass.rst`` (final DEF sha256 6b2ac8198a1a…), so its timing, power and drop figures are theirs. The bench is new since then, and the mutant runs caught two more mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - fixed outline (034f0d9)
     - release 1.0 (4a4ec42)
   * - bench runs
     - 10
     - 12 (``reset_sweep`` with two seeds)
   * - mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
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

Worst paths
-----------

The worst-path tables of this run (``make worst-paths`` on the sign-off's extraction) equal those of ``fixed_outline_paths.txt`` line for line. The worst slack of each clock and mode, with its path class, in ps:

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

Views
-----

``build/views/MANIFEST`` of the run (sha256, first 16 digits)::

    commit 4a4ec4257755905cb22282161a4f2598ce812a81
    layout 6b2ac8198a1ad5dd final.def
    layout 0595c44a1033e90f final.gds
    layout 996e3075bc968a08 final.odb
    view   0595c44a1033e90f shanxi_rlm.gds
    view   ac12e94788d07a46 shanxi_rlm.lef
    view   77054087592de436 shanxi_rlm.spef
    view   61fbed73d29a9e61 shanxi_rlm.v
    view   75f59b7532ee1dfa shanxi_rlm_slow.lib
    view   1d0076357579dd27 shanxi_rlm_typical.lib
    view   6c4b62dc5e623428 shanxi_rlm_fast.lib
    view   43502a6fd61b5728 shanxi_rlm_func.sdc
    view   0999114a03673140 shanxi_rlm_shift.sdc

``make check-views`` read them back: the abstract equals the DEF in size and in all 534 pins, every signal port group of the timing views lies within 3.4 ps of the extracted layout at SS and FF, and the hand-off constraints on the hand-off netlist and SPEF gave the block's own worst slack for every clock of both modes (0.0 ps apart). The reset and scan groups, which the block bounds by maximum delays, are listed as allowances in the check's output, for the reason given in ``doc/integration.rst``.

CI
--

A dry run of ``.ci/run`` (``make ci``) from a clean clone of commit 1719018 with an empty HOME took 6.1 minutes and ended with ``5 passed, 0 failed``: the sign-off command's source checks (lock, design, bench, coverage, mutants on twelve jobs), the flow through global placement with its checks in both modes and the equivalence proof, the early sign-off, and the floorplan check with its damaged case. Commit 4a4ec42 changes only records and documents against it.

What was not run or only sampled
--------------------------------

- DRC ran on 76 of the die's 378 windows, as the command does at this size, and 46,613 markers in 15 rules that stock blocks also break were not judged.
- The RTL comparison proved all but 333 of 30,253 compare points, which rest on 20,000 random cycles.
- The crossing entry for the asynchronous assertion of the core and lane resets is taken on its written reason and is not verified by the command. The testbench holds the outputs to the rules of ``doc/interface.rst`` around such assertions.
- The TT timing view was written but not compared with the layout, and the abstract was compared with the DEF, not the GDS.
- Power, IR drop and every path through a memory rest on the memories' typical-only views and are estimates.
- Four mutants survive. No input that the interface allows reaches them (``doc/specification.rst``, verification).
