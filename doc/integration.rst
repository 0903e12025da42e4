=============================
Shanxi-RLM integration notes
=============================

``shanxi_rlm`` is one flat hard block in ASAP7. It fills the slot between the PHY on the west edge and the DPD adaptation block on the east edge, with the fabric far to the north, and it holds 14 memories. The current release is 1.5, a new layout at both grades of the 1.3 function with the reset edge mends (section `Release 1.5: reset edges`_). Release 1.4 laid the 1.3 function out afresh at both grades with spare cells and a metal-programmable ID (section `Release 1.4: the respin base`_). Release 1.3 put the handling of a stopped lane clock on both layouts of release 1.2 (section `Release 1.3: a lane clock that stops`_). Release 1.2 holds release 1.1, the layout of commit 97bdffc at 1,062.5 MHz, whose run is recorded in ``runs/eco_local_peaks.rst``, and the 1.25 GHz grade of the same function for the same slot (section `Release 1.2: the 1.25 GHz grade`_). Release 1.1 was made as a functional ECO on the layout of release 1.0 (commit 4a4ec42, ``runs/release_1_0.rst``), which chip integration already holds. Every figure outside the grade's section comes from the sign-off run and the project checks of the 1.1 layout unless another source is named, and a figure that differs from 1.0 is given with its 1.0 value.

Port behaviour, the register map and the reset outcomes are in the interface specification (document "Shanxi-RLM interface"). Derivations are in the specification (document "Shanxi-RLM specification"), and the method of the ECO is in its section "Release 1.1 on the released layout".


Release 1.1 against release 1.0
===============================

Firmware sees the peak list of local maxima, which adds two registers and steps the ID value. Both new offsets were unmapped in 1.0 and read 0 there.

======  ===========  ====================  ===========================================================
Offset  Register     Release 1.0           Release 1.1
======  ===========  ====================  ===========================================================
0x000   ID           0x524C4D01            0x524C4D02
0x02C   PEAK_MODE    unmapped, reads 0     RW, reset 0. [0] LOCAL, sampled when START is accepted
0x04C   PEAK_STATUS  unmapped, reads 0     RO. [3:0] VALID per entry, [4] LOCAL of the last START
======  ===========  ====================  ===========================================================

With LOCAL = 1 only a local maximum of the lag magnitude may enter the list. That is a run of one or more lags of equal magnitude whose neighbours on both sides are lower, and it is listed once at its lowest lag. The list can then hold fewer than four entries, and the peak pass takes two more core cycles. With PEAK_MODE.LOCAL = 0, its reset value, every register that 1.0 defines reads as in 1.0 apart from ID, and the pass takes as long as in 1.0. The rule and its edge cases are in the interface specification, section "Correlation result".

Nothing changed at the block's edge. The ports, pins, pin order, outline, supply straps and layers are those of 1.0, so the top can take the new netlist, SPEF, GDS, timing views and constraints into its own floorplan as it stands. The frozen check of the ECO's sign-off held the ports, pins, pin order and outline to the 1.0 layout and found no change. The abstract of 1.1 is the same file as that of 1.0, with the same sha256 in both manifests. Inside the block, 980 cells were added and 524 removed, and no 1.0 cell was moved or resized.

The repository's sources are still those of release 1.0, and the change is kept as a patch that make applies to a copy. The two releases are built side by side:

- ``make views`` writes release 1.0 into ``build/views`` from the 1.0 layout that make rebuilds. Its sign-off configuration is ``signoff/shanxi_rlm.toml``.
- ``make eco-views`` builds the ECO layout on the 1.0 database and writes release 1.1 into ``build/eco/views``. Its sign-off configuration is ``signoff/shanxi_rlm_eco.toml``.
- ``make signoff`` does both, and runs the sign-off and the project checks on each layout. The checks of 1.1 leave their results in ``build/eco/checks``.


Release 1.2: the 1.25 GHz grade
===============================

Release 1.2 adds a second grade of the 1.1 function, with ``core_clk`` at 1.25 GHz (800 ps), beside 1.1 at 1,062.5 MHz, which stays as released (commit 97bdffc). The grade is a layout of its own for the same slot, signed off at commit 914ac54 (``runs/release_1_2.rst``). The top takes one grade or the other, and the rest of these notes apply to both unless this section says otherwise. The grade's figures below come from that run's sign-off and project checks.

