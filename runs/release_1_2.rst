Release 1.2
===========

Release 1.2 holds two grades of the 1.1 function for the same slot: release 1.1's layout at 1.0625 GHz (941 ps), unchanged, and the 1.25 GHz grade (800 ps), a layout of its own. We cloned commit 914ac54 into a fresh folder beside the locked files, with an empty build folder, and ran ``make signoff`` with ``--record`` (four router threads, twelve sign-off jobs). It rebuilt release 1.0, signed it off and ran every project check on it, built the 1.1 ECO on that layout, proved it, wrote its views, signed it off and ran every project check on it, and then built the grade from synthesis at 800 ps, wrote its views, signed it off and ran every project check on its layout. Then ``signoff run signoff/shanxi_rlm_g1250.toml --release`` ran on the same build, and ``make g1250-checks-bad`` ran every project check on its damaged case against the grade's layout and views. Commit 914ac54 differs from the commit of the grade's second sign-off (0e0b14f, ``runs/grade_1250_closure.rst``) only in that record and the specification's text.

.. image:: release_1_2.png
   :width: 600

The picture shows the routed grade from its final DEF, with the supply nets left out. Macros, units and pins stand where they stand in 1.1.

``make signoff`` took 89 minutes from an empty build folder to the last check of the grade and exited 0. Releases 1.0 and 1.1 rebuilt with their released final DEFs (sha256 6b2ac8198a1a… and be0b5959254a…), and the grade's final DEF (243abccfb984…) equals that of its second sign-off in the closure record. The three configurations passed::

    SIGNOFF PASS shanxi_rlm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shanxi_rlm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shanxi_rlm_g1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The grade's sign-off, item by item::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 162 s
    PASS  frozen       4 of 4 items passed, 168 s
    PASS  slack        48 of 48 items passed, 171 s
    PASS  routing      6 of 6 items passed, 435 s
    PASS  clocks       25 of 25 items passed, 609 s
    PASS  drc          3 of 3 items passed, 1067 s
    PASS  power        8 of 8 items passed, 1219 s
    PASS  ir           2 of 2 items passed, 1451 s
    PASS  gatesim      24 of 24 items passed, 1490 s
    PASS  mutants      2 of 2 items passed, 1547 s
    PASS  goals        3 of 3 items passed, 0 s

and the 17 other groups passed as well. On each of the three layouts every project check passed: the Gray buses, the clock targets at SS and FF, the Vt share, the scan shift through all 16 chains, the shift false-path proof on all 392 pins, the four-state run and the five random-start runs, the worst-path report in all four sessions, and the views check. On the grade's layout::

    PASS Gray buses (propagated clocks, extract parasitics, SS with derates): spread at most 200.0 ps, delay at most 850.0 ps, no buffers
    PASS clock targets at SS (extract parasitics): insertion at most 350.0 ps, skew at most 80.0 ps, port registers within 30.0 ps of their mean
    PASS clock targets at FF (extract parasitics): insertion at most 350.0 ps, skew at most 80.0 ps, port registers within 30.0 ps of their mean
    PASS Vt share: SLVT is 0.0% of the cells, limit 25%
    PASS scan shift: 16 chains shift their pattern with the expected polarity
    PASS shift false paths: 392 D pins on scan flops whose SE is scan_en through buffers only, held at 1 in shift
    PASS views: abstract equals the DEF and the GDS, timing views within 5.0 ps of the layout at SS, FF and TT, hand-off constraints complete and equal

The grade's views (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, the hand-off constraints of both modes, and a manifest naming commit 914ac54 and the layout) were written by the same run into ``build/g1250/views``. The views check read them back: the abstract equals the DEF and the GDS (534 pins, 25 supply shapes on M9), the timing views lie within 2.4 ps of the layout at SS, 1.7 ps at FF and 2.0 ps at TT, and the hand-off constraints on the hand-off netlist and SPEF give the block's own slacks. The abstract is the same file as 1.1's (sha256 ac12e94788d0…).

The release bar on the grade's configuration took 26 minutes on the same build and ended::

    PASS  frozen       4 of 4 items passed, 162 s
    PASS  electrical   13 of 13 items passed, 162 s
    PASS  slack        48 of 48 items passed, 168 s
    PASS  drc          3 of 3 items passed, 1268 s
    PASS  ir           2 of 2 items passed, 1432 s
    PASS  mutants      2 of 2 items passed, 1564 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS shanxi_rlm_g1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the run's main figures with ``runs/signoff.csv`` as the ``--record`` run of ``make signoff`` had left it: the rows of ``shanxi_rlm_g1250`` took this layout's figures (setup 0.057473 ns, hold 0.004942 ns, cell area 6,741.37 µm², power 133.239 mW, wire length 369,801 µm), and the rows of ``shanxi_rlm`` and ``shanxi_rlm_eco`` were unchanged. That file is committed with this record. No release bar was run again on 1.0 or 1.1, whose layouts and figures are those of their own releases.

