Release 1.5
===========

Release 1.5 mends the three places where registers of one domain could take a reset's fall at different edges and end an access or a word in a state that the interface forbids, and lays both grades out afresh in the respin slot (``doc/specification.rst``, release 1.5): ``shanxi_rlm_respin`` at 941 ps and ``shanxi_rlm_g1250_respin`` at 800 ps, ID 0x524C4D05 and 0x524C4D15. The review rows are B1 to B7 (``doc/design_review.rst``).

The release run
---------------

We cloned commit 9e6b4f5 into a fresh folder beside the locked files, with an empty build folder and an empty HOME, and ran ``make signoff SIGNOFF_THREADS=12`` (``--record``, four router threads, twelve sign-off jobs). It rebuilt release 1.0 and the 1.1 ECO as the respin's frozen start, and both final DEFs matched the released sha256. It then built each respin layout from synthesis with its spare stage and pin buffers, wrote its views, ran the stopped-clock seeds, the lock-search stops, the reset edge benches and their failing copies, signed each layout off and ran every project check on it. ``make signoff`` exited 0 after 103 minutes, the first 22 beside a CI run at low priority::

    build/flow/final.def: OK
    build/eco/flow/final.def: OK
    SIGNOFF PASS shanxi_rlm_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS views: abstract equals the DEF and the GDS, timing views within 5.0 ps of the layout at SS, FF and TT, hand-off constraints complete and equal
    pin buffers: 331 inputs, farthest load 28.0 um from its pin, limit 30.0
    check_floorplan: passed
    SIGNOFF PASS shanxi_rlm_g1250_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS views: abstract equals the DEF and the GDS, timing views within 5.0 ps of the layout at SS, FF and TT, hand-off constraints complete and equal
    pin buffers: 331 inputs, farthest load 21.8 um from its pin, limit 30.0
    check_floorplan: passed

Every project check passed on both layouts, and every failing copy failed as it must: the reset edge benches missed 3,744, 4,224 and 21,816 times on the 1.4 sources, the lock-search stops without the L5 fix and the 1.2 stopped-clock seeds missed, and the damaged cases of the spare, ID tie and pin buffer rules and of the ID twins failed with every fault reported. The final DEFs have sha256 b3218342489f… (941 ps) and 99a50dfb625f… (800 ps), the same files as the working build made from the same content at the same four router threads. The 800 ps views' manifest names the commit with ``-dirty``, because the 941 ps sign-off's ``--record`` had rewritten ``runs/signoff.csv`` in the clone by then, the clone's only change.

The views at both grades
~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage put a kept buffer at the pin of 15 inputs at each grade, whose farthest load lay beyond 30 um after the trees were built (``flow/cts.tcl``, ``pin_buffer_reach``)::

    941 ps: tree: 15 pin buffers: hwdata[17] (60.5 um), hwdata[18] (63.9 um), hwdata[19] (57.8 um), hwdata[20] (54.1 um), lane_rst_n2 (35.0 um), scan_in[10] (66.1 um), scan_in[11] (42.9 um), scan_in[12] (31.1 um), scan_in[13] (58.4 um), scan_in[15] (57.0 um), scan_in[2] (35.0 um), scan_in[7] (68.7 um), scan_in[8] (51.3 um), scan_in[9] (79.2 um), sysref (99.4 um)
    800 ps: tree: 15 pin buffers: hwdata[17] (53.6 um), hwdata[18] (52.4 um), hwdata[19] (57.5 um), hwdata[20] (41.9 um), scan_in[10] (65.3 um), scan_in[11] (76.9 um), scan_in[12] (48.4 um), scan_in[13] (55.1 um), scan_in[14] (30.1 um), scan_in[15] (59.9 um), scan_in[2] (34.8 um), scan_in[7] (72.5 um), scan_in[8] (50.0 um), scan_in[9] (72.7 um), sysref (118.2 um)

