Release 1.4
===========

Release 1.4 lays the 1.3 function out afresh at both grades in the slot of release 1.1, with 43 clusters of spare cells and an ID whose grade and revision bits come from tie cells with twins (``doc/specification.rst``, release 1.4): ``shanxi_rlm_respin`` at 941 ps and ``shanxi_rlm_g1250_respin`` at 800 ps. The first pass of both layouts is in ``runs/respin_first_pass.rst``.

The release run
---------------

We cloned commit b506c7a into a fresh folder beside the locked files, with an empty build folder, and ran ``make signoff SIGNOFF_THREADS=12`` (``--record``, four router threads, twelve sign-off jobs). It rebuilt release 1.0 and the 1.1 ECO as the respin's frozen start, and both final DEFs matched the released sha256::

    build/flow/final.def: OK
    build/eco/flow/final.def: OK

It then built each respin layout from synthesis with its spare stage, wrote its views, ran the stopped-clock seeds, the lock-search stops and their failing copy, signed it off and ran every project check on it. ``make signoff`` took 94 minutes and exited 0::

    build/flow/final.def: OK
    build/eco/flow/final.def: OK
    SIGNOFF PASS shanxi_rlm_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shanxi_rlm_g1250_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each ``--record`` sign-off wrote its configuration's 15 main figures into ``runs/signoff.csv``, which is committed from the release build. On both layouts every project check passed: the Gray buses, the clock targets at SS and FF, the Vt share, the scan shift through all 16 chains, the shift false-path proof (396 pins), the four-state run and the five random-start runs, the worst-path report in all four sessions, the views check, the floorplan and scan check with the spare and ID tie rules on the final database, and the ID twin move. The damaged cases of the last two failed as they must. The stopped-clock seeds 3, 4, 9, 14 and 16 passed at both grades and failed on the 1.2 sources, the lock-search stops passed at both grades, and their copies without the L5 fix streamed wrong words in 63 of the 1,088 stops at 941 ps and 64 at 800 ps, as in 1.3.

The 941 ps layout came out bit for bit as the first pass's (final DEF sha256 b9c5125bb9b5…), though the first pass had built it with seven router threads and the release run with four. The 800 ps layout came out bit for bit as the one rebuilt after the port buffer fix of the first pass (sha256 3df71150441f…), which the first pass had signed off in part (``runs/respin_first_pass.rst``).

The release bar of ``shanxi_rlm_respin`` then ran on the same build with ``signoff run --release -j 12`` and passed in 37 minutes::

    PASS  frozen       4 of 4 items passed, 166 s
    PASS  crossings    11 of 11 items passed, 175 s
    PASS  slack        48 of 48 items passed, 178 s
    PASS  ir           2 of 2 items passed, 1610 s
    PASS  drc          3 of 3 items passed, 1705 s
    PASS  mutants      2 of 2 items passed, 2213 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS shanxi_rlm_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bar of ``shanxi_rlm_g1250_respin`` followed and passed in 39 minutes::

    PASS  frozen       4 of 4 items passed, 163 s
    PASS  electrical   13 of 13 items passed, 192 s
    PASS  slack        48 of 48 items passed, 199 s
    PASS  crossings    11 of 11 items passed, 219 s
    PASS  drc          3 of 3 items passed, 1550 s
    PASS  ir           2 of 2 items passed, 2076 s
    PASS  mutants      2 of 2 items passed, 2386 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS shanxi_rlm_g1250_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check compared the run's main figures with ``runs/signoff.csv`` as the ``--record`` sign-offs of ``make signoff`` had written it.

Beside the release bars, on the same build and at two router threads, ``make respin-checks-bad`` and ``make g1250-respin-checks-bad`` saw every project check fail on its damaged case, the spare and ID tie rules' damaged case failed with all 13 faults reported on both placed databases, and the floorplan and scan check passed on both placed databases. ``make layouts-release-1-3``, at the thread counts that the earlier releases were built with, rebuilt the 1.25 GHz grade and both 1.3 ECOs in 11 minutes, and all five final DEFs of releases 1.0 to 1.3 matched their released sha256::

    build/flow/final.def: OK
    build/eco/flow/final.def: OK
    build/g1250/flow/final.def: OK
    build/lane_stop/flow/final.def: OK
    build/g1250_lane_stop/flow/final.def: OK

Results against release 1.3
---------------------------

