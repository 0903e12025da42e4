==========================
 Shanxi-RLM release notes
==========================

``shanxi_rlm`` has had six releases, each a flat ASAP7 layout with a sign-off configuration of its own. Release 1.0 set the function at 941 ps (1.0625 GHz). Release 1.1 added the peak list of local maxima as a functional ECO on the 1.0 layout. Release 1.2 kept 1.1 as released and added a grade at 800 ps (1.25 GHz) with its own layout for the same slot. Release 1.3 made the link safe against a lane clock that stops, as one ECO on the 1.1 layout and one on the grade's layout. Release 1.4 lays the 1.3 function out afresh at both grades with spare cells and an ID whose revision metal can set, for the next all-layer tape-out. Release 1.5 mends the registers that could take a reset's fall at different edges and lays both grades out afresh again.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - ``core_clk``
     - sign-off configuration
     - ID
     - layout
     - run record
   * - 1.0
     - 4a4ec42
     - 941 ps
     - ``shanxi_rlm``
     - 0x524C4D01
     - its own
     - ``runs/release_1_0.rst``
   * - 1.1
     - 97bdffc
     - 941 ps
     - ``shanxi_rlm_eco``
     - 0x524C4D02
     - ECO on 1.0
     - ``runs/eco_local_peaks.rst``
   * - 1.2 (grade)
     - 914ac54
     - 800 ps
     - ``shanxi_rlm_g1250``
     - 0x524C4D12
     - its own
     - ``runs/release_1_2.rst``
   * - 1.3
     - 9744481
     - 941 ps
     - ``shanxi_rlm_lane_stop``
     - 0x524C4D03
     - ECO on 1.1
     - ``runs/release_1_3.rst``
   * - 1.3
     - 9744481
     - 800 ps
     - ``shanxi_rlm_g1250_lane_stop``
     - 0x524C4D13
     - ECO on the grade
     - ``runs/release_1_3.rst``
   * - 1.4
     - b506c7a
     - 941 ps
     - ``shanxi_rlm_respin``
     - 0x524C4D04
     - its own, with spares
     - ``runs/release_1_4.rst``
   * - 1.4
     - b506c7a
     - 800 ps
     - ``shanxi_rlm_g1250_respin``
     - 0x524C4D14
     - its own, with spares
     - ``runs/release_1_4.rst``
   * - 1.5
     - 9e6b4f5
     - 941 ps
     - ``shanxi_rlm_respin``
     - 0x524C4D05
     - its own, with spares
     - ``runs/release_1_5.rst``
   * - 1.5
     - 9e6b4f5
     - 800 ps
     - ``shanxi_rlm_g1250_respin``
     - 0x524C4D15
     - its own, with spares
     - ``runs/release_1_5.rst``


Release 1.5, one outcome at every reset edge
============================================

Release 1.5 carries the 1.3 function with three mends at both grades, laid out afresh in the respin slot (``doc/specification.rst``, release 1.5). A reset pin falls at any time, and each register takes the fall at the next edge or the one after. In 1.4 a read cut by a core reset could end OKAY with the previous access's data, a request that left at an ``hresetn`` fall could carry the fields of no transfer, and a lane reset could leave a half-written word under a pointer that showed it. Every outcome and minimum length of the interface specification stays as it was, and firmware sees only the ID, which reads revision 5. The layouts are new, so the top re-times with the 1.5 views (``doc/integration.rst``). The 800 ps layout's ``scan_en`` tree now takes every SE pin (review row S14), the 941 ps layout keeps its Gray bus nets from buffering as the grade does, and both put a kept buffer at the pin of each input whose loads lie beyond 30 um of it, so the timing views read every port group within 2.4 ps of the layout (review row B7). The targets of both configurations are tabled in ``README.md``, and the release run is recorded in ``runs/release_1_5.rst``.

``make signoff`` now signs off release 1.5, and adds the reset edge testbenches and their failing copy. The 1.4 layouts are no longer built at the current commit; they rebuild at commit 71a7b5c, whose ``make signoff`` is that of release 1.4.

Release 1.4, a respin base with spare cells
===========================================

Release 1.4 carries the 1.3 function at both grades, synthesized and laid out afresh in the same slot, with 43 clusters of spare cells placed with the design and the ID's grade and revision bits driven by tie cells with twins, so a later fix can be made with metal masks only (``doc/specification.rst``, release 1.4). The ID reads revision 4, and nothing else changes for firmware. The layouts are new, so the top re-times with the 1.4 views (``doc/integration.rst``). The ECO artifacts of 1.1 and 1.3 are gone: the worst clock slew is back at the base tree's 31 ps at both grades, and the Gray read pointers spread 76 to 100 ps at 941 ps against 146 ps in 1.3. The targets of both configurations against the release run are tabled in ``README.md``, and the first pass and the release run are recorded in ``runs/respin_first_pass.rst`` and ``runs/release_1_4.rst``.

``make signoff`` now signs off release 1.4 alone. Releases 1.0 to 1.3 stay buildable from the same repository: ``make layouts-release-1-3`` rebuilds their five final DEFs and compares them with the released sha256, and ``make signoff-release-1-3`` is their five-configuration sign-off, unchanged. Their CI targets are ``make ci-release-1-3``.

Targets of release 1.4
----------------------

The targets of both 1.4 configurations against the release run of commit b506c7a, with the figures of release 1.3 at the same grade in parentheses.

At 1.0625 GHz (``shanxi_rlm_respin``):