``make g1250-checks-bad`` then ran every project check on its damaged case against this build's grade layout and views, and ``make checks-bad`` against its 1.0 layout; each of the ten cases failed as it must with every planted fault reported, on both layouts. They ran with the damaged cases of the commits after 914ac54 (4069356 and 54c7e6e), which let those cases rewire nets that the grade's flow marks dont_touch and find their design file in the grade's copy of the sources. At 914ac54 the Gray-bus case stopped on the database's refusal to rewire a marked net, and the four-state case did not find its file, so neither could fail as it must there.

What each class gained
----------------------

Setup and hold are the sign-off's slack items, the clock, Gray-bus and Vt figures the project checks on the grade's layout, and the drop the sign-off's IR check.

.. list-table::
   :header-rows: 1

   * - class
     - first pass (5d9b1e5)
     - release 1.2
     - steps that gained it
   * - setup at SS, functional
     - +45.5 ps, lag lane 0
     - +57.5 ps, power unit; lag lanes from +59.1 ps
     - setup repair aimed at 25 ps instead of 10 (trial 3 of the closure); no SLVT cell, no RTL stage
   * - hold at FF, functional / shift
     - +4.8 / +3.5 ps
     - +4.9 / +5.5 ps
     - none of its own; the release flow's hold repair and the ECO stage's scan input pads, as before
   * - slew at SS, both modes
     - 324.1 ps at two SE pins (two pending rows)
     - met; worst SE slew 122.4 ps on the flow's extraction
     - the ``scan_en`` tree built by the flow of buffers alone, kept from repair, with its slews read with ``scan_en`` freed
   * - shift false-path proof (project check)
     - failed: inverters in the ``scan_en`` tree
     - passed on all 392 pins through five buffers
     - the same tree
   * - Gray buses (project check)
     - passed, no buffer
     - passed, no buffer; spread 68 to 92 ps, delay at most 418 ps
     - the nets into the first stages kept from buffering, after the grade's first sign-off found a delay cell on one
   * - core insertion and skew at SS (project check)
     - 319.8 ps, 65.8 ps
     - 310.0 ps, 61.4 ps
     - memory branches moved to the tap that brings their placed arrival to their aim; the regfile branches hang on the correlator gate's root net
   * - ``core_clk`` port registers from the mean of all ``core_clk`` flops, SS / FF (sign-off)
     - 3.2 / 6.3 ps
     - 24.1 / 18.0 ps (target 30, sign-off bar 40)
     - none; the earliest port register stayed near 243 ps at SS while the mean of all flops rose from 246.3 to 266.5 ps
   * - worst clock slew at TT (sign-off)
     - 24.5 ps
     - 30.2 ps
     - none
   * - static IR drop, VSS / VDD
     - 2.96% / 2.22%
     - 1.48% / 1.15% (estimate)
     - M8 straps every 7.2 µm and regfile M5 strap pairs every 1.35 µm, with the M9 supply pins unchanged
   * - SLVT share
     - 0%
     - 0% (74.4% RVT, 25.6% LVT)
     - none needed
   * - cell area, utilization
     - 6,762 µm², 56.5%
     - 6,741 µm², 56.5%
     - 
   * - power on the workload at SS (estimate)
     - 133.6 mW
     - 133.2 mW
     - 

Port registers
--------------

In this run the project's clock check read the grade's 131 ``core_clk`` port registers within 9.9 ps of their mean at SS and 6.1 ps at FF, where the sign-off read 24.1 ps at SS (``u_link.u_release.sysref_q``, at most 40)::

    port_skew/func/SS/core_clk  0.024116 ns (at most 0.04), u_link.u_release.sysref_q$_DFF_P_/CLK at 0.2424, mean 0.2665; 0 of 131 port registers over

Both take the same 131 registers, the SYSREF flop and the 130 DPD output registers, at SS with propagated clocks and rising edges. They differ in the mean. The sign-off measures each port register from the mean arrival of all 5,762 ``core_clk`` flops, with the memories left out, which is where the port budgets count from, and takes each arrival midway between its early and late value. The check measured from the mean of the 131 port registers alone, with late arrivals. On the grade's tree all 131 arrive early (250.4 ps on average at SS against 266.5 ps for all flops), and that common offset cancels in their own mean.

We changed the check in commit c578891 to measure as the budgets count. We then ran the old and the new check on the released databases of all three layouts and on the grade's first pass, and the new check again on each layout's sign-off extraction, where it gives the sign-off's figures within 0.1 ps:

.. list-table::
   :header-rows: 1

   * - layout
     - old check, SS / FF
     - new check, SS / FF
     - new check on the sign-off's extraction
     - sign-off, SS / FF
   * - 1.0
     - 6.9 / 6.3 ps
     - 4.3 / 10.0 ps
     - 2.5 / 10.4 ps
     - 2.5 / 10.3 ps
   * - 1.1
     - 7.6 / 6.6 ps
     - 4.9 / 10.3 ps
     - 3.2 / 10.6 ps
     - 3.2 / 10.6 ps
   * - grade, first pass (5d9b1e5)
     - 4.1 / 3.7 ps
     - 4.0 / 6.8 ps
     - 3.2 / 6.3 ps
     - 3.2 / 6.3 ps
   * - grade, release 1.2
     - 9.9 / 6.1 ps
     - 24.8 / 18.1 ps
     - 24.1 / 18.0 ps
     - 24.1 / 18.0 ps