=========================================  ======================  ======================  ======================  ======================
Figure                                     1.3 at 941 ps           1.4 at 941 ps           1.3 at 800 ps           1.4 at 800 ps
=========================================  ======================  ======================  ======================  ======================
Setup at SS                                +58.7 ps                +85.1 ps                +57.7 ps                +48.8 ps
Hold at FF, functional / shift             +4.0 / +3.9 ps          +5.8 / +6.5 ps          +5.0 / +5.0 ps          +5.0 / +5.7 ps
Worst clock slew at TT                     51.0 ps                 31.0 ps                 50.0 ps                 30.6 ps
Core insertion / skew at SS                308.5 / 51.3 ps         320.3 / 59.0 ps         310.1 / 61.4 ps         316.8 / 66.9 ps
Port registers from the mean, SS / FF      3.7 / 10.2 ps           9.0 / 5.8 ps            21.5 / 16.5 ps          22.3 / 13.2 ps
Gray read pointer spread                   77.6 to 146.0 ps        76.0 to 99.6 ps         66.6 to 115.2 ps        75.9 to 101.5 ps
Static IR drop, VSS / VDD (estimate)       2.56 / 1.90%            2.56 / 1.91%            1.48 / 1.15%            1.47 / 1.15%
SLVT share                                 0%                      0%                      0%                      0%
Utilization with spares (without)          56.4%                   57.0% (56.6%)           56.6%                   56.9% (56.5%)
Power on the workload at SS (estimate)     114.8 mW                114.8 mW                133.4 mW                133.2 mW
=========================================  ======================  ======================  ======================  ======================

At 800 ps setup lost 9 ps against 1.3, in the lag lanes as before, and stays above the grade's 25 ps aim for repair. Skew and the port registers grew by a few ps with the new tree and stay within 80 and 30 ps.

The ECO artifacts of 1.1 and 1.3 are gone. The worst clock slew at TT is back at the base tree's figure at both grades (31.0 and 30.6 ps against 51.0 and 50.0 ps in 1.3), because the stop watch's flops now hang on the tree's own leaves, and the Gray read pointers have their synthesized cones again (76.0 to 99.6 ps at 941 ps against 146.0 ps). Setup at 941 ps gained 26 ps in the lag lanes. The port registers, insertion and skew moved by a few ps with the new tree and stay within their targets.

Spare cells
-----------

Both layouts hold 43 clusters of 38 cells, 1,634 cells of 139.8 µm² (0.40% of the core), and the 16 ID tie cells in one row at (145.6, 100.2) µm. The floorplan and scan check on each final database passed with every cell within 31.9 µm (941 ps) and 31.3 µm (800 ps) of a cluster, every cluster holding its mix, every tie at 16 inputs or fewer, and ID bits 7 to 0 reading 0x04 and 0x14. Its damaged case failed with all 13 planted faults reported on both final databases. The ID twin move read the release ID from the unchanged netlist and, from each of the eight moved copies, that ID with its own bit flipped, at both grades, and failed on a copy without the twins.

The spare mapping (``scripts/spare_mapping.py``) maps the cells that the 1.1 and 1.3 ECOs added onto the spare kinds:

=============================  =============  =========  ==============  =====================================
Change                         Register bits  Gates      Gates per bit   Clusters taken (kind that limits)
=============================  =============  =========  ==============  =====================================
Release 1.1, local peaks       120            1,123      9.4             82 (oai22), 60 for the flops alone
Release 1.3, lane stop         48             680        14.2            49 (nand), 24 for the flops alone
=============================  =============  =========  ==============  =====================================

Both were feature-sized changes that would need all-layer masks again, and a cluster's 25 gates take the two register bits of a small fix with about 17 gates to spare.

.. image:: release_1_4.png
   :width: 560

The picture shows the 941 ps layout with the memories in blue, the spare clusters in red and the ID tie row in yellow (``make respin-layout`` writes it as ``build/respin/flow/spares.png``).

What was not run
----------------

- The five-configuration sign-off of releases 1.0 to 1.3 (``make signoff-release-1-3``) did not run on this commit. ``make layouts-release-1-3`` rebuilt their five final DEFs instead (review row S8).
- At 800 ps the flow's ``scan_en`` tree drives 2,880 of the 9,524 SE pins, and 6,612 hang below a hold cell that placement put on the net, on buffers that the flow does not keep (review row S14). The sign-off's slew check (worst SE slew 209 ps against 320 ps) and the shift false-path proof passed on them. A new 800 ps layout is needed to change it.
- The metal-only fix that the spares serve, and its timing with the cluster clock buffer and hold cell, are planned for release 1.5 and were not tried.
- The ID twin move reads ID alone with the lane clocks held.
- The sign-off's RTL comparison left 773 of 30,757 compare points at 941 ps and 776 at 800 ps to its random runs, and DRC ran on 76 of the die's 378 windows, as the command does at this size.
- The memories have typical-only views, so the figures through them, power and drop are estimates.