The views check then read every port group within 2.4 ps of the layout at SS, 1.8 at FF and 2.0 at TT at 941 ps, and within 2.1, 1.4 and 1.7 ps at 800 ps. ``sysref`` reads within 1.9 ps at both grades, its hold within 0.9 ps, where the first release run's 800 ps view had read its hold 6.0 ps off. Its pin now loads the top with 0.65 fF (941 ps) and 0.62 fF (800 ps) in the slow view, where the first run's views had 12.2 and 17.0 fF. Excerpt of the 800 ps check::

    group        check  at     layout     model     diff  verdict
    sysref       setup  SS      119.4     121.2      1.9  ok
    sysref       hold   SS       79.4      78.8     -0.7  ok
    sysref       hold   FF       35.5      34.8     -0.8  ok
    sysref       hold   TT       52.1      51.2     -0.9  ok

Placement and the trees are those of the first release run's layouts: at both grades the detailed placement's database is the same file as that of the working build's layouts without the rule (the same content as the first run's), and so is the tree report before timing repair. The core skew at SS reads 77.0 ps at 800 ps (76.8 in the first run) and 55.5 ps at 941 ps (54.9).

Release bars
~~~~~~~~~~~~

On the same build, ``signoff run signoff/NAME.toml --release -j 12``, each with a folder of its own (``--out``), gave SIGNOFF PASS for both configurations, one after the other, in 46 minutes (800 ps) and 48 minutes (941 ps)::

    SIGNOFF PASS shanxi_rlm_g1250_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS shanxi_rlm_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

Results against release 1.4
---------------------------

All 1.5 figures come from the release run of commit 9e6b4f5.

=========================================  ======================  ======================  ======================  ======================
Figure                                     1.4 at 941 ps           1.5 at 941 ps           1.4 at 800 ps           1.5 at 800 ps
=========================================  ======================  ======================  ======================  ======================
Setup at SS                                +85.1 ps                +44.2 ps                +48.8 ps                +58.8 ps
Hold at FF, functional / shift             +5.8 / +6.5 ps          +5.2 / +5.2 ps          +5.0 / +5.7 ps          +6.0 / +6.5 ps
Worst clock slew at TT                     31.0 ps                 31.4 ps                 30.6 ps                 30.2 ps
Core insertion / skew at SS                320.3 / 59.0 ps         305.5 / 55.5 ps         316.8 / 66.9 ps         310.5 / 77.0 ps
Port registers from the mean, SS / FF      9.0 / 5.8 ps            9.1 / 4.9 ps            22.3 / 13.2 ps          20.0 / 13.8 ps
Gray write pointer spread                  65.1 to 83.5 ps         74.4 to 104.2 ps        74.2 to 94.8 ps         61.2 to 89.0 ps
Gray read pointer spread                   76.0 to 99.6 ps         76.5 to 94.5 ps         75.9 to 101.5 ps        77.8 to 85.9 ps
Static IR drop, VSS / VDD (estimate)       2.56 / 1.91%            2.55 / 1.90%            1.47 / 1.15%            1.48 / 1.25%
SLVT share                                 0%                      0%                      0%                      0%
Utilization with spares (without)          57.0% (56.6%)           56.9% (56.5%)           56.9% (56.5%)           57.0% (56.6%)
Placed cells, cell area                    47,811, 6,920 um²       47,867, 6,891 um²       47,865, 6,891 um²       47,997, 6,928 um²
Power on the workload at SS (estimate)     114.8 mW                114.7 mW                133.2 mW                133.3 mW
Views against the layout (limit 5 ps)      within 3.6 ps           within 2.4 ps           within 2.4 ps           within 2.1 ps
=========================================  ======================  ======================  ======================  ======================

