Release 1.4, first pass
=======================

The first pass took both respin layouts from synthesis of the 1.3 sources with the ID change through the spare stage, routing and GDS, and gave each a first sign-off. It decided the cluster plan and the placement of the ID ties, and it found one fault of the views check. The 941 ps layout was built from the flow as it stands from commit 4a5f464 on with seven router threads, and the 800 ps layout from the same flow with the flow's default of four, at which the release run builds both (``runs/release_1_4.rst``). The 800 ps layout was built again after its first sign-off, with the port buffer fix below (commits e4ade88 and 33e0405), and the 941 ps database came out of that fix unchanged.

Placement with the spares
-------------------------

The first spare stage at 941 ps stopped on its own reach guard::

    spares: farthest cell scan_en_port6325, 48.0 um from a point (limit 37.3)

The ``scan_en`` port buffer sat in the halo of a capture memory, where the first placement had left it before legalization. The guard now passes over cells that lie on a memory or its halo, because legalization moves them, and the floorplan check holds the rule on the legal layout. The second try stopped on a real gap::

    spares: farthest cell test_mode_port6324, 40.1 um from a point (limit 37.3)

The grid point of the west band's second column at the south edge fell 0.9 um inside the 2 um clearance of the westmost capture memory's halo and was dropped, which left the south-east corner of the west band 40 um from the nearest point. A point near a halo now moves by up to 2.5 um before it is dropped (review row S12). The stage then placed 35 grid points and 8 channel points, 43 clusters of 38 cells (1,634 cells, 139.8 um²), and the farthest cell lay 32.2 um from a point. The placed layout met the floorplan and scan check, spares and ID ties included (farthest cell 31.9 um from a cluster centre), and its placed timing at SS read +55.0 ps of setup on ``core_clk``.

The ID ties
-----------

The first full pass placed each unloaded ID tie beside its loaded cell and left both to the detailed placement. The floorplan check on the final database of the 800 ps layout then failed::

    FAIL ID bit 0 tie cells are 2.27 um apart, limit 2.0
    FAIL ID bit 5 tie cells are 2.27 um apart, limit 2.0

Legalization had moved the two twins a few sites along their rows. The spare stage now lines the 16 cells up in one free stretch of a row at the centre of the bit nets' loads (145.6 um, 100.2 um, in the north strip), fixes them there and marks them and the bit nets dont_touch (review row S11). The check then passed on both final databases, with each twin 0.16 um from its loaded cell and the bits reading 0x04 and 0x14.

First sign-off at 941 ps
------------------------