- Ports, pins, pin order and outline are those of 1.1. The grade's sign-off holds them to the 1.1 layout with its frozen table, which passed. The supply pins did not move either: the M9 straps, their width, pitch and length are those of 1.1, and the grade's abstract LEF is the same file as 1.1's (sha256 ac12e94788d0… in both manifests). The grade's grid is stronger below M9, with M8 straps every 7.2 µm instead of 21.6 µm and closer M5 straps over the regfiles, which the top does not see.
- ``core_clk`` runs at 1,250 MHz, and the lane and fabric clocks are unchanged. The lane clocks and ``core_clk`` must still come from one reference, now in the ratio 4,608 words to 15,625 core cycles.
- The ID reads 0x524C4D12, and firmware must choose RBD by the grade's rule, floor(D / 800 ps) + 21, which it picks by ID[7:4] (interface specification, section "SYSREF and release"). 1.1 reads 0x524C4D02 and keeps the rule floor(D / 941 ps) + 18.
- Reads are 3 or 4 core edges apart, so ``dpd_valid`` has one or two idle cycles between beat pairs, where 1.1 has none or one. The latency is 3 and 4 core edges as before, 2.4 and 3.2 ns.
- The workload drew 133.2 mW at SS against 114.7 mW in 1.1, about 211 mA from each rail at 0.63 V against 182 mA. The static drop with every memory active was 1.48% on VSS and 1.15% on VDD, below 1.1's 2.56% and 1.90%, so the top keeps at least the budget that it has for 1.1 on top of the block. The top's own drop to the M9 pins grows with the grade's current. These figures rest on the memories' typical views and are estimates.

Clock insertion of the grade, read from its Liberty views as for 1.1 (nominal delays at an input transition of 20 ps):

=============  ==================  ==================
Clock          SS (ps)             FF (ps)
=============  ==================  ==================
``lane_clk0``  109.3 to 121.6      64.1 to 71.8
``lane_clk1``  108.3 to 120.8      63.0 to 70.2
``lane_clk2``  116.5 to 130.2      68.8 to 77.4
``lane_clk3``  110.3 to 122.7      63.8 to 71.2
``core_clk``   206.9 to 272.8      117.0 to 162.8
``hclk``       69.1 to 75.3        40.7 to 44.1
=============  ==================  ==================

The clock check of the grade's layout, with the driver at the pin and the derates, read a latest ``core_clk`` arrival of 310.0 ps at SS and 177.0 ps at FF, within the 350 ps target, and a spread of 61.4 ps at SS. The 131 port registers of ``core_clk`` lie within 24.8 ps at SS and 18.1 ps at FF (limit 30) of the mean arrival of all ``core_clk`` flops, which is where the port budgets count from, by the project's clock check of commit c578891 on the released layout. The sign-off reads 24.1 ps at SS against its limit of 40 ps, with ``u_link.u_release.sysref_q`` the earliest, and the port slacks include that register's own arrival. The port registers arrive together about 16 ps ahead of the mean, so the top sees them early by that much. The grade's tree hangs the six regfiles' clock pins on the correlator gate's root net, where 1.1 hangs them one level above the leaves, because the wire from a deeper tap made them late in the grade's placement.

The grade's port budgets in picoseconds are those of 1.1. They count from these reference registers, which the grade's hand-off constraints name:

=======================================  ==============  ================  =====================================
Ports                                    Clock           Budget            Reference arrival, SS / FF (ps)
=======================================  ==============  ================  =====================================
``lane_dataN``                           ``lane_clkN``   input 1,100 ps    131.1 to 144.1 / 70.3 to 78.2
``sysref``                               ``core_clk``    input 425 ps      266.7 / 145.3
``dpd_*``                                ``core_clk``    output 375 ps     266.7 / 145.3
AHB inputs                               ``hclk``        input 1,250 ps    81.4 / 43.6
AHB outputs and ``irq``                  ``hclk``        output 1,250 ps   81.4 / 43.6
=======================================  ==============  ================  =====================================

Each grade's hand-off constraints name reference registers of its own netlist: 1.1's (``build/eco/views``, from ``make eco-views``) go with 1.1's netlist, SPEF and Liberty views, and the grade's (``build/g1250/views``, from ``make g1250-views``) with the grade's. The grade's functional constraints set ``core_clk`` to 800 ps; its shift constraints are those of 1.1. Neither set may be read against the other grade's netlist, where some of the named registers do not exist and the arrivals differ.

In shift mode the grade's closest margins at FF are hold 5.5 ps and removal 19.6 ps at sign-off (1.1: 4.4 and 2.7 ps).


Release 1.5: reset edges
========================

Release 1.5 is a new layout at each grade of the 1.3 function with three mends for registers that take a reset's fall at different edges (specification, release 1.5), in the respin slot with spares and ID ties as in 1.4. The top takes the 1.5 layout of its grade in place of the 1.4 one. The figures below come from the release run (``runs/release_1_5.rst``).

- Ports, pin shapes, pin order, outline, supply pins and layers are those of 1.1. The frozen check held ports, pins, pin order and outline to the 1.1 final DEF at both grades, and both abstracts are the same file as 1.1's (sha256 ac12e94788d0…).
- Nothing changes for firmware but the ID, which reads 0x524C4D05 at 1,062.5 MHz and 0x524C4D15 at 1,250 MHz. Every outcome at the pins around a reset is as the interface specification gives it, now whichever edge each register takes the fall at.
- The netlist, SPEF, GDS, timing views and constraints are all new, and the top re-times with the 1.5 views of its grade. No 1.4 view may be read with a 1.5 netlist, nor the other way round.
- Every input but the clocks and the constant ``scan_en`` and ``test_mode`` reaches its loads within 30 um of its pin, 15 of them through a kept buffer at the pin, so each input pin of the timing views carries a buffer's input and a short wire (``sysref`` 0.6 fF in the slow view at both grades). The views read every port group within 2.4 ps of the layout at SS, FF and TT at both grades, and the top takes their slacks as they are.