Setup at 941 ps is +44.2 ps, 40.9 ps below 1.4, on a path of the lag lanes as in 1.4; the flow's own report read +39.7 ps after the route. The layout is new from synthesis and its placement differs throughout, and the change itself adds one register and a few gates far from the lag lanes, so we take the loss to come from the new placement and not from the change. At 800 ps the worst setup path lies in the power sums. The worst hold at 941 ps is a chain link from a power-sum register to the SI pin of a DPD stream register (+5.2 ps at FF in both modes), and the ``sysref`` port register, which was the worst shift hold of the first run at +3.1 ps, now has a buffer more ahead of it. At 800 ps the core skew is 77.0 ps, within 80, and the ``scan_en`` tree takes every SE pin: 683 kept buffers in four levels for 9,525 loads, and all 396 D pins of the shift false-path proof behind five buffers each. At 941 ps, where placement builds that tree, they lie behind 6 to 10 buffers. Lines and branches were covered to 100% (839 and 352), and 28 of 30 and 17 of 20 mutants were caught at both grades, as in 1.4.

.. image:: release_1_5.png
   :width: 560

The picture shows the 941 ps layout of commit 9e6b4f5 with the memories in blue, the spare clusters in red and the ID tie row in yellow (``make respin-layout`` writes it as ``build/respin/flow/spares.png``). The 43 clusters hold 1,634 cells at both grades, the farthest cell lies 31.3 um (941 ps) and 31.4 um (800 ps) from a cluster, and the ID ties read 0x05 and 0x15.

CI
--

``.ci/run`` ran from a clean clone of 9e6b4f5 with an empty HOME and a cleared environment, at low priority beside the release run, and ended with 16 passed, 0 failed in 22 minutes of its groups. It was not timed alone.

Earlier runs
------------

The first release run
~~~~~~~~~~~~~~~~~~~~~

The first release run took commit f449098 the same way. Both sign-offs passed, and ``make signoff`` exited 2 after 112 minutes on two project checks::

    SIGNOFF PASS shanxi_rlm_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL Gray buses (propagated clocks, extract parasitics, SS with derates): u_link.g_lane[1].u_buffer.wr_gray: 2 buffers; u_link.g_lane[2].u_buffer.wr_gray: 2 buffers
    SIGNOFF PASS shanxi_rlm_g1250_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL views: sysref hold at SS: model 97.0 ps against layout 91.1 ps; sysref hold at TT: model 66.5 ps against layout 60.9 ps

Gray buses at 941 ps
^^^^^^^^^^^^^^^^^^^^

Timing repair had put an ``HB1xp67`` delay cell on one bit each of the write pointer buses of lanes 1 and 2. Each cell drove the first synchronizer stage and one gate of the lane logic, so the bit's net was split between them. The spreads were 100.4 and 123.3 ps, within 200 ps, but no buffer may sit on a Gray bus. The 800 ps grade keeps the nets into the first stages from buffering since release 1.2, and commit 2535084 does the same at 941 ps (``keep_gray_buses`` in ``flow/settings_respin.tcl``). Only the 941 ps configuration reads that file, so we pulled the commit into the same clone and ran ``make respin-signoff SIGNOFF_THREADS=12`` there, which redid the 941 ps layout from the floorplan and left the 800 ps layout and its results as they were, since none of its inputs changed. It took 48 minutes and exited 0, with setup +46.6 ps, hold +5.8 / +3.1 ps (functional / shift) and core skew 54.9 ps::

    SIGNOFF PASS shanxi_rlm_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS Gray buses (propagated clocks, extract parasitics, SS with derates): spread at most 200.0 ps, delay at most 850.0 ps, no buffers
    PASS views: abstract equals the DEF and the GDS, timing views within 5.0 ps of the layout at SS, FF and TT, hand-off constraints complete and equal
    check_floorplan: passed
    PASS ID twins: ID reads 524C4D05, and moving each of its 8 tied bits to its twin flips that bit alone

Every project check passed on the new 941 ps layout, and every failing copy failed as it must. The layout came out bit for bit as the one that the working build had made from the same content, at the same four router threads (final DEF sha256 f0bbc740859e…). The 800 ps final DEF of the first invocation has sha256 1d07812559ed….

