Release 1.3
===========

Release 1.3 makes the link safe against a lane clock that stops, on both released layouts, as one functional ECO (``eco/lane_stop.patch``): ``shanxi_rlm_lane_stop`` on the 1.1 layout at 1.0625 GHz and ``shanxi_rlm_g1250_lane_stop`` on the grade's layout at 1.25 GHz. The change adds a stop watch to each buffer's reader, which drops a running link or gives up a waiting lane's word when the lane's synchronized write pointer stops moving, tags only confirmed boundaries until the lane side sees the link up, discards the first tagged word after a stop, leaves the boundary after a lane's lock untagged, adds DROP_CAUSE[20:17] and steps the ID to revision 3 (``doc/specification.rst``, release 1.3).

The release run
---------------

We cloned commit 9744481 into a fresh folder beside the locked files, with an empty build folder, and ran ``make signoff SIGNOFF_THREADS=12`` (``--record``, four router threads, twelve sign-off jobs). It rebuilt release 1.0, 1.1 and the 1.25 GHz grade, signed each off and ran every project check on each. It then built the two 1.3 ECOs from the empty build folder, so every ECO stage ran again, proved each routed netlist equal to its patched RTL, ran the 1.2 stopped-clock seeds, the lock-search stops and their failing copies, wrote the views, signed each off and ran every project check on each layout. ``make signoff`` took 195 minutes and exited 0::

    SIGNOFF PASS shanxi_rlm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shanxi_rlm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shanxi_rlm_g1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shanxi_rlm_lane_stop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shanxi_rlm_g1250_lane_stop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Releases 1.0, 1.1 and the grade rebuilt with their released final DEFs (sha256 6b2ac8198a1a…, be0b5959254a… and 243abccfb984…). The 1.3 ECO stages kept the final DEFs of the c24aca4 run, eaaf1e2dd51f… at 1.0625 GHz and ccb9592b6244… at 1.25 GHz. Every figure of the five sign-off reports equals the c24aca4 run's but the bench's simulation time (49.3 and 59.4 s for the 1.3 copies against 49.5 and 60.5 s), so the tables below hold for both runs. Between c24aca4 and 9744481 the changes reach the 1.3 testbench, the frozen tables, CI and the make rules, but no RTL, constraint or flow setting that the layouts are built from, and the thread counts are fixed.

The frozen check of both 1.3 configurations now names each new register exactly and passed with 164 excepted placement changes (the removed cells) and 51 clock tree changes (the 48 new flops and the three new leaves), as the patterns did. ``make lane-stop-seeds`` and ``make g1250-lane-stop-seeds`` passed ``link_errors`` at seeds 3, 4, 9, 14 and 16, and ``make g1250-lane-stop-seeds-bad`` saw each of them fail on the 1.2 sources. ``make lane-stop-lock-stops`` and ``make g1250-lane-stop-lock-stops`` passed all 1,088 stops inside the lock search. The copies without the L5 fix streamed wrong words in 63 of them at 941 ps and 64 at 800 ps, so both ``-bad`` targets passed. On each of the five layouts every project check passed: the Gray buses, the clock targets at SS and FF, the Vt share, the scan shift through all 16 chains, the shift false-path proof (396 pins on the 1.3 layouts), the four-state run and the five random-start runs, the worst-path report in all four sessions, and the views check.

The release bar of ``shanxi_rlm_lane_stop`` then ran on the same build with ``signoff run --release -j 12`` and passed in 36 minutes::

    PASS  slack        48 of 48 items passed, 176 s
    PASS  frozen       7 of 7 items passed, 180 s
    PASS  crossings    11 of 11 items passed, 181 s
    PASS  ir           2 of 2 items passed, 1716 s
    PASS  drc          3 of 3 items passed, 1717 s
    PASS  mutants      2 of 2 items passed, 2193 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS shanxi_rlm_lane_stop: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bar of ``shanxi_rlm_g1250_lane_stop`` followed and passed in 40 minutes::

    PASS  slack        48 of 48 items passed, 167 s
    PASS  crossings    11 of 11 items passed, 174 s
    PASS  frozen       7 of 7 items passed, 177 s
    PASS  drc          3 of 3 items passed, 1575 s
    PASS  ir           2 of 2 items passed, 2143 s
    PASS  mutants      2 of 2 items passed, 2392 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS shanxi_rlm_g1250_lane_stop: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check compared the run's main figures with ``runs/signoff.csv`` as the ``--record`` sign-offs of ``make signoff`` left it, which equals the committed file.


The first run
-------------