Each ID goes with one set of views:

==========  ==================  ================================================================  ==============================
ID          Grade               Views (make target)                                               Sign-off configuration
==========  ==================  ================================================================  ==============================
0x524C4D05  1.5 at 1,062.5 MHz  ``build/respin/views`` (``make respin-views``)                    ``shanxi_rlm_respin``
0x524C4D15  1.5 at 1,250 MHz    ``build/g1250_respin/views`` (``make g1250-respin-views``)        ``shanxi_rlm_g1250_respin``
==========  ==================  ================================================================  ==============================

The 1.4 views of IDs 0x524C4D04 and 0x524C4D14 come from the same targets at commit 71a7b5c.

Clock insertion of the 1.5 layouts, read from their Liberty views at an input transition of 20 ps (the earliest of the rising and falling arcs of the shortest path, and the latest of the longest):

=============  ================================  ===============================
Clock          1.5 at 1,062.5 MHz, SS / FF (ps)  1.5 at 1,250 MHz, SS / FF (ps)
=============  ================================  ===============================
``lane_clk0``  110.4 to 130.9 / 65.5 to 76.0     109.4 to 128.8 / 64.9 to 74.8
``lane_clk1``  108.5 to 127.5 / 62.8 to 72.2     111.9 to 130.8 / 65.0 to 75.7
``lane_clk2``  115.3 to 135.6 / 68.7 to 79.1     110.3 to 130.6 / 64.9 to 76.0
``lane_clk3``  109.3 to 128.2 / 63.8 to 73.1     109.0 to 128.2 / 63.1 to 74.0
``core_clk``   212.1 to 273.8 / 117.4 to 153.3   187.4 to 278.1 / 107.7 to 166.2
``hclk``       69.0 to 82.5 / 40.8 to 46.3       68.8 to 82.0 / 40.3 to 45.6
=============  ================================  ===============================

The port budgets count from the mean arrival of all ``core_clk`` flops, 244.8 ps at SS and 132.8 ps at FF at 1,062.5 MHz and 270.2 and 146.6 ps at 1,250 MHz by the project's clock check. The 131 port registers of ``core_clk`` lie within 9.1 ps (SS) and 4.9 ps (FF) of it at 1,062.5 MHz and within 20.0 and 13.8 ps at 1,250 MHz, against the 30 ps target. The sign-off reads 6.1 and 18.7 ps at SS against its limits of 47 and 40 ps.

The scan chains are new, and the same at both grades. The bridge's new register makes the core domain's flop count odd, and chain 6, which takes what the others leave, now holds 825 flops, so its output is inverted where 1.4's was plain:

=============  ===============  ================  =========  ==========
Chains         Domain           Flops per chain   Output     Flops
=============  ===============  ================  =========  ==========
0 to 5         ``core_clk``     830               plain      4,980
6              ``core_clk``     825               inverted   825
7              ``hclk``         126               plain      126
8, 9           ``lane_clk0``    449               inverted   898
10, 11         ``lane_clk1``    449               inverted   898
12, 13         ``lane_clk2``    449               inverted   898
14, 15         ``lane_clk3``    449               inverted   898
=============  ===============  ================  =========  ==========

The 86 spare flops are in no chain.


Release 1.4: the respin base
============================

Release 1.4 is a new layout of the 1.3 function at each grade, synthesized and laid out afresh for the same slot, with spare cells and an ID whose grade and revision bits metal can change (specification, release 1.4). The top takes the 1.4 layout of its grade in place of the 1.3 one. The figures below come from the release run of commit b506c7a (``runs/release_1_4.rst``).

- Ports, pin shapes, pin order, outline, supply pins and layers are those of 1.1. The frozen check of each configuration held ports, pins, pin order and outline to the 1.1 final DEF, and both abstracts are the same file as 1.1's (sha256 ac12e94788d0…).
- Nothing changes for firmware but the ID, which reads 0x524C4D04 at 1,062.5 MHz and 0x524C4D14 at 1,250 MHz.
- The layout is new, so the netlist, SPEF, GDS, timing views and constraints are all new. Clock insertion, the port registers' arrivals and the budgets' reference registers differ from 1.3's, and the top must re-time the block with the 1.4 views of its grade. No 1.3 view may be read with a 1.4 netlist, nor the other way round.
- 43 clusters of spare cells and a row of 16 ID tie cells are part of the layout (1,634 spare cells at each grade). They carry no timed path, the spare flops' clocks are tied low, and the timing views leave them out. The scan chains hold no spare.

Each ID goes with one set of views, and the hand-off constraints of each set name reference registers of its own netlist:

==========  ==================  ================================================================  ==============================
ID          Grade               Views (make target)                                               Sign-off configuration
==========  ==================  ================================================================  ==============================
0x524C4D04  1.4 at 1,062.5 MHz  ``build/respin/views`` (``make respin-views``)                    ``shanxi_rlm_respin``
0x524C4D14  1.4 at 1,250 MHz    ``build/g1250_respin/views`` (``make g1250-respin-views``)        ``shanxi_rlm_g1250_respin``
0x524C4D03  1.3 at 1,062.5 MHz  ``build/lane_stop/views`` (``make lane-stop-views``)              ``shanxi_rlm_lane_stop``
0x524C4D13  1.3 at 1,250 MHz    ``build/g1250_lane_stop/views`` (``make g1250-lane-stop-views``)  ``shanxi_rlm_g1250_lane_stop``
0x524C4D02  1.1 at 1,062.5 MHz  ``build/eco/views`` (``make eco-views``)                          ``shanxi_rlm_eco``
0x524C4D12  1.2 at 1,250 MHz    ``build/g1250/views`` (``make g1250-views``)                      ``shanxi_rlm_g1250``
0x524C4D01  1.0 at 1,062.5 MHz  ``build/views`` (``make views``)                                  ``shanxi_rlm``
==========  ==================  ================================================================  ==============================

Clock insertion of the 1.4 layouts, read from their Liberty views as for 1.3 (nominal delays at an input transition of 20 ps):

=============  ================================  ===============================
Clock          1.4 at 1,062.5 MHz, SS / FF (ps)  1.4 at 1,250 MHz, SS / FF (ps)
=============  ================================  ===============================
``lane_clk0``  114.6 to 124.9 / 67.3 to 73.8     115.7 to 127.6 / 67.1 to 74.8
``lane_clk1``  137.0 to 148.9 / 78.4 to 87.3     137.7 to 150.2 / 78.8 to 88.5
``lane_clk2``  121.1 to 132.3 / 71.0 to 78.4     123.3 to 134.6 / 72.7 to 80.1
``lane_clk3``  112.5 to 123.4 / 65.5 to 72.6     114.5 to 124.8 / 65.7 to 72.5
``core_clk``   216.3 to 285.6 / 123.6 to 156.9   208.1 to 278.4 / 116.3 to 160.0
``hclk``       69.8 to 76.3 / 42.0 to 46.3       69.5 to 75.7 / 41.8 to 45.6
=============  ================================  ===============================

The port budgets count from the mean arrival of all ``core_clk`` flops, 251.8 ps at SS and 137.9 ps at FF at 1,062.5 MHz and 268.9 and 144.7 ps at 1,250 MHz by the project's clock check. The 131 port registers of ``core_clk`` lie within 9.0 ps (SS) and 5.8 ps (FF) of it at 1,062.5 MHz and within 22.3 and 13.2 ps at 1,250 MHz, against the 30 ps target. The sign-off reads 9.0 and 20.4 ps at SS against its limits of 47 and 40 ps.

The scan chains are new. Every chain keeps its domain, and the chains of one domain have equal lengths but the last:

=============  ===============  ================  =========  ==========
Chains         Domain           Flops per chain   Output     Flops
=============  ===============  ================  =========  ==========
0 to 5         ``core_clk``     830               plain      4,980
6              ``core_clk``     824               plain      824
7              ``hclk``         126               plain      126
8, 9           ``lane_clk0``    449               inverted   898
10, 11         ``lane_clk1``    449               inverted   898
12, 13         ``lane_clk2``    449               inverted   898
14, 15         ``lane_clk3``    449               inverted   898
=============  ===============  ================  =========  ==========

The chains are the same at both grades. The 86 spare flops are in no chain, and a metal-only fix adds its flops to a chain of their domain two at a time, so each output keeps its polarity.

Setup at SS is +85.1 ps at 1,062.5 MHz and +48.8 ps at 1,250 MHz, and hold at FF +5.8 and +5.0 ps in the functional mode and +6.5 and +5.7 ps in shift. The closest shift margin at FF is the removal check of ``core_rst_n`` at its reset synchronizer, 3.4 ps at 1,062.5 MHz (2.7 ps in 1.3) and 18.7 ps at 1,250 MHz. The workload drew 114.8 and 133.2 mW at SS, and the static drop is 2.56% on VSS and 1.91% on VDD at 1,062.5 MHz and 1.47% and 1.15% at 1,250 MHz. The power and drop rest on the memories' typical views and are estimates.


Release 1.3: a lane clock that stops
====================================

Release 1.3 puts one change on both layouts of release 1.2, as a functional ECO on each: a lane whose clock stops never makes the block stream words from different blocks with ``dpd_valid`` high. The top takes the 1.3 netlist of its grade in place of the 1.1 or 1.2 one. The figures below come from the release run of commit 9744481 (``runs/release_1_3.rst``).

