Release 1.3 ECOs: trials
========================

Release 1.3 puts one change, a lane clock that stops never pairing words from different blocks, on two released layouts: the 1.1 layout at 1.0625 GHz (``shanxi_rlm_lane_stop``) and the grade's layout at 1.25 GHz (``shanxi_rlm_g1250_lane_stop``). Both are made by the ECO stages of release 1.1, which now take the change, its base layout and its build folder as settings (``eco/eco.mk``, ``eco/lane_stop.mk``, ``flow/eco_*``). These are the runs that decided the ECO flow of 1.3. The release run that signed both off is in ``runs/release_1_3.rst``.

ECO stages made general
-----------------------

The 1.1 scripts were renamed to change-neutral names, and what belonged to the peak change moved into ``flow/eco_local_peaks_settings.tcl``: the flops whose leaves new flops may share, the registers that the frozen table excepts and its reason. New flops now take leaves below their own clock source and join chains of their own clock, and repairs never free a net that the base layout keeps from buffering, such as the grade's Gray bus nets and its ``scan_en`` tree. The grade's database refuses to rewire a pin of a kept net, so the edit lifts the flag for the one change and sets it again.

The 1.1 ECO was run through the new rules in a build folder of its own, on copies of the 1.0 layout and netlist, after each commit that touched the stages (214e4a4, 11a34e1, 8a8402e and daf0234). Every run gave the released final DEF, sha256 be0b5959254a…, with 980 cells added, 524 removed and 1,721 nets rerouted as in 1.1.

First trials
------------

The synthesis of the patched sources gave 48 new registers, eight more than the plan counted: DROP_CAUSE is cleared by writing ones, so write data bits 20 to 17 now reach the register block, and the bridge keeps them in both of its domains. One hundred released registers have a new function, and the edit removed 164 released gates. The first run at 1.0625 GHz stopped because the four new ``hclk`` flops had no leaf rule, and the first at 1.25 GHz because the router's database refused to remove a gate on a kept net. Both were mended in the settings and in the removal step.

The second runs reached GDS in about four minutes each. At 1.0625 GHz the flow read +36.6 ps of setup at SS in the peak unit's insert path, which is untouched logic and reads +36.5 ps on the released 1.1 layout in the same report (+58.7 ps in sign-off). A sign-off of the timing, electrical, clock, frozen and goal checks then found two faults that the flow's own sessions did not show.

==============================  ===============  ================  ================
1.0625 GHz                      released 1.1     trial 2           trial 3
==============================  ===============  ================  ================
setup, SS functional            +58.7 ps         +58.7 ps          +58.7 ps
hold, FF functional             +3.9 ps          +2.7 ps           +4.0 ps
hold, FF shift                  +4.4 ps          +2.7 ps           +4.0 ps
cells added / removed           980 / 524        428 / 164         429 / 164
==============================  ===============  ================  ================

* **Scan input hold of a new flop.** Sign-off read +2.7 ps of hold at FF at the SI pin of a new bridge flop (``u_bridge.bus_wdata[18]``), fed from the QN of a released flop next to it, where the ECO's two-corner session read more than +5 ps. The timing stage now pads each new flop's scan input below ``eco_scan_hold_margin`` (10 ps for the lane stop ECOs, unset for 1.1) with one delay cell. One of the 48 scan inputs took a cell at 1.0625 GHz, none at the grade, and sign-off then read +4.0 ps in both modes.
* **A slew behind case analysis.** At 1.25 GHz sign-off read 559.6 ps of slew at SS (limit 320) on a new gate's input and its driver, an ``INVxp33`` at the west edge that inverts ``test_mode``. The netlist edit had reused that released net for a gate placed 91 um away. Both modes hold ``test_mode`` and ``scan_en`` by case analysis, so the timer carried no slew through their cones and design repair saw nothing, the same blind spot that the grade's ``scan_en`` tree met in release 1.2. Design repair and the miss count of the repair round now run with the ports of ``eco_case_free_ports`` (``test_mode`` and ``scan_en`` for the lane stop ECOs) free of case analysis. The fourth run put a buffer on that net, and the electrical check passed with 13 of 13 items.

::

    electrical  slew/func/SS  559.6 ps (at most 320), eco_lane_stop_8/A1; 3 pins over      (trial 2, 1.25 GHz)
    electrical  13 of 13 items passed                                                   (trial 4, 1.25 GHz)

Fourth run
----------

=======================================  =================  =================  ==============  =================
Figure                                   1.1 released       1.3, 1.0625 GHz    grade released  1.3, 1.25 GHz
=======================================  =================  =================  ==============  =================
setup, SS functional (sign-off)          +58.7 ps           +58.7 ps           +57.5 ps        +57.7 ps
hold, FF functional / shift (sign-off)   +3.9 / +4.4 ps     +4.0 / +3.9 ps     +4.9 / +5.5 ps  +5.0 / +5.0 ps
cells added / removed / moved / resized  980 / 524 / 0 / 0  429 / 164 / 0 / 0  new layout      473 / 164 / 0 / 0
nets rerouted (own list / sign-off)      1,721 / 2,245      997 / 1,161        new layout      1,069 / 1,233
Gray bus spread at SS, worst             93.6 ps            146.0 ps           91.8 ps         115.2 ps
=======================================  =================  =================  ==============  =================

Both layouts passed the frozen check, the ECO goals, slack, electrical, clocks, parasitics and corners in partial sign-off runs, the equivalence proof of the routed netlist against its patched RTL, and every project check on the layout: Gray buses, clock targets, Vt share, scan shift through all 16 chains, the shift false-path proof (396 pins), the worst-path report and the views check. The four-state and random-start runs failed on both, because the patch still carried the 1.1 testbench, which picks the RBD rule by the exact ID and found none for 0x524C4D03 (review row L4). They passed once the testbench part of the patch was in.

Each ECO added two leaf buffers on ``core_clk`` and one on ``hclk``, and no released leaf gained a load. Every chain grew by an even number. The grade's ``scan_en`` tree kept its 675 buffers and 598 drivers, and its leaves took the 48 new scan enables. The incremental global route read 180 congested gcells with an excess of 3 at most at 1.0625 GHz, the same as the 1.1 ECO's report, and 164 with an excess of 1 at the grade. Neither had a routing or antenna violation left.

The Gray bus spread grew most on lane 3's read pointer, because the read pointer's cones are copied, and the new gates on its bit nets stand where the removed gates had room, not where the old ones stood. It stays within the 200 ps limit, and within the 719 ps and 625 ps at which the stop watch still sees every one-word stop (specification, stop threshold). We did not improve it.

Not run in these trials: a whole sign-off of either configuration and the damaged cases of the project checks on the new layouts.