``signoff run signoff/shanxi_rlm_respin.toml -j 12`` passed every group but one in 38 minutes::

    PASS  slack        48 of 48 items passed, 179 s
    PASS  frozen       4 of 4 items passed, 193 s
    PASS  crossings    11 of 11 items passed, 195 s
    PASS  clocks       25 of 25 items passed, 613 s
    PASS  rtl          7 of 7 items passed, 803 s
    PASS  gatesim      24 of 24 items passed, 2020 s
    PASS  mutants      2 of 2 items passed, 2297 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for shanxi_rlm_respin: run once with --record, and commit it
    SIGNOFF FAIL shanxi_rlm_respin (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The record check needs a row of the configuration's figures, which a run with ``--record`` writes. The spare flops, whose clocks, inputs and scan pins are tied and whose outputs are open, passed structure, equivalence, the RTL comparison, the crossings, gate simulation and LVS without a listed exception. The frozen check held ports, pins, pin order and outline to the 1.1 final DEF.

The project's views check failed on the same layout, because the timer lists the 86 spare flops' clock pins as unclocked register pins and the check took every such warning as a fault. The check now passes exactly the clock pins of spare flops by name, prints their count (86 in each mode and corner), and fails on any other unclocked register pin. Its damaged case ties the clock of a design flop in the netlist view and must see it reported. Every other project check passed on the first try.

=========================================  ====================  =================================
Figure at 941 ps                           Release 1.3           Release 1.4, first sign-off
=========================================  ====================  =================================
Setup at SS                                +58.7 ps              +85.1 ps (lag lanes)
Hold at FF, functional / shift             +4.0 / +3.9 ps        +5.8 / +6.5 ps
Removal at FF in shift                     +2.7 ps               +3.4 ps
Worst clock slew at TT                     51.0 ps               31.0 ps
Core insertion and skew at SS              308.5 / 51.3 ps       320.3 / 59.0 ps
Port registers from the mean (SS / FF)     3.7 / 10.2 ps         9.0 / 5.8 ps
Gray read pointer spread                   77.6 to 146.0 ps      76.0 to 99.6 ps
Gray write pointer spread                  53.0 to 94.4 ps       65.1 to 83.5 ps
Static IR drop, VSS / VDD                  2.56 / 1.90%          2.56 / 1.91% (estimate)
SLVT share                                 0%                    0% (80.9% RVT, 19.1% LVT)
Cell area, utilization                     6,722 um², 56.4%      6,920 um², 57.0% (56.6% without spares)
Power on the workload at SS                114.8 mW              114.8 mW (estimate)
=========================================  ====================  =================================

Setup gained 26 ps because the lag lanes' cones are no longer the ECO copies placed among locked cells, and the clock slew fell back to the base tree's figure because the 1.3 stop watch's flops now hang on the tree's own leaves. The Gray read pointers have their synthesized cones again. Insertion and skew grew by 12 and 8 ps, and the port registers lie 9.0 ps from the mean, against 30.

First sign-off at 800 ps
------------------------

``signoff run signoff/shanxi_rlm_g1250_respin.toml -j 12 --record`` failed one item in 39 minutes::

    FAIL  electrical   12 of 13 items passed, 170 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
    PASS  slack        48 of 48 items passed, 178 s
    PASS  gatesim      24 of 24 items passed, 2018 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL shanxi_rlm_g1250_respin (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

``core_rst_n`` drove the reset synchronizer and one OA222 gate straight from the pin. At the port buffering, after the first placement and the chain stitching, the pin already drove a single buffer that timing-driven placement had put there (``rebuffer5133``), so the port buffering passed the port over (``Skipping input port core_rst_n buffering`` with ``-verbose``), and the incremental placement took that buffer out again. The 941 ps layout had no such buffer on any port. The release flow's placement script is shared with releases 1.0 to 1.3, so the fix went into the respin's spare stage: any port but the clocks whose net has a load other than one buffer gets a kept port buffer (review row S13). The first try kept the buffer by the name given to it, which matched nothing because the router adds a number, and hold repair at the clock tree replaced the buffer with three hold buffers. The stage now keeps the cell that it finds on the port net. The rebuilt layout passed electrical, slack, frozen, structure and clocks (``--only``, 9 minutes), and its floorplan and scan check passed.

=========================================  ====================  ============================  ============================
Figure at 800 ps                           Release 1.3           1.4, first sign-off           1.4 with the port buffer
=========================================  ====================  ============================  ============================
Setup at SS                                +57.7 ps              +53.0 ps                      +48.8 ps (lag lanes)
Hold at FF, functional / shift             +5.0 / +5.0 ps        +5.5 / +6.2 ps                +5.0 / +5.7 ps
Worst clock slew at TT                     50.0 ps               30.3 ps                       30.6 ps
Static IR drop, VSS / VDD                  1.48 / 1.15%          1.47 / 1.06% (estimate)       not run
Power on the workload at SS                133.4 mW              133.1 mW (estimate)           not run
Cell area, utilization                     6,780 um², 56.6%      6,883 um², 56.9%              not run
=========================================  ====================  ============================  ============================

The clock slew fell back to the base tree's figure, as at 941 ps. Setup moved by 4 ps between the two builds with the placement that the added buffer gave, and stays above the grade's 25 ps aim.