- Ports, pins, pin order, outline, supply pins and layers are those of 1.1 at both grades. The frozen check of each 1.3 configuration held them to its base layout and found no change, and both abstracts are the same file as 1.1's (sha256 ac12e94788d0…). Inside the block, 429 cells were added and 164 removed at 1,062.5 MHz, 473 and 164 at 1,250 MHz, and no cell of the base layout was moved or resized.
- DROP_CAUSE is cleared by writing ones, and its new bits [20:17] are cleared through ``hwdata[20:17]``. Those pins were unread before 1.3 and are read now, so the top must drive them like the other AHB write data bits, as AHB-Lite asks anyway.
- Each lane clock must keep running through every reset and for three lane cycles after ``core_rst_n`` rises, because the block watches a lane for a stop only from its first write after a buffer reset.
- Firmware must pick the RBD rule by ID[7:4] and ignore ID[3:0]. It sees DROP_CAUSE[20:17] for a stopped lane, and a lane is released only from the second multiblock boundary after it gains lock, so firmware that leaves LINK_EN set across a relock can see one more RELEASE_FAIL before the link comes up (interface specification, sections "SYSREF and release" and "Registers").
- Setup, hold, drop and power stay within 0.6 ps and 0.2 mW of the base layouts' figures. Setup at SS is +58.7 ps at 1,062.5 MHz and +57.7 ps at 1,250 MHz, and hold at FF +4.0 and +5.0 ps. The static drop is 2.56% on VSS and 1.90% on VDD at 1,062.5 MHz and 1.48% and 1.15% at 1,250 MHz, and the workload drew 114.8 and 133.4 mW at SS. The drop and power rest on the memories' typical views and are estimates.

Each ID goes with one set of views, and the hand-off constraints of each set name reference registers of its own netlist:

==========  ==================  ================================================================  ==============================
ID          Grade               Views (make target)                                               Sign-off configuration
==========  ==================  ================================================================  ==============================
0x524C4D03  1.3 at 1,062.5 MHz  ``build/lane_stop/views`` (``make lane-stop-views``)              ``shanxi_rlm_lane_stop``
0x524C4D13  1.3 at 1,250 MHz    ``build/g1250_lane_stop/views`` (``make g1250-lane-stop-views``)  ``shanxi_rlm_g1250_lane_stop``
0x524C4D02  1.1 at 1,062.5 MHz  ``build/eco/views`` (``make eco-views``)                          ``shanxi_rlm_eco``
0x524C4D12  1.2 at 1,250 MHz    ``build/g1250/views`` (``make g1250-views``)                      ``shanxi_rlm_g1250``
0x524C4D01  1.0 at 1,062.5 MHz  ``build/views`` (``make views``)                                  ``shanxi_rlm``
==========  ==================  ================================================================  ==============================

The 1.3 constraints name other reference registers than 1.1's or 1.2's, because the registers nearest the mean arrival changed, but their arrivals lie within 0.6 ps of the base layout's. No set of constraints may be read against another set's netlist. Clock insertion of the 1.3 layouts, read from their Liberty views as for 1.2 (nominal delays at an input transition of 20 ps), is within 0.5 ps of the base layouts' for every clock but ``hclk``, whose new leaf buffer widens its range by up to 5 ps:

=============  ================================  ===============================
Clock          1.3 at 1,062.5 MHz, SS / FF (ps)  1.3 at 1,250 MHz, SS / FF (ps)
=============  ================================  ===============================
``lane_clk0``  111.9 to 124.4 / 65.4 to 73.4     109.3 to 121.8 / 64.2 to 71.9
``lane_clk1``  106.6 to 118.7 / 61.2 to 67.7     108.3 to 121.0 / 63.0 to 70.2
``lane_clk2``  116.2 to 128.8 / 67.9 to 75.7     116.7 to 130.5 / 68.9 to 77.5
``lane_clk3``  120.3 to 135.3 / 70.9 to 81.0     110.3 to 122.7 / 63.9 to 71.2
``core_clk``   217.3 to 277.3 / 118.1 to 151.2   206.9 to 272.9 / 117.1 to 162.8
``hclk``       67.5 to 75.9 / 40.4 to 45.0       65.3 to 76.2 / 39.1 to 44.9
=============  ================================  ===============================

The clock check read ``core_clk``'s port registers within 3.7 ps (SS) and 10.2 ps (FF) of the mean of all ``core_clk`` flops at 1,062.5 MHz and within 21.5 and 16.5 ps at 1,250 MHz, against the 30 ps target.


Outline and layers
==================

The die is 267.84 × 134.46 µm and the core 265.68 × 132.30 µm, with 1.08 µm between them on every side. The outline is fixed in the flow settings, so a later netlist changes the utilization inside it and never the edge. The utilization is 56.3% in 1.1 (56.1% in 1.0).

Signals use M1 to M7. M8 and M9 carry the block's own grid, and the M9 straps are its supply pins. The abstract blocks every layer from M1 to M9 over the whole die and leaves only the pin shapes open, so the top routes nothing over the block.