The first release run cloned commit c24aca4 the same way. ``make signoff`` took 179 minutes and exited 2, because the sign-off of ``shanxi_rlm_lane_stop`` failed one item of the crossing check and passed the other 28 groups::

    fail unlisted/func: 32 crossings with no [[crossing]] entry: u_link.g_lane[3].u_buffer.entry[7][64] (lane_clk3) to u_link.g_lane[3].u_buffer.stopped (core_clk)

The stop mark clears when the reader loads a tagged entry, and it reads that entry's tag in the cycle of the load, when the synchronized write pointer shows the entry written, exactly as the head does. The buffer entries' qualified crossing named only the head as its destination. Commit 4752bef adds the stop mark to that entry in both 1.3 configurations. The other four configurations gave SIGNOFF PASS in that run, with the same final DEFs as the release run, and the release bar of both 1.3 configurations passed on its build with commit 4752bef (46 and 40 minutes, 30 passed each). Every project check passed there on all five layouts.

.. image:: release_1_3_g1250_lane_stop.png
   :width: 600

The picture shows the 1.25 GHz grade's routed layout from its GDS with the 473 added cells in red, and ``release_1_3_lane_stop.png`` shows the 429 of the 1.0625 GHz layout. The new cells lie in the west band beside the lane buffers and along the north band to the release logic and the register block, where the removed cells stood. ``make lane-stop-picture`` and ``make g1250-lane-stop-picture`` on the release run's build wrote the same two files as the first run, byte for byte.

Size of the change
------------------

===========================  =====  ====================================  ======================================
Figure                       Bound  1.0625 GHz                            1.25 GHz
===========================  =====  ====================================  ======================================
Cells added                  1,000  429                                   473
Cells removed                600    164                                   164
Cells moved                  0      0                                     0
Cells resized                0      0                                     0
Nets rerouted (sign-off)     2,500  1,161                                 1,233
New flops (core_clk / hclk)         44 / 4                                44 / 4
Cell area, utilization              6,722 µm², 56.4% (1.1: 6,686, 56.3%)  6,780 µm², 56.6% (grade: 6,741, 56.5%)
===========================  =====  ====================================  ======================================

The sign-off counts nets rerouted against the base DEF and the ECO's own change list counts 997 and 1,069, and we did not trace the difference, as in 1.1. The frozen check found no port, pin, outline, placement or clock tree change outside the listed cells. Its except list names the 48 new registers and the 164 removed cells one by one, and ``flow/eco_frozen.py`` stops when an entry names a cell that the ECO kept. The patterns that the c24aca4 run's tables used (``u_link.u_release.drop_cause*`` and three more) named 68 released flops as well, and the generator stopped on a damaged change list that named one of them (``drop_cause[5]``).

Timing against the released layouts
-----------------------------------

===============================================  =============  =================  =============  ===============
Figure (sign-off)                                1.1            1.3 at 1.0625 GHz  1.2 grade      1.3 at 1.25 GHz
===============================================  =============  =================  =============  ===============
Setup, SS functional                             +58.7 ps       +58.7 ps           +57.5 ps       +57.7 ps
Hold, FF functional                              +3.9 ps        +4.0 ps            +4.9 ps        +5.0 ps
Hold, FF shift                                   +4.4 ps        +3.9 ps            +5.5 ps        +5.0 ps
Removal, FF shift                                +2.7 ps        +2.7 ps            +19.6 ps       +20.2 ps
Worst clock slew, TT                             50.9 ps        51.0 ps            30.2 ps        50.0 ps
Port registers, SS (sign-off, limit 40 / 47 ps)  3.2 ps         3.3 ps             24.1 ps        20.4 ps
IR drop, VSS / VDD                               2.56% / 1.90%  2.56% / 1.90%      1.48% / 1.15%  1.48% / 1.15%
Power on the workload, SS (estimate)             114.7 mW       114.8 mW           133.2 mW       133.4 mW
===============================================  =============  =================  =============  ===============

The worst setup path is the one of the base layout at both grades, the peak unit's insert path at 1.0625 GHz and the power unit at 1.25 GHz. The closest hold in shift mode at 1.0625 GHz is a new path, from a buffer entry's tag to the new stop mark (+3.9 ps), and the shift removal of ``core_rst_n`` stays at +2.7 ps as in 1.1. The worst clock slew at TT rose from 30.2 to 50.0 ps at 1.25 GHz, on the clock pin of a new stop-watch flop below one of the ECO's own leaf buffers, within the 60 ps limit.

Clock slew at the grade
-----------------------