.. list-table::
   :header-rows: 1
   :widths: 24 18 38 20

   * - target at 941 ps
     - limit
     - 1.4 (1.3)
     - source

   * - core clock at SS, 5% OCV, 30 ps uncertainty
     - 941 ps
     - setup +85.1 ps in the lag lanes (+58.7)
     - sign-off slack

   * - hold at FF, functional / shift
     - 0 ps, 10 ps uncertainty
     - +5.8 / +6.5 ps (+4.0 / +3.9); removal +3.4 ps in shift (+2.7)
     - sign-off slack

   * - worst clock slew at TT
     - 60 ps
     - 31.0 ps (51.0)
     - sign-off clocks

   * - insertion and skew at SS
     - 350 ps, 80 ps
     - core 320.3 / 59.0 ps, lanes 145.6 to 163.0 / 4.2 ps at most, hclk 90.9 / 2.2 ps
     - ``make check-clock-targets``

   * - core_clk port registers from the mean of all core_clk flops (SS / FF)
     - 30 ps
     - 9.0 / 5.8 ps (3.7 / 10.2); sign-off 9.0 ps at SS against 47 ps
     - ``make check-clock-targets``

   * - Gray buses: spread, delay, buffers
     - 200 ps, 850 ps, none
     - write pointers 65.1 to 83.5 ps, read pointers 76.0 to 99.6 ps (146.0), delay at most 463 ps, no buffers
     - ``make check-gray-buses``

   * - static IR drop at SS, memories all active
     - 3% per rail
     - VSS 2.56%, VDD 1.91% (estimate)
     - sign-off ir

   * - SLVT share
     - 25%
     - 0% (80.9% RVT, 19.1% LVT)
     - ``make check-vt-share``

   * - release latency, one snapshot
     - 5 cycles, 530,000 cycles
     - 4 cycles, 527,789 cycles (unchanged)
     - bench

   * - lane clock stops
     - no misaligned word with ``dpd_valid`` high
     - as 1.3: 640 stops in the twelve runs, 1,088 inside the lock search, the 1.2 failing seeds
     - bench, ``make respin-lock-stops`` and its ``-bad`` twin, ``make respin-seeds``

   * - coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 100% of 832 lines and 347 branches, 28 of 30 and 17 of 20
     - sign-off

   * - spare clusters
     - mix per cluster, ties of at most 16 inputs, dont_touch, no scan, no clock, every cell within 40 µm
     - 43 clusters of 38 cells (1,634), farthest cell 31.9 µm from a cluster
     - ``make respin-check-final-floorplan`` and its ``-bad`` case

   * - ID ties
     - one TIEHI and one TIELO a bit, kept, twins within 2 µm; a twin move flips its bit alone
     - 0x04 from the ties, twins 0.16 µm apart; each of 8 moves flipped its own bit
     - ``make respin-check-final-floorplan``, ``make respin-check-id-twins`` and its ``-bad`` case

   * - ports, pins, pin order, outline against 1.1
     - unchanged
     - unchanged; abstract LEF the same file as 1.1's
     - sign-off frozen, views manifest

   * - hand-off views against the layout
     - 5 ps a port group
     - within 3.6 ps at SS, 2.7 at FF, 2.9 at TT
     - ``make check-views``

   * - cell area, utilization, power on the workload (SS)
     - none
     - 6,920 µm², 57.0% (56.6% without spares), 114.8 mW (estimate)
     - sign-off


At 1.25 GHz (``shanxi_rlm_g1250_respin``):

.. list-table::
   :header-rows: 1
   :widths: 24 18 38 20

   * - target at 800 ps
     - limit
     - 1.4 (1.3)
     - source

   * - core clock at SS, 5% OCV, 30 ps uncertainty
     - 800 ps
     - setup +48.8 ps in the lag lanes (+57.7)
     - sign-off slack

   * - hold at FF, functional / shift
     - 0 ps, 10 ps uncertainty
     - +5.0 / +5.7 ps (+5.0 / +5.0)
     - sign-off slack

   * - worst clock slew at TT
     - 60 ps
     - 30.6 ps (50.0)
     - sign-off clocks

   * - slew at SS
     - 320 ps
     - met, worst 209 ps
     - sign-off electrical

   * - insertion and skew at SS
     - 350 ps, 80 ps
     - core 316.8 / 66.9 ps (310.1 / 61.4), lanes 146.1 to 162.7 / 4.7 ps at most, hclk 91.8 / 1.9 ps
     - ``make check-clock-targets``

   * - core_clk port registers from the mean of all core_clk flops (SS / FF)
     - 30 ps
     - 22.3 / 13.2 ps (21.5 / 16.5); sign-off 20.4 ps at SS against 40 ps
     - ``make check-clock-targets``

   * - Gray buses: spread, delay, buffers
     - 200 ps, 850 ps, none
     - write pointers 74.2 to 94.8 ps, read pointers 75.9 to 101.5 ps (66.6 to 115.2), delay at most 442 ps, no buffers
     - ``make check-gray-buses``

   * - ``scan_en`` tree
     - buffers only, kept
     - the flow's tree of 206 buffers drives 2,880 of the 9,524 SE pins; the other 6,612 hang below a hold cell that placement put on the net, on buffers that the flow does not keep (open, below)
     - ``make check-shift-false-paths`` (396 pins)

   * - static IR drop, VSS / VDD
     - 3%
     - VSS 1.47%, VDD 1.15% (estimate)
     - sign-off ir

   * - SLVT share
     - 25%
     - 0% (75.0% RVT, 25.0% LVT)
     - ``make check-vt-share``

   * - release latency, one snapshot
     - 5 cycles, 530,000 cycles
     - 4 cycles, 528,312 cycles (unchanged)
     - bench

   * - lane clock stops
     - as at 941 ps
     - as 1.3; seeds 3, 4, 9, 14 and 16 pass, and fail on 1.2
     - bench, ``make g1250-respin-lock-stops`` and its ``-bad`` twin, ``make g1250-respin-seeds``, ``make g1250-lane-stop-seeds-bad``

   * - coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 100% of 832 lines and 347 branches, 28 of 30 and 17 of 20
     - sign-off

   * - spare clusters
     - as at 941 ps
     - 43 clusters of 38 cells (1,634), farthest cell 31.3 µm from a cluster
     - ``make g1250-respin-check-final-floorplan`` and its ``-bad`` case

   * - ID ties
     - as at 941 ps
     - 0x14 from the ties, twins 0.16 µm apart; each of 8 moves flipped its own bit
     - ``make g1250-respin-check-final-floorplan``, ``make g1250-respin-check-id-twins`` and its ``-bad`` case

   * - ports, pins, pin order, outline against 1.1
     - unchanged
     - unchanged; abstract LEF the same file as 1.1's
     - sign-off frozen, views manifest

   * - hand-off views against the layout
     - 5 ps a port group
     - within 2.4 ps at SS, 1.8 at FF, 1.8 at TT
     - ``make check-views``

   * - cell area, utilization, power on the workload (SS)
     - none
     - 6,891 µm², 56.9% (56.5% without spares), 133.2 mW (estimate)
     - sign-off



Release 1.3, a lane clock that stops
====================================

A lane whose clock stops, for any length and in any state of the link, never sends a word whose four lanes come from different blocks out with ``dpd_valid`` high. A running link drops at once and shows the lane in DROP_CAUSE[20:17], a waiting link gives up the lane's held word, and the link releases again at a later SYSREF edge with the latency of a reset (``doc/specification.rst``, release 1.3). Without a stop every port and register behaves as in 1.1 or 1.2 apart from the ID, the new DROP_CAUSE bits and one change: the multiblock boundary right after a lane gains lock is never released, so firmware that leaves LINK_EN set across a relock can see one more RELEASE_FAIL. Firmware picks the RBD rule by ID[7:4]. Ports, pins, outline and abstract are those of 1.1 at both grades, and the top must keep each lane clock running through every reset and for three lane cycles after ``core_rst_n`` rises (``doc/integration.rst``).