Signal pins
===========

Every signal pin is a shape of 0.084 × 0.024 µm on M4 (west and east) or 0.024 × 0.084 µm on M5 (north and south), flush with the die edge. The table was measured from the final DEF with ``scripts/pin_groups.py``, which gives the same output on the DEFs of 1.0 and 1.1. A range is along the edge from the die origin, y on the west and east edges and x on the north and south edges, and gives the pin centres.

.. list-table::
   :header-rows: 1
   :widths: 46 12 10 32

   * - Ports
     - Edge
     - Layer
     - Range (µm)
   * - ``lane_rst_n0``, ``lane_clk0``, ``lane_data0[65:0]``
     - West
     - M4
     - 113.916 to 122.940
   * - ``lane_clk1``, ``lane_data1[65:0]``, ``lane_rst_n1``
     - West
     - M4
     - 74.076 to 97.788
   * - ``sysref``
     - West
     - M4
     - 68.220
   * - ``lane_rst_n2``, ``lane_data2[65:0]``, ``lane_clk2``
     - West
     - M4
     - 59.100 to 66.204
   * - ``lane_rst_n3``, ``lane_data3[65:0]``, ``lane_clk3``
     - West
     - M4
     - 26.652 to 33.084
   * - ``dpd_data[127:0]``, ``dpd_mb_start``, ``dpd_valid``
     - East
     - M4
     - 102.972 to 115.356
   * - ``core_rst_n``, ``core_clk``
     - North
     - M5
     - 131.868, 133.932
   * - ``hclk``, ``hresetn``, ``hsel``, ``haddr[15:0]``, ``htrans[1]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[16:0]``, ``hready``, ``hreadyout``, ``hresp``, ``hrdata[31:0]``, ``irq``
     - North
     - M5
     - 149.436 to 166.620
   * - ``hwdata[31:22]``
     - North
     - M5
     - 135.996 to 136.860
   * - ``hwdata[21:17]``, ``htrans[0]``
     - North
     - M5
     - 240.156 to 240.636
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - South
     - M5
     - 5.052 to 251.292, each chain's pair near its strip of flops
   * - ``test_mode``
     - South
     - M5
     - 61.308
   * - ``scan_en``
     - South
     - M5
     - 164.604

The slave reads neither ``htrans[0]`` nor ``hwdata[31:21]``, so the pin placement put them away from the bus. They still carry budgets, and their pins must be connected at the top.

Inputs are sized for a driver like ``BUFx4_ASAP7_75t_R``, and outputs for a load of 4 fF (west, east and south) or 10 fF (north).


Supply pins
===========

The supply pins are the M9 straps of the block's grid, 1.6 µm wide and 21.6 µm apart for each net. They run from y = 1.071 µm to y = 133.389 µm.

======  ======  ==========================================
Net     Straps  Centres (x, µm)
======  ======  ==========================================
VDD     13      6.48 to 265.68, every 21.6
VSS     12      17.28 to 254.88, every 21.6
======  ======  ==========================================


Clocks
======

================================  ===========  ========  =================================
Clock                             Frequency    Period    Source
================================  ===========  ========  =================================
``lane_clk0`` to ``lane_clk3``    368.64 MHz   2,712 ps  PHY, one recovered clock per lane
``core_clk``                      1,062.5 MHz  941 ps    Chip PLL
``hclk``                          400 MHz      2,500 ps  Fabric
================================  ===========  ========  =================================

The six clocks are asynchronous to each other inside the block. The top must still derive the lane clocks and ``core_clk`` from one reference, because the block reads the buffers at exactly 18,432 words per 53,125 core cycles (see the specification, section "Frequency offset").

The top balances its trees against the insertion delay inside the block. The Liberty views give it as the earliest and latest path from the clock pin to a clock pin inside. The table reads them at an input transition of 20 ps. They are nominal delays, since the views do not derate these paths.

=============  ==================  ==================
Clock          SS (ps)             FF (ps)
=============  ==================  ==================
``lane_clk0``  112.0 to 124.4      65.5 to 73.4
``lane_clk1``  106.6 to 118.5      61.2 to 67.6
``lane_clk2``  116.2 to 128.8      67.9 to 75.7
``lane_clk3``  120.1 to 134.9      70.8 to 80.8
``core_clk``   217.6 to 277.6      118.2 to 151.4
``hclk``       68.9 to 74.9        40.2 to 44.5
=============  ==================  ==================

Only ``core_clk`` moved against release 1.0, where it read 218.7 to 277.2 ps at SS and 118.1 to 151.4 ps at FF. It now also clocks the 120 new flops, which hang on leaf buffers of their own. The other clocks read the same in both releases to 0.1 ps.

The range of ``core_clk`` is wide because the tree clocks the memories about 50 ps ahead of the flops behind them. The clock check of the same layout, which adds the ``BUFx4_ASAP7_75t_R`` driver at the pin and the derates, read a latest arrival of 308.8 ps for ``core_clk`` at SS and 163.5 ps at FF over its 5,782 flops and memory clock pins, within the 350 ps target, with a spread of 51.3 ps at SS. The latest arrivals are those of 1.0, and the spread was 51.4 ps there.