The grade's worst clock slew at TT rose from 30.2 to 50.0 ps, at ``u_link.g_lane[3].u_buffer.wr_gray_seen[1]``. The ECO splits the new flops of a clock into groups of at most 30, the base tree's cluster size, by count alone, and gives each group a copy of the base leaf nearest to its centre. At 1.25 GHz the 44 new ``core_clk`` flops became two groups of 22, and the first took a BUFx8 from ``clkbuf_leaf_14_core_clk``. Its flops belong to all four lanes and the release logic, and ``make g1250-lane-stop-leaf-slew`` reads on the flow's extraction::

    leaf                   cell      flops  box_um     far_um  wire_um  slew_ps
    eco_lane_stop_clock_1  BUFx8        22  53.8x44.3    70.6    146.5     49.7
                           BUFx12f                                         38.4
                           BUFx16f                                         34.8
                           BUFx24                                          33.1
    eco_lane_stop_clock_2  BUFx12f      22  74.5x20.2    55.0    122.7     40.0
    eco_lane_stop_clock_3  BUFx6f        4  0.1x0.8      12.1     11.2      9.6

The base tree holds each cluster to a diameter of 30 µm, and this leaf drives 146.5 µm of wire to flops up to 70.6 µm away. A larger leaf on the same wires would give 38.4 ps (BUFx12f) to 33.1 ps (BUFx24), so no size alone holds the base figure, whose worst flop reads 31.9 ps on the same extraction. The cause is the grouping, which takes no diameter, and not the leaf size that the settings give, so we left the 1.3 ECO as it is. The 1.1 ECO's leaves show the same effect (50.9 ps), and a diameter bound on the groups is the fix for a later ECO. At 1.0625 GHz the 1.3 leaves read 38.3 and 49.1 ps, below the 1.1 leaves' 50.7 ps on the same extraction.

Paths through the change
------------------------

``make lane-stop-paths`` and ``make g1250-lane-stop-paths`` list the ten worst setup and hold paths into the registers of the units that the change touches (u_link, u_regs and u_bridge) and into the base registers within 10 µm of an added cell, on each sign-off's extraction (``release_1_3_paths.txt``). At 1.0625 GHz at SS::

    rank  slack_ps  startpoint                                                 endpoint
       1      81.3  u_link.u_release.enable$_DFF_P_/QN                         u_link.g_lane[3].u_buffer.rd_gray[3]$_DFFE_PP_/D
       2      83.4  u_link.u_release.enable$_DFF_P_/QN                         u_link.g_lane[3].u_buffer.rd_ptr[3]$_DFFE_PP_/D
       3      98.3  u_bridge.bus_addr[2]$_DFFE_PP_/QN                          u_regs.snapshots_q[1]$_DFFE_PP_/D

and at 1.25 GHz at SS::

    rank  slack_ps  startpoint                                                 endpoint
       1      96.3  u_link.g_lane[1].u_buffer.core_req_q$_DFF_P_/QN            u_link.g_lane[0].u_buffer.rd_ptr[1]$_DFFE_PP_/D
       2      96.4  u_link.g_lane[1].u_buffer.core_req_q$_DFF_P_/QN            u_link.g_lane[3].u_buffer.rd_ptr[2]$_DFFE_PP_/D
       3      96.8  u_link.u_release.enable$_DFF_P_/QN                         u_link.g_lane[3].u_buffer.rd_ptr[3]$_DFFE_PP_/D

The copied reader cones, which now take the stop mark through the search term, are the closest setup paths into the change, with 81 ps and more to spare. Hold into the change is closest on the lane data port registers at FF (+3.8 ps at 1.0625 GHz, +5.1 ps at 1.25 GHz), which the ECO did not touch.

Views
-----

The views of both layouts (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, hand-off constraints of both modes and a manifest naming commit 9744481 and the layout) were written by the release run into ``build/lane_stop/views`` and ``build/g1250_lane_stop/views``. The views check read them back. The abstracts equal the DEFs and the GDS, and both are the same file as 1.1's (sha256 ac12e94788d0…). The timing views lie within 3.4, 2.6 and 2.7 ps of the layout at SS, FF and TT at 1.0625 GHz, and within 2.4, 1.7 and 2.0 ps at 1.25 GHz.

The damaged cases
-----------------

On the same build, beside the release bars and at two router threads, every project check failed on its damaged case as it must, with every planted fault reported, on all five layouts and their views (``make checks-bad``, ``make eco-checks-bad``, ``make g1250-checks-bad``, ``make lane-stop-checks-bad`` and ``make g1250-lane-stop-checks-bad``): the Gray buses, clock targets, Vt share, scan shift, shift false paths, four-state run, random starts, worst paths and the views check with damaged views and a damaged GDS.

What was not checked
--------------------

- One mutant in the new logic survives at both grades, with the reason in the specification (verification of the change).
- The lock-search stops ran at one seed at each grade. They sit beside the sign-off's twelve bench runs, so the sign-off's coverage and mutant draws do not count them.
- The memories have typical-only views, so timing, power and drop through them are estimates.
- DRC ran on 76 of the die's 378 windows on each layout, as the command does at this size.