The views check at 800 ps
^^^^^^^^^^^^^^^^^^^^^^^^^

The hand-off Liberty of the 800 ps layout reads the hold slack of ``sysref`` 6.0 ps above the layout at SS and 5.6 ps at TT, over the check's 5 ps, and 4.4 ps at FF. Every other group and check lies within 3.5 ps, the setup of the same group included. The path from the pin to ``u_link.u_release.sysref_q`` holds a BUFx3 that placement's repair put on the port, a long wire and an ``HB2xp67`` hold cell, which shift-mode hold needs, 134.5 ps at SS inside the block (19.7 + 63.1 + 51.7 ps), where the other inputs reach their registers in about 20 ps. In the 1.4 layouts every group lay within 3.6 ps. We wrote the slow model of the 800 ps layout three times in one session, with the derates, without them and with the early derate alone. Its hold table for ``sysref`` at 20 ps of input and clock transition reads 142.8, 125.7 and 130.8 ps, so the model carries both derates on this check. We then timed the path in both of the check's sessions. The model's hold constraint is 152.6 ps where the layout's clock, hold time and internal path give 151.6 ps, so the model itself is within 1.0 ps. The difference lies at the pin: the input's driving cell (BUFx4, from the constraints) takes 27.1 ps into the model's lumped pin capacitance of 17.0 fF and 19.8 ps into the routed net, which runs 118 um from the west-edge pin to the repair buffer, so that its resistance hides part of its capacitance from the driver. At 941 ps the same net runs 99 um to a repair buffer and the group differs by 3.6 ps. Many port buffers of both layouts lie 50 to 80 um from their pins, where placement pulled them toward their loads, and ``sysref`` is the farthest at both grades. A mend needed a layout whose port buffers stay near their pins.

We tried that mend once. Commit b46451a gave the spare stage a rule that puts a kept buffer at the pin of every input other than the test ports whose one load lies more than 30 um from it, on at 800 ps and off at 941 ps, whose layout came out bit for bit again. At 800 ps it added four (``hwdata[17]`` to ``[19]`` at 35 to 38 um and ``sysref`` at 125 um). ``make g1250-respin-signoff SIGNOFF_THREADS=12`` on the release build gave SIGNOFF PASS, and the views check passed with ``sysref`` hold within 0.8 ps of the layout at every corner, but the clock check failed at SS::

    core_clk   SS       5827         235.6         336.6    101.0  skew 101 ps
    FAIL clock targets at SS (extract parasitics): core_clk at SS: skew 101 ps

A skew over the requirement's 80 ps weighs more than one input's hold read 1 ps beyond the views check's tolerance, so commit 1b791e0 took the rule out again. The rule had put the buffers in before detailed placement, so the legalizer and the tree builder worked on a changed placement; why the tree came out 24 ps worse with four more buffers at the west edge was not traced. Commit 41490ff puts them in after the trees instead, which leaves placement and the trees as they were (above).

What was not run or not met
---------------------------

- The five-configuration sign-off of releases 1.0 to 1.3 and ``make layouts-release-1-3`` did not run on these commits. The 1.0 and 1.1 final DEFs were rebuilt bit for bit as the frozen start.
- A metal-only change on the 1.4 layouts was not tried, because the project has no flow for it yet (``doc/specification.rst``, release 1.5).
- The sign-off's RTL comparison left 777 (941 ps) and 775 (800 ps) of 30,760 compare points to random cycles, and DRC ran on 76 of the die's 378 windows, as the command does at this size.
- The twelve bench runs took 74 s (941 ps) and 87 s (800 ps) of simulation beside the other sign-off jobs, above the design file's 40 s. The command passed them.
- The damaged case of the final floorplan check moves the kept buffer at the ``sysref`` pin 100 um east, into the halo of a capture memory, so the check also reports that halo fault beside the planted one.
- The memories have typical-only views, so the figures through them, power and drop are estimates.