The change is one patch on the 1.1 sources with the grade setting (``eco/lane_stop.patch``: RTL and testbench; the reference model needs no change). Each grade's copy is built in a folder of its own (``build/lane_stop/``, ``build/g1250_lane_stop/``) by the ECO stages of 1.1, which take the change, its base layout and its folder as settings (``eco/eco.mk``, ``eco/lane_stop.mk``, ``flow/eco_lane_stop_settings.tcl``). New cells are placed among the locked cells of the base, the 48 new flops join the chains of their own clocks on leaf buffers of their own, and the routed netlist is proved equal to its patched RTL. The trials that shaped the ECO flow are in ``runs/lane_stop_eco.rst``. The targets of both 1.3 configurations against the figures of the release run (``runs/release_1_3.rst``) are tabled below.

The release run cloned commit 9744481 with an empty build folder and ran ``make signoff SIGNOFF_THREADS=12`` (195 minutes). It rebuilt releases 1.0, 1.1 and 1.2 with their released final DEFs (sha256 6b2ac8198a1a…, be0b5959254a… and 243abccfb984…), built both 1.3 ECOs with the final DEFs of the first run (eaaf1e2dd51f… and ccb9592b6244…), gave SIGNOFF PASS for all five configurations, and every project check passed on all five layouts, so ``make signoff`` exited 0. The release bar of both 1.3 configurations then passed on the same build (SIGNOFF PASS, 30 passed each, in 36 and 40 minutes), and every project check failed on its damaged case as it must on all five layouts. The first release run, of commit c24aca4, had exited 2 on one crossing of ``shanxi_rlm_lane_stop`` that its configuration did not list (the buffer entries to the new stop mark), which commit 4752bef lists. The hand-off views of each 1.3 layout come from the release run (``doc/integration.rst``). Figures through the memories rest on their typical-only views and are estimates.


Targets of release 1.3
----------------------

The targets of both 1.3 configurations against the release run of commit 9744481, with the base layout's figures in parentheses.

At 1.0625 GHz (``shanxi_rlm_lane_stop``):

.. list-table::
   :header-rows: 1

   * - target at 941 ps
     - limit
     - 1.3 (1.1)
     - source
   * - core clock at SS, 5% OCV, 30 ps uncertainty
     - 941 ps
     - setup +58.7 ps in the peak unit (+58.7)
     - sign-off slack
   * - hold at FF, functional / shift
     - 0 ps, 10 ps uncertainty
     - +4.0 / +3.9 ps (+3.9 / +4.4); removal +2.7 ps in shift (+2.7)
     - sign-off slack
   * - worst clock slew at TT
     - 60 ps
     - 51.0 ps (50.9)
     - sign-off clocks
   * - insertion and skew at SS
     - 350 ps, 80 ps
     - core 308.5 / 51.3 ps, lanes 135.5 to 168.1 / 7.0 ps at most, hclk 89.1 / 5.5 ps
     - ``make check-clock-targets``
   * - core_clk port registers from the mean of all core_clk flops (SS / FF)
     - 30 ps
     - 3.7 / 10.2 ps (4.9 / 10.3); sign-off 3.3 ps at SS against 47 ps
     - ``make check-clock-targets``
   * - Gray buses: spread, delay, buffers
     - 200 ps, 850 ps, none
     - write pointers 53.0 to 94.4 ps, read pointers 77.6 to 146.0 ps (53 to 94), delay at most 482 ps, no buffers
     - ``make check-gray-buses``
   * - static IR drop at SS, memories all active
     - 3% per rail
     - VSS 2.56%, VDD 1.90% (estimate, unchanged)
     - sign-off ir
   * - SLVT share
     - 25%
     - 0% (77.9% RVT, 22.1% LVT)
     - ``make check-vt-share``
   * - release latency, one snapshot
     - 5 cycles, 530,000 cycles
     - 4 cycles, 527,789 cycles (unchanged)
     - bench
   * - lane clock stops
     - no misaligned word with ``dpd_valid`` high, drop cause, release with the latency of a reset
     - 640 stops in the twelve runs, all 21 lengths, 32 phases on every lane; 1,088 stops inside the lock search (counts 24 to 31 of both multiblocks), which fail without the L5 fix; the 1.2 failing seeds pass
     - bench ``link_errors``, ``make lane-stop-lock-stops``, ``make lane-stop-lock-stops-bad``, ``make lane-stop-seeds``
   * - coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 100% of 831 lines and 345 branches, 28 of 30 and 17 of 20
     - sign-off
   * - ECO size against 1.1
     - 1,000 added, 600 removed, 2,500 nets, none moved or resized
     - 429 added, 164 removed, 1,161 nets rerouted, none moved or resized
     - sign-off goals and frozen
   * - ports, pins, outline, abstract, 1.1 placement and clock tree
     - unchanged but for the listed cells
     - unchanged; abstract LEF the same file as 1.1's
     - sign-off frozen, views manifest
   * - hand-off views against the layout
     - 5 ps a port group
     - within 3.4 ps at SS, 2.6 at FF, 2.7 at TT
     - ``make check-views``
   * - cell area, utilization, power on the workload (SS)
     - none
     - 6,722 µm², 56.4%, 114.8 mW (estimate)
     - sign-off

At 1.25 GHz (``shanxi_rlm_g1250_lane_stop``):