Port budgets
============

The block was closed against these budgets. Each counts from the clock's arrival at one register of the block that lies nearest the clock's mean arrival, which the hand-off constraints name, chosen at SS for setup and at FF for hold.

=======================================  ==============  ================  =====================================
Ports                                    Clock           Budget            Reference arrival, SS / FF (ps)
=======================================  ==============  ================  =====================================
``lane_dataN``                           ``lane_clkN``   input 1,100 ps    122.0 to 151.7 / 65.7 to 81.4
``sysref``                               ``core_clk``    input 425 ps      252.2 / 135.6
``dpd_*``                                ``core_clk``    output 375 ps     252.2 / 135.6
AHB inputs                               ``hclk``        input 1,250 ps    80.2 / 43.2
AHB outputs and ``irq``                  ``hclk``        output 1,250 ps   80.2 / 43.2
=======================================  ==============  ================  =====================================

The reference arrivals of ``core_clk`` were 251.6 / 135.2 ps in 1.0, and the others are unchanged. The hand-off constraints of 1.1 name other reference registers for ``core_clk`` and ``lane_clk2`` than those of 1.0, so the constraints of each release go with its own netlist.

Every minimum budget is 0. The reset inputs, and in the functional mode the scan ports, are bounded instead: the path between the pin and the register behind or in front of it may take at most 850 ps, which sign-off checks inside the block. The top should treat the resets as asynchronous, as the block does, and bound only its own wiring to them.

In shift mode every port except the clocks, ``test_mode`` and ``scan_en`` has 3 ns each way against the test clock.


Timing views and modes
======================

The Liberty views model the functional mode, with ``test_mode`` and ``scan_en`` held at 0. Each corner's view was written in a session of its own, from constraints without the input drivers, and it holds the derates of the block's constraints: 5% on cells and wires, and 10% on the memories' arcs. The top must therefore give the block's cell no derate of its own (for example ``set_timing_derate -cell_delay 1.0`` on its library cell), or the block's OCV counts twice.

The views time a port against the clock at the block's clock pin, with the insertion delay inside. The reset and scan inputs appear as setup checks against the clocks and the scan outputs as clock-to-output arcs. These arcs do not carry the 850 ps bound above and are not the block's constraint on those ports.

The views do not model shift mode. The top times shift flat, with the block's netlist and SPEF read under its own instance and the block's shift constraints for the block's part. The closest margin there is the removal check of ``core_rst_n`` at its reset synchronizer in shift mode at FF, 2.5 ps on the router's extraction and 2.7 ps at sign-off (3.3 and 3.7 ps in 1.0), so the top must not bring ``core_rst_n`` to the block earlier than its shift budget allows. The scan inputs have 12.3 ps of hold at FF on the sign-off's extraction (13.2 ps in 1.0).


Resets
======

Each reset input is asserted asynchronously and released through a synchronizer inside the block, so the top needs no reset synchronizer for the block's own domains. The top must keep the rules of the interface specification, section "Rules for the top level":

- ``lane_rst_nN`` stays low for at least 32 lane cycles (86.8 ns), ``core_rst_n`` for 96 core cycles (90.3 ns) and ``hresetn`` for 32 ``hclk`` cycles (80 ns). One chip reset pulse of at least 90.3 ns serves all three.
- All six clocks run for the whole of every assertion.
- ``core_clk`` runs at its stated period while the link is up.
- ``hresetn`` rises just after an ``hclk`` edge. The other resets may rise at any time.
- ``test_mode`` stays 0 in functional use.
- The DPD block takes ``dpd_mb_start`` only together with ``dpd_valid``.

What each output shows in the clock edges around an assertion at any phase is in the interface specification, section "Assertion at any phase". The testbench run ``reset_sweep`` asserts every reset at its minimum length at each core-cycle step of a buffer reset handshake, and the core reset and ``hresetn`` mid-stream at random phases, and holds the outputs to those rules.


Power and supply drop
=====================

The workload run of the testbench gave 114.7 mW at SS (114.5 mW in 1.0), of which the memories take 97.7 mW as before. The memories come with typical views only, so this figure is an estimate.

Sign-off fed the block at its M9 pins and took every memory as active (4 mW for each capture memory and 2 mW for each regfile). The static drop was 2.56% on VSS (16.2 mV) and 1.90% on VDD (12.0 mV) against the 3% limit per rail, the same as in 1.0. The drop of the chip's grid to the M9 pins adds to these. If 3% is the limit from the bumps to the cells, the top has 0.44% (2.7 mV) left on VSS and 1.10% (6.9 mV) on VDD at the block's pins. These figures rest on the memories' typical views and are estimates.


Scan
====

Every flop is a scan flop, and the chains never mix clock domains, so no chain has a lockup latch. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. The chain lengths come from the chain list of the 1.1 layout.

