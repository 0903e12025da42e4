Release 1.5
===========

Release 1.5 mends the three places where registers of one domain could take a reset's fall at different edges and end an access or a word in a state that the interface forbids, and lays both grades out afresh in the respin slot (``doc/specification.rst``, release 1.5): ``shanxi_rlm_respin`` at 941 ps and ``shanxi_rlm_g1250_respin`` at 800 ps, ID 0x524C4D05 and 0x524C4D15. The review rows are B1 to B7 (``doc/design_review.rst``).

The release run
---------------

We cloned commit f449098 into a fresh folder beside the locked files, with an empty build folder, and ran ``make signoff SIGNOFF_THREADS=12`` (``--record``, four router threads, twelve sign-off jobs). It rebuilt release 1.0 and the 1.1 ECO as the respin's frozen start, and both final DEFs matched the released sha256. It then built each respin layout from synthesis with its spare stage, wrote its views, ran the stopped-clock seeds, the lock-search stops, the reset edge benches and their failing copies, signed each layout off and ran every project check on it. Both sign-offs passed, and ``make signoff`` exited 2 after 112 minutes on two project checks::

    build/flow/final.def: OK
    build/eco/flow/final.def: OK
    SIGNOFF PASS shanxi_rlm_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL Gray buses (propagated clocks, extract parasitics, SS with derates): u_link.g_lane[1].u_buffer.wr_gray: 2 buffers; u_link.g_lane[2].u_buffer.wr_gray: 2 buffers
    SIGNOFF PASS shanxi_rlm_g1250_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL views: sysref hold at SS: model 97.0 ps against layout 91.1 ps; sysref hold at TT: model 66.5 ps against layout 60.9 ps

Every other project check passed on both layouts, and every failing copy failed as it must: the reset edge benches missed 3,744, 4,224 and 21,816 times on the 1.4 sources, the lock-search stops without the L5 fix and the 1.2 stopped-clock seeds missed, and the spare rules' and ID twins' damaged cases failed with every fault reported.

Gray buses at 941 ps
~~~~~~~~~~~~~~~~~~~~

Timing repair had put an ``HB1xp67`` delay cell on one bit each of the write pointer buses of lanes 1 and 2. Each cell drove the first synchronizer stage and one gate of the lane logic, so the bit's net was split between them. The spreads were 100.4 and 123.3 ps, within 200 ps, but no buffer may sit on a Gray bus. The 800 ps grade keeps the nets into the first stages from buffering since release 1.2, and commit 2535084 does the same at 941 ps (``keep_gray_buses`` in ``flow/settings_respin.tcl``). Only the 941 ps configuration reads that file, so we pulled the commit into the same clone and ran ``make respin-signoff SIGNOFF_THREADS=12`` there, which redid the 941 ps layout from the floorplan and left the 800 ps layout and its results as they were, since none of its inputs changed. It took 48 minutes and exited 0::

    SIGNOFF PASS shanxi_rlm_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS Gray buses (propagated clocks, extract parasitics, SS with derates): spread at most 200.0 ps, delay at most 850.0 ps, no buffers
    PASS views: abstract equals the DEF and the GDS, timing views within 5.0 ps of the layout at SS, FF and TT, hand-off constraints complete and equal
    check_floorplan: passed
    PASS ID twins: ID reads 524C4D05, and moving each of its 8 tied bits to its twin flips that bit alone

Every project check passed on the new 941 ps layout, and every failing copy failed as it must. The layout came out bit for bit as the one that the working build had made from the same content, at the same four router threads (final DEF sha256 f0bbc740859e…). The 800 ps final DEF of the first invocation has sha256 1d07812559ed….

The views check at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off Liberty of the 800 ps layout reads the hold slack of ``sysref`` 6.0 ps above the layout at SS and 5.6 ps at TT, over the check's 5 ps, and 4.4 ps at FF. Every other group and check lies within 3.5 ps, the setup of the same group included. The path from the pin to ``u_link.u_release.sysref_q`` holds a BUFx3 that placement's repair put on the port, a long wire and an ``HB2xp67`` hold cell, which shift-mode hold needs, 134.5 ps at SS inside the block (19.7 + 63.1 + 51.7 ps), where the other inputs reach their registers in about 20 ps. In the 1.4 layouts every group lay within 3.6 ps. We wrote the slow model of the 800 ps layout three times in one session, with the derates, without them and with the early derate alone. Its hold table for ``sysref`` at 20 ps of input and clock transition reads 142.8, 125.7 and 130.8 ps, so the model carries both derates on this check. We then timed the path in both of the check's sessions. The model's hold constraint is 152.6 ps where the layout's clock, hold time and internal path give 151.6 ps, so the model itself is within 1.0 ps. The difference lies at the pin: the input's driving cell (BUFx4, from the constraints) takes 27.1 ps into the model's lumped pin capacitance of 17.0 fF and 19.8 ps into the routed net, which runs 118 um from the west-edge pin to the repair buffer, so that its resistance hides part of its capacitance from the driver. At 941 ps the same net runs 99 um to a repair buffer and the group differs by 3.6 ps. Many port buffers of both layouts lie 50 to 80 um from their pins, where placement pulled them toward their loads, and ``sysref`` is the farthest at both grades. The check stays failed on this layout, and the integration notes give the top the figure to take off the model's ``sysref`` hold slack. A mend needs a layout whose port buffers stay near their pins.

