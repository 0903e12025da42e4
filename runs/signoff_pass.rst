Whole sign-off after the scan input ECO
=======================================

The layout of commit b2fd05c (RTL of commit 1c15bbc) was rebuilt by make and signed off with ``signoff run signoff/shanxi_rlm.toml --record -j 12``. It gave SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record were not applicable. The run took 20 min 41 s. The project checks (``make checks``) passed on the same layout.

.. image:: route.png
   :width: 600

Cause and fix
-------------

The run before it failed hold in shift mode at FF by 1.7 ps, from ``scan_in[3]`` to the SI pin of the first flop of chain 3, which the ECO session read at +12.4 ps (``regfile_straps.rst`` gives the likely cause). The ECO's shift round now puts one delay cell (HB1xp67) in front of each first SI pin that the session reads under 20 ps of hold. Four pins took one::

    routed, shift: fast setup wns 6549.6 tns 0.0 hold wns -14.7 tns -25.8
    eco: 4 scan input ends under 20 ps of hold
    eco: 0 violations left
    after the shift round: fast setup wns 6515.6 tns 0.0 hold wns 7.2 tns 0.0

Lines from the sign-off report::

    PASS  slack        48 of 48 items passed, 140 s
    PASS  drc          3 of 3 items passed, 921 s
    PASS  ir           2 of 2 items passed, 1133 s
    PASS  mutants      2 of 2 items passed, 1232 s
    SIGNOFF PASS shanxi_rlm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - before (quick run of a694f40)
     - after (b2fd05c)
   * - shift hold at FF (ps)
     - -1.7
     - +3.7
   * - functional hold at FF (ps)
     - +3.9
     - +3.9
   * - functional setup at SS (ps)
     - +85.7
     - +85.7
   * - static drop VSS / VDD
     - 2.56% / 1.90%
     - 2.56% / 1.90%

Other figures of the run: 44,365 placed cells with taps, 6,613 um2 of standard cells, utilization 56.1%, 114.5 mW on the ``workload`` run, 0 router and 0 DRC violations, lines and branches 100%, mutants 27 of 30 and 17 of 20 (control). Power, IR drop and every path through a memory rest on the memories' typical-only views and are estimates.

What the run left unchecked or only sampled:

- DRC ran on 76 of the die's 378 windows of 10 um, as the command does on a die of this size. 46,613 markers in 15 rules that stock blocks also break were not judged.
- The RTL comparison proved all but 333 of 30,253 compare points (partial products in the lag lanes), which rest on 20,000 random cycles.
- The crossing entry for the asynchronous assertion of the core and lane resets is taken on its written reason and is not verified by the command.
- The two shift-mode false paths inside the test clock (constraints/test_shift.sdc) rest on the scan shift simulation, which shifts every chain with scan_en high and would see a D pin captured in place of SI. No formal proof was run.
- Six mutants survive, listed in the release notes (`doc/release_notes.rst`).