On the grade's release layout the old measure read 9.8 ps on the sign-off's extraction, and 8.0 ps with arrivals midway between early and late, so the extraction and the derates account for under 2 ps and the mean for the rest. The new damaged case delays every port register by two buffers, which leaves their spread about their own mean as built. The new check fails on it on the 1.0, 1.1 and grade layouts (+55.4, +54.9 and +39.0 ps on placement estimates), where the old check read the port registers within 3.8 ps of their mean on 1.0 and 13.0 ps on the grade under the same damage.

Worst paths
-----------

The ten worst setup endpoints of ``core_clk`` at SS and the ten worst hold endpoints at FF in the functional mode, from the worst-path report on the sign-off's extraction of this run (``release_1_2_paths.txt`` has them with the shift mode's)::

    rank  slack_ps  startpoint -> endpoint
    setup at SS
    1        57.4  u_compute.u_power.component[52]$_DFF_P_/QN -> u_compute.u_power.partial_high[4][15]$_DFF_P_/D
    2        59.1  u_compute.u_correlator.g_lane[0].u_lane.partial_low[2][6]$_DFF_P_/QN -> u_compute.u_correlator.g_lane[0].u_lane.product[2][23]$_DFF_P_/D
    3        59.7  u_compute.u_power.partial_high[3][0]$_DFF_P_/QN -> u_compute.u_power.square[3][22]$_DFF_P_/D
    4        60.5  u_compute.u_correlator.forward_re_5[1][7]$_DFF_P_/QN -> u_compute.u_correlator.g_lane[1].u_lane.partial_high[2][15]$_DFF_P_/D
    5        60.7  u_compute.u_power.partial_high[5][0]$_DFF_P_/QN -> u_compute.u_power.square[5][22]$_DFF_P_/D
    6        61.1  u_compute.u_power.component[52]$_DFF_P_/QN -> u_compute.u_power.partial_high[4][12]$_DFF_P_/D
    7        61.5  u_compute.u_correlator.forward_re_5[1][7]$_DFF_P_/QN -> u_compute.u_correlator.g_lane[1].u_lane.partial_high[2][11]$_DFF_P_/D
    8        62.2  u_compute.u_power.component[12]$_DFF_P_/QN -> u_compute.u_power.partial_low[1][15]$_DFF_P_/D
    9        62.5  u_compute.u_power.component[52]$_DFF_P_/QN -> u_compute.u_power.partial_high[4][16]$_DFF_P_/D
    10       62.5  u_compute.u_power.component[3]$_DFF_P_/QN -> u_compute.u_power.partial_high[0][13]$_DFF_P_/D
    hold at FF
    1         5.5  u_compute.u_correlator.g_lane[0].u_lane.partial_low[1][8]$_DFF_P_/QN -> u_compute.u_correlator.g_lane[0].u_lane.partial_low[1][6]$_DFF_P_/SI
    2         6.0  u_link.u_stream.mid_data[111]$_DFFE_PP_/QN -> u_link.u_stream.mid_data[106]$_DFFE_PP_/SI
    3         6.4  u_link.u_release.read_data[87]$_DFF_P_/QN -> u_link.u_release.read_data[145]$_DFF_P_/SI
    4         6.5  u_compute.u_peak.lag_wait[19]$_DFF_P_/QN -> u_compute.u_correlator.g_lane[3].u_lane.sum_re[11]$_DFF_P_/SI
    5         6.6  u_compute.u_correlator.word_low_4[81]$_DFF_P_/QN -> u_compute.u_correlator.load_reverse_3$_DFF_P_/SI
    6         6.8  u_compute.u_correlator.g_lane[1].u_lane.partial_high[3][0]$_DFF_P_/QN -> u_compute.u_correlator.g_lane[1].u_lane.partial_low[3][1]$_DFF_P_/SI
    7         6.8  u_link.u_release.read_data[32]$_DFF_P_/QN -> u_link.u_release.read_data[21]$_DFF_P_/SI
    8         6.9  u_link.u_release.read_data[92]$_DFF_P_/QN -> u_link.u_release.read_data[86]$_DFF_P_/SI
    9         7.2  u_link.u_stream.split_data[32]$_DFF_P_/QN -> u_link.u_release.read_data[94]$_DFF_P_/SI
    10        7.2  u_compute.u_power.component[60]$_DFF_P_/QN -> u_link.u_stream.mid_data[27]$_DFFE_PP_/SI

The sign-off's own worst figures are +57.5 ps of setup and +4.9 ps of hold; this report, on the same extraction, reads 0.1 ps less for setup and 0.6 ps more for hold, and the difference was not traced.

What was not checked
--------------------

- The memories have typical views only, so every path through a memory, the power and the drop are estimates, at both grades.
- DRC ran on the command's sample of windows, as for 1.0 and 1.1.
- The drop figures of the grade's trials come from the flow's own drop analysis (``make drop-estimate``), a design aid; only the sign-off's figures are the grade's.
- No equivalence proof of our own was run on the grade's netlists; the sign-off's equivalence and RTL checks passed.