We tried that mend once. Commit b46451a gave the spare stage a rule that puts a kept buffer at the pin of every input other than the test ports whose one load lies more than 30 um from it, on at 800 ps and off at 941 ps, whose layout came out bit for bit again. At 800 ps it added four (``hwdata[17]`` to ``[19]`` at 35 to 38 um and ``sysref`` at 125 um). ``make g1250-respin-signoff SIGNOFF_THREADS=12`` on the release build gave SIGNOFF PASS, and the views check passed with ``sysref`` hold within 0.8 ps of the layout at every corner, but the clock check failed at SS::

    core_clk   SS       5827         235.6         336.6    101.0  skew 101 ps
    FAIL clock targets at SS (extract parasitics): core_clk at SS: skew 101 ps

A skew over the requirement's 80 ps weighs more than one input's hold read 1 ps beyond the views check's tolerance, so commit 1b791e0 takes the rule out again and the release keeps the 800 ps layout of f449098. Why the tree came out 24 ps worse with four more buffers at the west edge was not traced.

Results against release 1.4
---------------------------

The 941 ps figures come from the second invocation, on commit 2535084, and the 800 ps figures from the first, on commit f449098, whose 800 ps inputs are the same.

=========================================  ======================  ======================  ======================  ======================
Figure                                     1.4 at 941 ps           1.5 at 941 ps           1.4 at 800 ps           1.5 at 800 ps
=========================================  ======================  ======================  ======================  ======================
Setup at SS                                +85.1 ps                +46.6 ps                +48.8 ps                +51.7 ps
Hold at FF, functional / shift             +5.8 / +6.5 ps          +5.8 / +3.1 ps          +5.0 / +5.7 ps          +5.9 / +6.3 ps
Worst clock slew at TT                     31.0 ps                 31.6 ps                 30.6 ps                 28.2 ps
Core insertion / skew at SS                320.3 / 59.0 ps         307.3 / 54.9 ps         316.8 / 66.9 ps         310.0 / 76.8 ps
Port registers from the mean, SS / FF      9.0 / 5.8 ps            8.3 / 5.1 ps            22.3 / 13.2 ps          19.6 / 13.7 ps
Gray write pointer spread                  65.1 to 83.5 ps         67.8 to 104.6 ps        74.2 to 94.8 ps         65.3 to 85.6 ps
Gray read pointer spread                   76.0 to 99.6 ps         76.7 to 95.6 ps         75.9 to 101.5 ps        76.4 to 88.2 ps
Static IR drop, VSS / VDD (estimate)       2.56 / 1.91%            2.55 / 1.90%            1.47 / 1.15%            1.48 / 1.22%
SLVT share                                 0%                      0%                      0%                      0%
Utilization with spares (without)          57.0% (56.6%)           56.9% (56.5%)           56.9% (56.5%)           57.0% (56.6%)
Placed cells, cell area                    47,811, 6,920 um²       47,843, 6,870 um²       47,865, 6,891 um²       47,956, 6,932 um²
Power on the workload at SS (estimate)     114.8 mW                114.6 mW                133.2 mW                133.3 mW
Views against the layout (limit 5 ps)      within 3.6 ps           within 3.6 ps           within 2.4 ps           ``sysref`` hold 6.0 ps
=========================================  ======================  ======================  ======================  ======================

Setup at 941 ps fell by 38.5 ps to +46.6 ps, on a path of the lag lanes as in 1.4, and the flow's own report read +36.7 ps after the route. The layout is new from synthesis and its placement differs throughout, and the change itself adds one register and a few gates far from the lag lanes, so we take the loss to come from the new placement and not from the change. The worst shift hold at 941 ps is now the ``sysref`` port register, +3.1 ps at FF. At 800 ps the core skew grew to 76.8 ps, within 80, and the ``scan_en`` tree now takes every SE pin: 683 kept buffers in four levels for 9,525 loads, 139.1 ps worst SE slew on the flow's extraction, and all 396 D pins of the shift false-path proof behind five buffers each. At 941 ps, where placement builds that tree, they lie behind 6 to 10 buffers. Lines and branches were covered to 100% (839 and 352), and 28 of 30 and 17 of 20 mutants were caught at both grades, as in 1.4.

.. image:: release_1_5.png
   :width: 560

The picture shows the 941 ps layout of commit 2535084 with the memories in blue, the spare clusters in red and the ID tie row in yellow (``make respin-layout`` writes it as ``build/respin/flow/spares.png``). The 43 clusters hold 1,634 cells at both grades, the farthest cell lies 31.3 um (941 ps) and 31.4 um (800 ps) from a cluster, and the ID ties read 0x05 and 0x15.

CI
--

``.ci/run`` ran from a clean clone of 2535084 with an empty HOME and a cleared environment, at low priority beside the release run, and ended with 16 passed, 0 failed in 38 minutes (2,276 s). It was not timed alone.

What was not run or not met
---------------------------

- The views check fails on the 800 ps layout (above), so ``make signoff`` of both layouts has not exited 0 on one commit. Both sign-offs passed, and every other project check passed on both layouts.
- The 941 ps layout was signed off in a second invocation on the same build. A single ``make signoff`` of commit 2535084 from an empty build folder did not run.
- The release bar (``signoff run --release``) did not run on either 1.5 configuration. The one of ``shanxi_rlm_g1250_respin`` was stopped after its first checks to make room for the pin buffer trial.
- The five-configuration sign-off of releases 1.0 to 1.3 and ``make layouts-release-1-3`` did not run on these commits. The 1.0 and 1.1 final DEFs were rebuilt bit for bit as the frozen start.
- A metal-only change on the 1.4 layouts was not tried, because the project has no flow for it yet (``doc/specification.rst``, release 1.5).
- The sign-off's RTL comparison left 774 of 30,760 compare points to random cycles, and DRC ran on 76 of the die's 378 windows, as the command does at this size.
- The twelve bench runs took 74.8 s (941 ps) and 72.9 s (800 ps) of simulation beside the other sign-off jobs, above the design file's 40 s. The command passed them.
- The memories have typical-only views, so the figures through them, power and drop are estimates.