=========  ===============  ================  =========  ==========
Chains     Domain           Flops per chain   Output     Flops
=========  ===============  ================  =========  ==========
0, 1, 5    ``core_clk``     806               plain      2,418
2          ``core_clk``     808               plain      808
3          ``core_clk``     830               plain      830
4          ``core_clk``     900               plain      900
6          ``core_clk``     804               plain      804
7          ``hclk``         122               plain      122
8, 9       ``lane_clk0``    449               inverted   898
10, 11     ``lane_clk1``    449               inverted   898
12, 13     ``lane_clk2``    449               inverted   898
14, 15     ``lane_clk3``    449               inverted   898
=========  ===============  ================  =========  ==========

To shift, the tester holds ``test_mode`` and ``scan_en`` at 1 and drives one test clock of up to 100 MHz on all six clock pins. ``test_mode`` is static, and with it at 1 the reset synchronizers pass the raw reset inputs. The scan flops have only an inverting output, so a chain of odd length gives its pattern inverted at ``scan_out``. The 120 new flops of 1.1 joined the nearest core chains, 2 on chain 2, 24 on chain 3 and 94 on chain 4, which had 806 flops each in 1.0. Each chain took an even number, so every output keeps its 1.0 polarity, and the other chains are unchanged. The scan shift simulation (``make check-scan-shift``) shifted a pattern through every chain of the 1.1 layout with the expected polarity. Capture with ``scan_en`` at 0 is not a timed mode of the block, and no test patterns were generated.


Hand-off views
==============

``make eco-views`` writes every view of release 1.1 into ``build/eco/views/`` from the database, DEF and SPEF that the ECO's sign-off reads, and ``make views`` writes those of 1.0 into ``build/views/`` in the same way. ``make signoff`` runs both. The views are built files and are not committed. A file ``MANIFEST`` beside them lists the sha256 of each view, the commit they were written from (marked ``-dirty`` when the working tree had changes), and the path and sha256 of the final DEF, GDS and database, so it tells which layout the views came from.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``shanxi_rlm.gds``
     - The final GDS. The memories are instances of empty cells, since the kit's memories have no layout
   * - ``shanxi_rlm.lef``
     - Abstract of the die, with the signal pins, the M9 supply straps and obstructions on every layer
   * - ``shanxi_rlm_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views at SS, TT and FF, functional mode, cell ``shanxi_rlm``
   * - ``shanxi_rlm.v``
     - Final netlist with the scan chains stitched
   * - ``shanxi_rlm.spef``
     - Parasitics of the routed block, one set for all corners, as the kit's extraction rules give
   * - ``shanxi_rlm_func.sdc``, ``shanxi_rlm_shift.sdc``
     - Standalone constraints of each mode, with the budgets' reference registers written by name and the comments of the block's constraints

``make check-views`` reads the views back in fresh sessions and compares them with the final layout, and ``make signoff`` runs it among the project checks of each release. On the views of 1.1 it passed:

- The abstract has the size of the die, and its 532 signal pins and two supply pins have the DEF's layers, edges and shapes.
- The GDS has the abstract's outline of 267.840 × 134.460 µm. Its 534 pins, named by their labels, have exactly the abstract's shapes (403 on M4, 129 on M5 and 25 on M9), and no label lies off a pin shape.
- Each timing view in a wrapper, under the budgets above, gave every port group's worst setup and hold slack within 3.4 ps of the extracted layout at SS and FF and within 2.7 ps at TT, against a limit of 5 ps. The layout side is read without clock reconvergence pessimism removal, because a budget's reference register shares the block's clock root with the port registers and the top's registers do not. The bounded reset and scan groups are listed as allowances, for the reason given above.
- The hand-off constraints, read on the hand-off netlist and SPEF, left no unconstrained endpoint, unclocked register, missing clock or loop, and gave the same worst setup at SS and hold at FF for every clock of both modes as the block's own constraints on the layout.

``make check-views-bad`` runs the same check on a damaged copy of the views, with a pin moved in the abstract, a hold arc lengthened in the SS, TT and FF views and a budget left out of the functional constraints. A second damaged copy of the GDS has a wider outline, a pin moved along its edge, a pin drawn on the wrong layer, a renamed and a missing pin label and a stray label. The target passes only when each of these faults is reported.


Estimates and gaps
==================

- Every path through a memory, the power and the supply drop rest on the memories' typical-only views.
- The hand-off constraints take their reference registers at SS and FF, so budgets read at TT are off the mean arrival by a few ps.
- The timing views' clock-to-output arcs were scaled by the derates after writing, because the router's model writer leaves them nominal. The scaling holds because every output starts at a register.
- The comparison of the abstract with the GDS covers the outline and the pins, not the rest of the GDS. The abstract carries no antenna figures.
- The comparisons at TT and against the GDS are newer than the release 1.0 run, whose record does not include them.
- Shift mode, the reset bounds and capture under scan are outside the timing views.