.. list-table::
   :header-rows: 1

   * - target at 800 ps
     - limit
     - 1.3 (1.2)
     - source
   * - core clock at SS, 5% OCV, 30 ps uncertainty
     - 800 ps
     - setup +57.7 ps in the power unit (+57.5)
     - sign-off slack
   * - hold at FF, functional / shift
     - 0 ps, 10 ps uncertainty
     - +5.0 / +5.0 ps (+4.9 / +5.5)
     - sign-off slack
   * - worst clock slew at TT
     - 60 ps
     - 50.0 ps at a new stop-watch flop (30.2)
     - sign-off clocks
   * - slew at SS
     - 320 ps
     - met, worst 212 ps
     - sign-off electrical
   * - insertion and skew at SS
     - 350 ps, 80 ps
     - core 310.1 / 61.4 ps (310.0 / 61.4), lanes 145.0 to 159.1 / 5.6 ps at most, hclk 90.3 / 8.3 ps
     - ``make check-clock-targets``
   * - core_clk port registers from the mean of all core_clk flops (SS / FF)
     - 30 ps
     - 21.5 / 16.5 ps (24.8 / 18.1); sign-off 20.4 ps at SS against 40 ps
     - ``make check-clock-targets``
   * - Gray buses: spread, delay, buffers
     - 200 ps, 850 ps, none
     - 66.6 to 115.2 ps (68 to 92), delay at most 453 ps, no buffers
     - ``make check-gray-buses``
   * - ``scan_en`` tree
     - buffers only, kept
     - the same 675 buffers; the 48 new scan enables hang on its leaves
     - ``make check-shift-false-paths`` (396 pins)
   * - static IR drop, VSS / VDD
     - 3%
     - 1.48% / 1.15% (estimate, unchanged)
     - sign-off ir
   * - SLVT share
     - 25%
     - 0% (74.2% RVT, 25.8% LVT)
     - ``make check-vt-share``
   * - release latency, one snapshot
     - 5 cycles, 530,000 cycles
     - 4 cycles, 528,312 cycles (unchanged)
     - bench
   * - lane clock stops
     - as at 941 ps
     - 640 stops in the twelve runs; 1,088 inside the lock search, which fail without the L5 fix; seeds 3, 4, 9, 14 and 16 pass, and fail on 1.2
     - bench ``link_errors``, ``make g1250-lane-stop-lock-stops`` and its ``-bad`` twin, ``make g1250-lane-stop-seeds``, ``make g1250-lane-stop-seeds-bad``
   * - coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 100% of 831 lines and 345 branches, 28 of 30 and 17 of 20
     - sign-off
   * - ECO size against the grade
     - 1,000 added, 600 removed, 2,500 nets, none moved or resized
     - 473 added, 164 removed, 1,233 nets rerouted, none moved or resized
     - sign-off goals and frozen
   * - ports, pins, outline, abstract
     - those of 1.1
     - unchanged; abstract LEF the same file as 1.1's
     - sign-off frozen, views manifest
   * - hand-off views against the layout
     - 5 ps a port group
     - within 2.4 ps at SS, 1.7 at FF, 2.0 at TT
     - ``make check-views``
   * - cell area, utilization, power on the workload (SS)
     - none
     - 6,780 µm², 56.6%, 133.4 mW (estimate)
     - sign-off


Release 1.2, the 1.25 GHz grade
===============================

The grade builds from the patched 1.1 sources with one grade setting (``grade/``, the define ``RLM_GRADE_1250``), which sets the read pacer's ratio (4,608 to 15,625) and the ID in the RTL, the reference model and the testbench alike. Without the define the setting gives the 1.1 values. The grade has its own constraints (``constraints/g1250/``), build folder (``build/g1250/``), sign-off configuration (``signoff/shanxi_rlm_g1250.toml``, whose frozen table holds ports, pins, pin order and outline to the 1.1 layout) and flow settings (``flow/settings_g1250.tcl``). Those settings differ from the release flow in five places, each off or at its release value for 1.0 and 1.1 (``doc/specification.rst``, layout of the 1.25 GHz grade): a stronger grid below the unchanged M9 supply pins, a ``scan_en`` tree of buffers that the flow builds itself and keeps from repair, Gray bus nets kept from buffering, memory clock branches moved to their tap by their placed arrival, and setup repair aimed at 25 ps.

Its first pass (commit 5d9b1e5, ``runs/grade_1250_first_pass.rst``) ended SIGNOFF OPEN on two SE slews, with the shift false-path proof failing and the drop above its aim. The closure steps and the runs that chose them, failed ones included, are in ``runs/grade_1250_closure.rst``. Figures of release 1.2 below are from the run of commit 914ac54:

.. list-table::
   :header-rows: 1

   * - target at 800 ps
     - limit
     - first pass (5d9b1e5)
     - release 1.2
     - source
   * - core clock at SS, 5% OCV, 30 ps uncertainty
     - 800 ps
     - setup +45.5 ps in a lag lane
     - +57.5 ps in the power unit (lag lanes from +59.1 ps)
     - sign-off slack
   * - hold at FF, functional / shift
     - 0 ps, 10 ps uncertainty
     - +4.8 / +3.5 ps
     - +4.9 / +5.5 ps
     - sign-off slack
   * - slew at SS
     - 320 ps
     - 324.1 ps at two SE pins
     - met
     - sign-off electrical
   * - core insertion and skew at SS
     - 350 ps, 80 ps
     - 319.8 ps, 65.8 ps
     - 310.0 ps, 61.4 ps
     - ``make check-clock-targets``
   * - core_clk port registers from the mean of all core_clk flops (SS / FF)
     - 30 ps
     - 4.0 / 6.8 ps
     - 24.8 / 18.1 ps (the sign-off reads 24.1 / 18.0 ps against its 40 ps)
     - ``make check-clock-targets`` at c578891 on the released layouts
   * - shift false paths proved by structure
     - every named pin
     - failed: inverters in the ``scan_en`` tree
     - all 392 pins, through five buffers
     - ``make check-shift-false-paths``
   * - Gray buses: spread, delay, buffers
     - 200 ps, 850 ps, none
     - passed
     - spread 68 to 92 ps, delay at most 425 ps, no buffers
     - ``make check-gray-buses``
   * - static IR drop, VSS / VDD
     - 3%, and the grade's aim of 1.1's 2.56% / 1.90%
     - 2.96% / 2.22%
     - 1.48% / 1.15% (estimate)
     - sign-off ir
   * - SLVT share
     - 25%
     - 0%
     - 0% (74.4% RVT, 25.6% LVT)
     - ``make check-vt-share``
   * - snapshot, release latency
     - 530,000 cycles, 5 cycles
     - 528,312 cycles, 4 cycles
     - 528,312 cycles, 4 cycles
     - bench
   * - cell area, utilization
     - none
     - 6,762 µm², 56.5%
     - 6,741 µm², 56.5%
     - sign-off placement
   * - power on the workload (SS)
     - none
     - 133.6 mW (estimate; 1.1: 114.7 mW)
     - 133.2 mW (estimate)
     - sign-off power


Releases 1.1 and 1.0 at 1.0625 GHz
==================================

Firmware of 1.1 sees two registers that 1.0 lacks, PEAK_MODE (0x02C) and PEAK_STATUS (0x04C), and the ID 0x524C4D02. With PEAK_MODE.LOCAL = 1 only local maxima of the lag magnitude enter the peak list. With LOCAL = 0, its reset value, every register that 1.0 defines reads as in 1.0 apart from ID (``doc/interface.rst``). Ports, pins, outline and abstract are those of 1.0 in every release.

