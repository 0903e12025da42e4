Release 1.3
===========

Release 1.3 makes the link safe against a lane clock that stops, on both released layouts, as one functional ECO (``eco/lane_stop.patch``): ``shanxi_rlm_lane_stop`` on the 1.1 layout at 1.0625 GHz and ``shanxi_rlm_g1250_lane_stop`` on the grade's layout at 1.25 GHz. The change adds a stop watch to each buffer's reader, which drops a running link or gives up a waiting lane's word when the lane's synchronized write pointer stops moving, tags only confirmed boundaries until the lane side sees the link up, discards the first tagged word after a stop, leaves the boundary after a lane's lock untagged, adds DROP_CAUSE[20:17] and steps the ID to revision 3 (``doc/specification.rst``, release 1.3).

The run
-------

We cloned commit c24aca4 into a fresh folder beside the locked files, with an empty build folder, and ran ``make signoff`` with ``--record`` (four router threads, twelve sign-off jobs). It rebuilt release 1.0, 1.1 and the 1.25 GHz grade, signed each off and ran every project check on each, and then built the two 1.3 ECOs, proved each routed netlist equal to its patched RTL, ran the 1.2 stopped-clock seeds on both copies and their failure on the 1.2 sources, wrote the views, signed each off and ran every project check on each layout. ``make signoff`` took 179 minutes and exited 2.

The sign-off of ``shanxi_rlm_lane_stop`` failed one item of the crossing check and passed the other 28 groups::

    fail unlisted/func: 32 crossings with no [[crossing]] entry: u_link.g_lane[3].u_buffer.entry[7][64] (lane_clk3) to u_link.g_lane[3].u_buffer.stopped (core_clk)

The stop mark clears when the reader loads a tagged entry, and it reads that entry's tag in the cycle of the load, when the synchronized write pointer shows the entry written, exactly as the head does. The buffer entries' qualified crossing named only the head as its destination. Commit 4752bef adds the stop mark to that entry in both 1.3 configurations and changes nothing else that the run reads. The run's clone took the commit before the grade's 1.3 sign-off started, and that sign-off passed with the crossing check at 11 of 11. The release bar of both 1.3 configurations then ran on the same build with commit 4752bef (below). Commit 4752bef also carries dc8b4b6, which changes only the targets that CI runs. No single clean run of ``make signoff`` has passed all five configurations, and the README lists this as open.

Releases 1.0, 1.1 and the grade rebuilt with their released final DEFs (sha256 6b2ac8198a1a…, be0b5959254a… and 243abccfb984…). The final DEFs of 1.3 are eaaf1e2dd51f… at 1.0625 GHz and ccb9592b6244… at 1.25 GHz, the same as those of the ECO trials' fourth runs (``runs/lane_stop_eco.rst``)::

    SIGNOFF PASS shanxi_rlm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shanxi_rlm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shanxi_rlm_g1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL shanxi_rlm_lane_stop (not signed off): 28 passed; failed: crossings; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shanxi_rlm_g1250_lane_stop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release bar of ``shanxi_rlm_lane_stop`` on the same build, with the configuration of commit 4752bef, took 46 minutes beside a CI dry run and passed::

    PASS  crossings    11 of 11 items passed, 163 s
    PASS  slack        48 of 48 items passed, 166 s
    PASS  frozen       7 of 7 items passed, 180 s
    PASS  drc          3 of 3 items passed, 1559 s
    PASS  ir           2 of 2 items passed, 2291 s
    PASS  mutants      2 of 2 items passed, 2798 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS shanxi_rlm_lane_stop: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check compared the run's main figures with ``runs/signoff.csv`` as the ``--record`` sign-off of ``make signoff`` had left it, including the rows of ``shanxi_rlm_lane_stop`` that the failed sign-off had written. That file is committed with this record. The release bar of ``shanxi_rlm_g1250_lane_stop`` then took 40 minutes on the same build and passed::

    PASS  crossings    11 of 11 items passed, 191 s
    PASS  slack        48 of 48 items passed, 200 s
    PASS  frozen       7 of 7 items passed, 207 s
    PASS  drc          3 of 3 items passed, 1679 s
    PASS  ir           2 of 2 items passed, 2005 s
    PASS  mutants      2 of 2 items passed, 2446 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS shanxi_rlm_g1250_lane_stop: 30 passed; not applicable: antenna, rebuilt, levels, faults

On each of the five layouts every project check passed: the Gray buses, the clock targets at SS and FF, the Vt share, the scan shift through all 16 chains, the shift false-path proof (396 pins on the 1.3 layouts), the four-state run and the five random-start runs, the worst-path report in all four sessions, and the views check. ``make lane-stop-seeds`` and ``make g1250-lane-stop-seeds`` passed ``link_errors`` at seeds 3, 4, 9, 14 and 16, and ``make g1250-lane-stop-seeds-bad`` saw each of them fail on the 1.2 sources with 25 misses.

.. image:: release_1_3_g1250_lane_stop.png
   :width: 600

The picture shows the 1.25 GHz grade's routed layout from its GDS with the 473 added cells in red, and ``release_1_3_lane_stop.png`` shows the 429 of the 1.0625 GHz layout. The new cells lie in the west band beside the lane buffers and along the north band to the release logic and the register block, where the removed cells stood.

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

The sign-off counts nets rerouted against the base DEF and the ECO's own change list counts 997 and 1,069, and we did not trace the difference, as in 1.1. The frozen check found no port, pin, outline, placement or clock tree change outside the listed cells. Its except list names the new registers by patterns such as ``u_link.u_release.drop_cause*``, which also cover the released bits of the same registers, so the frozen check does not hold those released flops in place. The ECO's own change list, which fails on any moved base cell, and the sign-off's cells_moved figure of 0 do.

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

The views of both layouts (GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, hand-off constraints of both modes and a manifest naming commit c24aca4 and the layout) were written by the run into ``build/lane_stop/views`` and ``build/g1250_lane_stop/views``. The views check read them back. The abstracts equal the DEFs and the GDS, and both are the same file as 1.1's (sha256 ac12e94788d0…). The timing views lie within 3.4, 2.6 and 2.7 ps of the layout at SS, FF and TT at 1.0625 GHz, and within 2.4, 1.7 and 2.0 ps at 1.25 GHz.

The damaged cases
-----------------

Each project check ran on its damaged case against the 1.3 layouts and views of the ECO trials' fourth runs, whose final DEFs equal this run's, and each failed as it must with every planted fault reported, at both grades. They did not run on this run's build.

What was not checked
--------------------

- No single clean ``make signoff`` has passed all five configurations (above).
- The testbench does not stop a lane clock inside a lane's lock search, the case of review row L5. A directed run outside the testbench covered it before the RTL was final (``doc/design_review.rst``).
- One mutant in the new logic survives at both grades, with the reason in the specification (verification of the change).
- The memories have typical-only views, so timing, power and drop through them are estimates.
- DRC ran on 76 of the die's 378 windows on each layout, as the command does at this size.