All figures are from the release 1.1 run of commit 97bdffc (``runs/eco_local_peaks.rst``): the ECO sign-off's report for the first rows, the project's checks on the ECO layout for the rest. Where release 1.0 (commit 4a4ec42, ``runs/release_1_0.rst``) differs, its figure follows in parentheses. The release 1.2 run of commit 914ac54 rebuilt both layouts with their released final DEFs and passed the sign-off and every project check on each again, with the same recorded figures.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - source
   * - core clock at SS, 5% OCV, 30 ps uncertainty
     - 941 ps
     - setup +58.7 ps in the peak unit (1.0: +85.7 ps)
     - sign-off slack
   * - hold at SS and FF, both modes
     - 0 ps, 10 ps uncertainty
     - +3.9 ps func FF, +4.4 ps shift FF (1.0: +6.9); removal +2.7 ps shift FF (1.0: +3.7)
     - sign-off slack
   * - lane and fabric clocks
     - 2,712 ps, 2,500 ps
     - met in the same 48 slack items
     - sign-off slack
   * - insertion delay per clock (SS)
     - 350 ps
     - core 309, lanes 135 to 168, hclk 88 ps
     - ``make check-clock-targets``
   * - skew per domain (SS / FF)
     - 80 ps
     - core 51.3 / 28.1 (1.0: 51.4 / 28.2), lanes 6.7 / 6.1 at most, hclk 2.2 / 2.5 ps
     - ``make check-clock-targets``
   * - core_clk port registers from the mean of all core_clk flops (SS / FF)
     - 30 ps
     - 4.9 / 10.3 ps (1.0: 4.3 / 10.0)
     - ``make check-clock-targets`` at c578891 on the released layouts
   * - Gray buses: spread across bits (SS)
     - 200 ps
     - 53 to 94 ps, no buffers, within 0.1 ps of 1.0
     - ``make check-gray-buses``
   * - Gray buses: delay with insertion (SS)
     - 850 ps
     - 283 to 428 ps
     - ``make check-gray-buses``
   * - SLVT share
     - 25%
     - 0% (77.8% RVT, 22.2% LVT)
     - ``make check-vt-share``
   * - static IR drop at SS, memories all active
     - 3% per rail
     - VSS 2.56%, VDD 1.90% (estimate)
     - sign-off ir
   * - release latency, 50 randomized resets
     - 5 cycles, identical
     - 4 cycles every time
     - bench ``latency``
   * - one 4,096-sample snapshot
     - 530,000 cycles
     - 527,789 cycles
     - bench ``workload``
   * - outline
     - die at most 36,014 µm² (locked goal)
     - 267.84 x 134.46 µm = 36,014 µm², fixed in the flow settings
     - sign-off goals
   * - utilization
     - 54% at the start
     - 54.0% at the 1.0 floorplan, 56.3% routed (1.0: 56.1%)
     - floorplan stage, sign-off placement
   * - size
     - about 48,000 instances
     - 39,672 cells after synthesis of the patched RTL (1.0: 38,638), 44,821 placed with taps (1.0: 44,365)
     - sign-off size, placement
   * - coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 100% of 813 lines and 337 branches, 29 of 30 and 17 of 20
     - sign-off
   * - DRC, LVS, routing
     - clean
     - 0 DRC, 0 router violations, LVS 7 of 7
     - sign-off
   * - power on the workload (SS)
     - none
     - 114.7 mW (1.0: 114.5), 97.7 mW of it in the memories (estimate)
     - sign-off power
   * - hand-off views against the layout
     - 5 ps a port group
     - within 3.4 ps at SS and FF and 2.7 ps at TT, abstract equal to the DEF and the GDS, hand-off constraints equal to the block's
     - ``make check-views``
   * - ECO size against 1.0
     - goals of the ECO configuration
     - 980 cells added (at most 1,040), 524 removed (1,040), none moved or resized, 2,245 nets rerouted (2,600)
     - sign-off goals and frozen
   * - ports, pins, pin order, outline, 1.0 placement and clock tree
     - unchanged but for the listed cells
     - unchanged
     - sign-off frozen

The size check of the locked limits plans 96,000 cells, twice the requirements' figure of about 48,000 instances, and allows 1.5 times that. The netlist is well within both. Nothing fails under that figure, so it is not a pending item.


The stopped-clock weakness of earlier releases
==============================================

Releases 1.0 (commit 4a4ec42), 1.1 (97bdffc) and 1.2 (914ac54) stay buildable from the same repository, and ``make layouts-release-1-3`` and ``make signoff-release-1-3`` rebuild their layouts bit for bit. All three have the weakness that 1.3 removes: a lane clock that stops for about a multiple of 32 words, give or take two, or for less than a lane's fill, can let the link pair a lane's words with the others' at a wrong block with ``dpd_valid`` high (``doc/specification.rst``, elastic buffer). The testbench's stopped-clock case fails this way on 1.2 with seeds 3, 4, 9, 14 and 16, which ``make g1250-lane-stop-seeds-bad`` requires.


Targets of the earlier releases
===============================

``make signoff-release-1-3`` rebuilds and signs off releases 1.0, 1.1, 1.2 and both 1.3 ECOs in turn, each with its views and every project check, and ``make layouts-release-1-3`` rebuilds their five final DEFs alone and compares them with ``signoff/released_layouts.sha256``. ``make eco-paths`` and ``make eco-picture`` give the run record's paths through the 1.1 change and its picture, and ``make lane-stop-paths``, ``make lane-stop-picture`` and their ``g1250-lane-stop-`` twins do so for 1.3. ``make lane-stop-frozen`` and ``make g1250-lane-stop-frozen`` write the frozen tables anew. ``make lane-stop-leaf-slew`` and its grade twin report the 1.3 clock leaves' spread and slew with each buffer size. ``make checks-bad`` runs every check on its damaged case on release 1.0, and ``make g1250-checks-bad``, ``make lane-stop-checks-bad`` and ``make g1250-lane-stop-checks-bad`` do so on the other layouts and their views. ``make drop-estimate DROP_POWER=...`` estimates the drop of a routed database with a sign-off power table, as a design aid for the grid. ``make ci-release-1-3`` runs the CI targets of release 1.3.


Time of a full sign-off
=======================

From an empty build folder, ``make signoff`` of the three configurations of release 1.2 took 206 minutes at the Makefile's default of four sign-off jobs (commit 6c02734) and 89 minutes as ``make signoff SIGNOFF_THREADS=12`` (commit 914ac54, ``runs/release_1_2.rst``). With the five configurations of release 1.3 it took 179 minutes as ``make signoff SIGNOFF_THREADS=12`` in the first run (commit c24aca4), the first 25 minutes of it beside a CI dry run, and 195 minutes alone in the release run (commit 9744481, ``runs/release_1_3.rst``), which also ran the lock-search stops. The setting passes its number of jobs to the sign-off of every configuration, the grade's sub-make included. ``make signoff`` of release 1.4, with the 1.0 and 1.1 layouts as the frozen start and both respin configurations, took 94 minutes as ``make signoff SIGNOFF_THREADS=12`` (commit b506c7a, ``runs/release_1_4.rst``), and ``make layouts-release-1-3`` 11 minutes beside the release bar on the same build. ``make signoff`` of release 1.5 took 103 minutes as ``make signoff SIGNOFF_THREADS=12`` (commit 9e6b4f5, with a CI run beside it for its first 23 minutes, ``runs/release_1_5.rst``).


Closed
======

- Specification, interface, integration notes and design review in ``doc/``, with every case of the design reviews, the 1.25 GHz grade's included (``doc/design_review.rst``).
- RTL of every unit at full size with ``LAG_LANES`` = 4 (``runs/first_synthesis.rst``), frozen at commit 1c15bbc. An RTL change from now on needs a reason from a report, a review or a failing test, recorded in ``runs/``.
- The testbench (twelve runs, among them the 1.1 local-maxima cases in ``short``, ``registers`` and ``resets``, a reset sweep over every step of the buffer reset handshake and assertions mid-stream at random phases), the reference model, coverage and mutants.
- The outline, fixed at the frozen netlist's 54% start (``runs/fixed_outline.rst``).
- Scan (16 chains, per domain), planned clock trees with memory branches, routing, ECO, fill and GDS.
- The hand-off views from the signed-off run (``make views``: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, standalone SDC of each mode, and a manifest of their checksums with the commit and the layout they come from), read back against the layout by ``make check-views``.
- Release 1.1 as a functional ECO on the 1.0 database (``eco/``, the ECO stages ``flow/eco_*`` with the settings ``flow/eco_local_peaks_settings.tcl``): the patch of RTL, model and testbench, synthesis of the patched copy with the 1.0 script, the changed cones copied in with 1.0 logic reused where proved equal, new cells placed among the locked 1.0 cells, new flops in the core chains (an even number each) on leaf buffers of their own, incremental routing and repair, fill, GDS, the equivalence proof of the routed netlist against the patched RTL, and the 1.1 views (``make eco-views``). Its sign-off configuration ``signoff/shanxi_rlm_eco.toml`` has the same locked limits, a frozen table generated from the removed cells (``make eco-frozen``) and goals on the change's size (``doc/specification.rst``, release 1.1).
- The 1.25 GHz grade, released in 1.2: the grade setting as a patch on the 1.1 sources, the grade's design file, constraints, settings and sign-off configuration, the testbench at both grades (RBD by the rule that the ID names, the reset sweep and other time spans derived from the clock periods, the pacer checked against the driven clocks, the fast-lane drop checked against the lane's margin), the four-state and random-start runs at the design file's period, the specification, interface and design review of the grade, its first pass (``runs/grade_1250_first_pass.rst``), its closure (``runs/grade_1250_closure.rst``: the ``scan_en`` tree of buffers that the flow builds and keeps from repair, the grid below the unchanged supply pins, the Gray bus nets kept from buffering, the memory branches moved to their tap by their placed arrival, setup repair aimed at 25 ps), its release run with views (``runs/release_1_2.rst``) and ``make drop-estimate``, a design aid for the grid.
- Release 1.3, a lane clock that stops, at both grades (``eco/lane_stop.patch``, ``eco/lane_stop.mk``, ``flow/eco_lane_stop_settings.tcl``, ``signoff/shanxi_rlm_lane_stop.toml``, ``signoff/shanxi_rlm_g1250_lane_stop.toml``): the RTL and testbench change, the specification with the stop threshold, drop timing and tag window derived at both grades, the interface and integration notes, the review of the plan (L1 to L4) and six further faults found while the RTL was written (L5 to L10, ``doc/design_review.rst``), the 1.1 ECO stages made general by settings with the 1.1 layout rebuilt bit for bit, both ECOs with their trials (``runs/lane_stop_eco.rst``), frozen tables generated from their change lists, the equivalence proof of each routed netlist, views, every project check and each damaged case on both layouts, the 1.2 stopped-clock seeds (``make lane-stop-seeds``, ``make g1250-lane-stop-seeds`` and their failure on 1.2), and the release run with the release bar of both 1.3 configurations (``runs/release_1_3.rst``).
- The findings of the release 1.2 review: the sign-off's worst clock slew in ``runs/release_1_2.rst``, the port-register measure of the clock check traced and corrected (commit c578891: it now measures from the mean of all ``core_clk`` flops, as the sign-off does, and its damaged case moves every port register), the configuration behind each random-cycle figure of the RTL comparison, and the time of ``make signoff`` at the default of four sign-off jobs.
- Whole sign-off of all five configurations in both modes, the release bar of each release, and the project's checks on all five layouts: Gray buses, clock insertion and skew, port registers, Vt share and utilization, scan shift through every chain, the structural proof of the shift-mode false paths, a four-state run and runs from random start states, the views check and the worst-path report. Each check has a damaged case that it must fail on (``make checks-bad``), and in the release 1.2 run each failed as it must on the 1.0 layout and on the grade's layout and views (``make g1250-checks-bad``).
- Stops of a lane clock inside a lane's lock search (review row L5), in a testbench run of their own, ``lock_stops``: every lane stops at counts 24 to 31 of both multiblocks of its lock search for 1, 5, 16 and 32k + d words, 1,088 stops at each grade (``make lane-stop-lock-stops``, ``make g1250-lane-stop-lock-stops``), and a copy of the 1.3 sources without the fix must stream wrong words in them (``make lane-stop-lock-stops-bad`` and its grade twin: 63 and 64 of 1,088 stops). ``make signoff`` and CI run all four.
- The 1.3 frozen tables name each new register exactly, and their generator fails when an entry names a cell that the ECO kept, so the frozen check holds the released bits of the four registers that gained bits. The patterns of the first tables had left 68 released flops unheld (17 each in ``drop_cause``, ``drop_status``, ``host_wdata`` and ``bus_wdata``). The 1.1 table was written the same way and holds the same cells as before, since its patterns named no kept cell.
- One clean ``make signoff`` of all five configurations from an empty build folder: commit 9744481, SIGNOFF PASS for each, exit 0 (``runs/release_1_3.rst``).
- Release 1.4, the respin base, at both grades (``respin/``, ``flow/spares.tcl`` with its settings, ``flow/pins_release_1_1.def`` with its generator, ``signoff/shanxi_rlm_respin.toml``, ``signoff/shanxi_rlm_g1250_respin.toml``): the ID change with its tie cell wrapper, models and testbench expectation (``respin/id.patch``), both layouts from synthesis in the slot of 1.1 with 43 spare clusters and the ID tie row, the port buffer that timing-driven placement can leave out (review row S13), the spare and ID tie rules of the floorplan and scan check on the placed and both final databases with their damaged case, the ID twin move with its damaged case, the views check passing the spare flops' tied clocks by name, the spare mapping of the 1.1 and 1.3 changes, the specification, interface, integration notes and review rows S1 to S13, the first pass (``runs/respin_first_pass.rst``) and the release run with the release bar of both configurations and ``make layouts-release-1-3`` on the same commit (``runs/release_1_4.rst``). ``make signoff`` signs off release 1.4 alone, ``make signoff-release-1-3`` keeps the five-configuration sign-off, and CI checks release 1.4.
- Release 1.5, the reset edge mends, at both grades (``respin/reset_edges.patch``, ``tb/rlm_bridge_reset_tb.sv``, ``tb/rlm_buffer_reset_tb.sv``): the bridge's error flag set from a register without reset and its read data loaded with the answer alone, the request fields taken without the reset term, each buffer's write side holding through its registered request, ID revision 5, module testbenches that give every register of a reset's set the value of either edge in every combination of the control registers and miss on the 1.4 sources (``make reset-edges``, ``make reset-edges-bad``, in ``make signoff`` and CI), the crossing entry of the raw resets with its 109 destinations and a reason that holds after the mend, the ``scan_en`` tree that takes hold cells at 800 ps (review row S14), the Gray bus nets kept from buffering at 941 ps, a kept buffer at the pin of each input whose loads lie beyond 30 um, put in after the clock trees, with its rule in the final floorplan check and a damaged case (review row B7), the specification, interface and integration notes and review rows B1 to B7, and one ``make signoff`` of commit 9e6b4f5 from an empty build folder with SIGNOFF PASS for both configurations and every project check passed, and the release bar of both on the same build (``runs/release_1_5.rst``).
- The twelve statements of the interface specification, the specification and the integration notes that were false or left the outcome open at the ports: the lane reset's drop at core edge 3, the sync bit's order, the link delay D at the pins, a stop of ``core_clk`` with the link up, the pilot check, the lock-loss windows, a START with the link down, the bridge's idle bound, the unread ``hwdata`` bits, the interrupt's timing, an edge at a failed release's R and the Gray bus script's corner.

Open and known weaknesses
=========================

- Nothing is pending: there is no ``signoff/pending``.
- Release 1.4's spares take 1,634 cells (3.4% of the placed cells) where the plan estimated about 900 (2%), because each cluster holds 25 gates and five ties and the capture pin channels add eight clusters to the grid's 35. They cost 0.4 points of utilization and about 1% of the standard cells' leakage (``doc/specification.rst``, release 1.4).
- The spare flops carry no dont_touch, because the tree builder stops at such a flop, and are kept from repair only by having no timed path. The floorplan check confirms on each final database that they kept their cell, their ties and their open outputs.
- The spare clusters' clock buffer and hold cell (review row S6) serve a later metal-only fix, whose timing is not planned yet. Release 1.5 was laid out afresh instead, because the project has no flow yet for a change in metal alone (``doc/specification.rst``, release 1.5). The ID twin move reads ID with the lane clocks held, so it does not exercise the lane domains.
- The damaged case of the final floorplan check moves the kept buffer at the ``sysref`` pin into the halo of a capture memory, so the check reports that halo fault beside the planted one.
- The reset edge testbenches model the register block with a bench model, not ``rlm_regs``, sweep one reset's fall at a time at the 941 ps core period, and give data registers four patterns rather than every bit mix. ``withdrawn``, ``irq`` and ``lane_overflow`` never differ at the first edge in their sweeps, and metastable values other than the two edges' are not covered.
- The clock gate enables take the core reset asynchronously, so a gate's latch can close on a changing enable at the first edge (review row B6). The gates stay open for the rest of the reset and every register behind them has a constant reset value.
- A lane reset that drops the link at core edge 3 on the lock bits can show one lock-lost bit of the lane in DROP_CAUSE, since each bit has its own synchronizer stage (review row B4). The testbench changes both at one lane edge and cannot show it.
- Chain 6 of the 1.5 layouts holds 825 flops, so its scan output is inverted where that of 1.4 was plain (``doc/integration.rst``).
- The five-configuration sign-off of releases 1.0 to 1.3 did not run on the 1.4 or the 1.5 release commits. ``make layouts-release-1-3`` rebuilt their five final DEFs bit for bit on commit b506c7a (review row S8) and did not run on the 1.5 commits, and the last full sign-off of them is that of commit 9744481. The 1.5 release run rebuilt the 1.0 and 1.1 final DEFs bit for bit as the frozen start.
- Release 1.3 changes one behaviour without a stop: the multiblock boundary right after a lane gains lock is never released, because the lock decision can rest on pilots received before a stop that the core cannot see (review row L5). Firmware that leaves LINK_EN set across a relock can see one more RELEASE_FAIL, and after a long stop the link came back within 13 SYSREF edges at 941 ps and 12 at 800 ps in the testbench.
- One mutant of the new logic survives at both grades (a stop-count bit stuck at 1 in the stall compare), and no input that the interface allows shows it (``doc/specification.rst``, verification of the change).
- The 1.3 ECOs copy the read pointer cones, so the Gray read pointer buses spread more than in the base layouts (146.0 ps at 1.0625 GHz against 94, within 200). The write pointer buses, which the stop watch reads, stay at 53 to 98 ps. The grade's worst clock slew at TT rose from 30.2 to 50.0 ps at a new flop, within 60. The ECO groups the new flops of a clock by count alone (at most 30, as the base tree's clusters) and gives each group a copy of the nearest base leaf, a BUFx8 here, which drives 22 flops of all four lanes spread over 53.8 by 44.3 µm on 146.5 µm of wire, where the base tree holds a cluster to 30 µm. With the same wires a BUFx12f would give 38.4 ps and a BUFx24 33.1 ps (``make g1250-lane-stop-leaf-slew`` on the flow's extraction, which reads 49.7 ps for the sign-off's 50.0), so no leaf size holds the base figure. The 1.1 ECO's leaves have the same cause (50.9 ps). A diameter bound on the groups would need new 1.3 layouts, and the figure is within its limit.
- The ECO's own change lists count 997 and 1,069 nets rerouted where the sign-off counts 1,161 and 1,233, as in 1.1, and the difference was not traced.
- The twelve bench runs of the 1.3 copies took 49 s (1.0625 GHz) and 59 s (1.25 GHz) of simulation in the release run of 9744481 (49.5 and 60.5 s in the first run), above the design file's 40 s, because each ``link_errors`` run now ends with 320 stops. The command passed them.
- Both modes hold ``scan_en`` by case analysis, so the flow's timer sees no slew on its tree. The grade's flow builds that tree itself and reads its slews with ``scan_en`` freed. Releases 1.0 and 1.1 keep the tree that placement and repair built, which sign-off passed (worst SE slew 314.7 ps in 1.1 against 320) and the structural proof accepted; the flow does not read its slews.
- The grade's Gray bus nets and memory branches are kept by settings that are off for 1.0 and 1.1, whose layouts passed without them.
- In the grade the ``core_clk`` port registers lie 24.1 ps from the mean of all ``core_clk`` flops at SS by the sign-off (limit 40 ps), at ``u_link.u_release.sysref_q``, and 24.8 ps by the project's clock check against the specification's 30 ps, which leaves the grade about 5 ps. The first pass read 3.2 and 4.0 ps. Until commit c578891 the check measured from the port registers' own mean, in which their common early arrival cancels, and read 9.9 ps (``runs/release_1_2.rst``, port registers).
- Releases 1.0, 1.1 and 1.2 keep the weakness that 1.3 removes: a lane clock that stops for about a multiple of 32 words, give or take two, keeps the lane in multiblock lock with a shifted block count, and a release before its second missed pilot streams wrong data with ``dpd_valid`` high (``doc/specification.rst``, elastic buffer). The testbench's stopped-clock case fails this way at 800 ps with seeds 3, 4, 9, 14 and 16, which are not among its runs, and ``make g1250-lane-stop-seeds-bad`` requires them to fail on 1.2.
- The testbench measures lane skew at each block's last word, so a late lane at bit offset 0 stands a word further behind than the specification's four words of skew. The RBD sweep of the latency run then passes from RBD 25 to 28 at 941 ps and 29 to 33 at 800 ps at every seed, and the rules' 26 and 31 lie inside, with less margin below than the specification's figures.
- The memories have typical-only views, so their timing, power and IR figures are estimates.
- Four mutants survive in the draw of both configurations, and no input that the interface allows can show them (``doc/specification.rst``, verification): the bridge's withdrawn flag (only an ``hresetn`` shorter than its minimum or a stopped core clock reaches it), and three faults in the buffer reset handshake's wait for the lane side, whose pointer the lane side reads only for its overflow status while the link is up.
- While ``core_clk`` runs at its stated period, the tag-mismatch drop cause can't be raised alone from the pins. It guards against an upset inside the block, and no run sets it.
- The lane-side overflow status is a diagnostic. The testbench sets it by core clock stops of 5 to 7 words, and a core clock stop of over about 16 words can go unseen by the core side (``doc/specification.rst``).
- The asynchronous assertion of the core and lane resets into registers with synchronous resets is listed in the crossing configuration on its written reason, which the sign-off command does not verify. The outputs around an assertion and the rules for the top are in ``doc/interface.rst``, and the testbench holds the outputs to them.
- The two shift-mode false paths inside the test clock are proved by structure (``make check-shift-false-paths``): each of the 392 D pins they name belongs to a scan flop whose Liberty function is the scan mux and whose scan enable comes from ``scan_en`` through buffers only, held at 1 in shift. The proof takes the cells' Liberty functions as given, and the chains themselves rest on the scan shift simulation.
- With a sustained frequency offset between the lane and core clocks the buffers' margin runs out and the link drops and releases again (``doc/specification.rst``, read pacer).
- The general ``core_clk`` tree met the 30 ps port-register target (4.9 ps in 1.1, 24.8 ps in the grade), so the port registers have no branch of their own.
- The new leaf buffers of the 1.1 ECO load the parent nets of existing leaves, so 2,403 pin and corner arrivals of unchanged flops moved by more than 0.5 ps, by 4.81 ps at most, where the plan kept them in place. Hold repair was allowed on those endpoints and hold stays positive. The shift-mode removal margin of ``core_rst_n`` fell from +3.7 to +2.7 ps (taken to be such a move, not traced). The new leaves give the worst clock slew at TT, 50.9 ps against 31.0 ps in 1.0 and the 60 ps limit.
- The 1.1 insert path in the peak unit lost about 100 ps of setup to the ECO's placement of its copied cones (+58.2 ps, the block's worst).
- The sign-off's frozen check counts 2,245 nets rerouted, the ECO's own change list 1,721, and the difference was not traced.
- The bench's twelve runs took 41.8 s of simulation under the 1.1 sign-off's parallel load, above the 40 s in the design file, and about 30 s alone. The command passed them.
- An extra mutant draw on the 1.1 sources (``--seed 2``) left ``valid_raw`` stuck at 1 alive. It cannot be shown from the pins, for the reason in ``doc/specification.rst`` (verification).
- The flow's own timing sessions take each port budget's reference register before parasitics are read, 3.6 to 4.0 ps from the one that the sign-off and the hand-off constraints take. The router's two-corner session also read shift hold on scan inputs about 14 ps lower than the sign-off, so the ECO pads those inputs to 20 ps (cause inferred, not traced).
- The timing views' clock-to-output arcs are scaled by the derates after writing, because the router's model writer leaves them nominal, and the top must give the block's cell no derate of its own. The views check compares the TT view and the abstract against the GDS since 1.1, and the GDS comparison covers the outline and the pins only.
- The random-start check's damaged case fails from the all-ones start only.
- DRC ran on 76 of the die's 378 windows on each layout, as the command does at this size, and we did not map the windows onto the ECO's region. Of the sign-off's RTL comparison's compare points, 333 of 30,253 (1.0), 781 of 30,613 (1.1) and 777 of 30,613 (the 1.25 GHz grade, whose netlist is its own) rest on random cycles. A ``make signoff`` log gives the three notes in that order, so 777 is the grade's. The 1.1 figure was 781 in each of the five sign-offs of its layout that we kept, and the project's equivalence proof of the routed 1.1 netlist leaves no point open.
