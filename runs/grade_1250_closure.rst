1.25 GHz grade: closure steps
=============================

This record holds the runs that decided the closure of the 1.25 GHz grade after its first pass (``runs/grade_1250_first_pass.rst``): the trace of the ``scan_en`` slews, the trial layouts, the drop estimates that chose the grid, the grade's first sign-off with the new tree and grid, which failed on a Gray bus, and the two steps that followed it. Each trial ran the grade's flow from a copy of its synthesis netlist to GDS in a build folder of its own, with the release flow's thread counts, in about two minutes; trial figures are the flow's own readings at SS and FF on its own extraction, not the sign-off's. The release run of the grade is recorded in ``runs/release_1_2.rst``.

Why the ``scan_en`` slews went unseen
-------------------------------------

Both modes hold ``scan_en`` by case analysis. The timer then propagates no transition from the port down its net, so each buffer and inverter in the tree is timed with an ideal input, and no repair sees a slow branch. We read the first pass's routed database in the flow's own timer:

.. list-table::
   :header-rows: 1

   * - pin, first pass's final database, SS
     - slew with the constraints as written
     - slew with ``scan_en`` freed
   * - ``rebuffer2/Y`` (INVx11, below the port buffer)
     - 0.0 ps
     - 41.5 ps
   * - ``rebuffer8/Y`` (INVxp33)
     - 0.0 ps
     - 53.0 ps
   * - ``u_compute.window_address[0]$_DFFE_PP_/SE``
     - 127.5 ps
     - 326.4 ps (sign-off: 324.1 ps)

The tree was not built by a later repair. Timing-driven global placement left its buffering in the netlist (the ``rebuffer`` cells), inverters among it, and every stage's DEF from global placement to the final layout shows the same cells (``rebuffer6`` BUFx3, ``rebuffer7`` INVx6, ``rebuffer8`` INVxp33). The ECO stage's design repair did not pass the two SE pins over: it never saw them. The two slew violations that it counted were on the outputs of two hold buffers (``hold11165`` and ``hold11170``), which it resized from RVT to LVT, and the SE pins read 127.5 ps in that session.

So the flow now builds the tree itself (``flow/enable_tree.tcl``, switched on by ``scan_enable_tree`` in ``flow/settings_g1250.tcl``; off for 1.0 and 1.1). Right after the port buffers and the incremental placement, it takes out every buffer and inverter below the ``scan_en`` port buffer (it stops if a load would see the enable inverted), splits the loads across the longer side of their bounding box into as few groups of at most 16 as that allows, puts a buffer in the middle of each group, and does the same with those buffers in groups of at most 8, until the port buffer drives 8 or fewer. Its buffers and nets are marked dont_touch, so no later timing, design or ECO repair can change them. The tree's slews are read with ``scan_en`` freed, against 160 ps at placement and against the 320 ps limit on the extracted layout in the ECO stage, and the flow stops if either is missed.

Trial layouts
-------------

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - tree slew, placement / extracted (ps)
     - global route after repair, setup SS / hold FF (ps)
     - routed setup SS (ps)
     - core skew and insertion, SS (ps)
     - cell area (µm²)
   * - 1: groups halved, BUFx8 branches, setup aim 10 ps
     - 1,170 buffers in 4 levels (1,024 leaves with 9.2 loads on average)
     - 47.9 / 145.9
     - +35.5 / +2.1
     - +38.5
     - 68.3 and 317.9
     - not kept
   * - 2: groups in proportion, BUFx12f branches, setup aim 10 ps (commit 7369d84)
     - 674 buffers in 4 levels (588 leaves of 15 or 16)
     - 70.4 / 153.4
     - +33.0 / +2.6
     - +36.4
     - 55.7 and 310.4
     - 6,749
   * - 3: as 2, setup aim 25 ps (commit 4f462f6)
     - as 2
     - 70.4 / 156.9
     - +48.6 / +2.6
     - +55.1
     - 55.5 and 311.1
     - 6,763

The first pass read +40.3 ps after routing in the flow and 6,762 µm². Trial 1 halved every group, so most leaves got 8 to 10 loads and the tree had 1,170 buffers, against 699 in the placement's own tree; trial 2 cuts the groups in proportion to how many each side must hold and uses BUFx12f for the long branch nets. Its worst slew is at a leaf's SE pin, half the limit. Both trials routed with no overflow and 0 router violations, and both met the release flow's limits at global route (15 ps setup, 5 ps hold), so the grade no longer needs the first pass's leave to route at any slack. But trial 2 read +36.4 ps after routing, under the first pass's +40.3: the grade's worst paths, the correlator's lag lanes, are only a few tens of ps over 800 ps before repair, and their final slack moved with the placement. Trial 3 aims setup repair at 25 ps instead of 10 (``setup_margin`` in the grade's settings) and routed at +55.1 ps for 14 µm² more than trial 2, with the same skew and insertion. The grade's build of commit 4f462f6 gave the same final DEF as trial 3 (sha256 922442f0e155…).

Grid
----

The first pass's drop map peaks at the regfiles: on VSS 18.7 mV at ``g_file[3]`` and 17.8 mV at ``g_file[0]`` (sign-off), with the standard cells of the correlator east of x = 200 µm at 10 to 15 mV, against 3 to 6 mV in the middle of the block. ``make drop-estimate`` (``flow/drop_estimate.tcl``) runs the router's drop analysis on a routed database with the instance powers of a sign-off power table, on the database's grid or on one rebuilt from the settings given. On the first pass's database and power table it reads 3.17% on VSS and 2.25% on VDD, where the sign-off read 2.96% and 2.22%, so it ranks grids but does not replace the sign-off. Each row below is the first pass's final database with its grid rebuilt from the settings named:

.. list-table::
   :header-rows: 1

   * - grid
     - sign-off's power table (regfiles 6.16 mW, capture memories 3.18 mW): VSS / VDD
     - memories at the specification's 4.71 and 2.36 mW: VSS / VDD
     - worst point, sign-off's power table
   * - 1.1's grid (M8 every 21.6 µm, regfile M5 pairs every 2.7 µm)
     - 3.17% / 2.25%
     - 1.42% / 1.41%
     - ``g_file[3]`` 20.0 mV (VSS), ``g_file[0]`` 14.2 mV (VDD)
   * - M8 every 10.8 µm
     - 2.23% / 1.93%
     - not run
     -
   * - M8 every 7.2 µm
     - 1.87% / 1.88%
     - 0.97% / 1.13%
     - ``g_file[5]`` 11.8 mV, ``g_file[0]`` 11.8 mV
   * - M8 every 5.4 µm
     - 1.78% / 1.75%
     - not run
     -
   * - regfile M5 pairs every 1.35 µm
     - 2.55% / 1.71%
     - 1.39% / 1.41%
     - ``g_file[3]`` 16.0 mV, a cell at 10.8 mV
   * - both: M8 every 7.2 µm and regfile M5 pairs every 1.35 µm (the grade's grid)
     - 1.33% / 1.26%
     - 0.97% / 1.12%
     - ``g_file[3]`` 8.4 mV, ``g_file[0]`` 7.9 mV

M8 carries no signal in this block, so closer M8 straps cost no routing. They shorten the M8 run from an M9 strap to the M7 straps and add M7 to M8 vias, which gains most across the east region. At 7.2 µm two straps of 1.6 µm leave 2.0 µm between them, over the 1.0 µm that M8 needs between wide straps; at 5.4 µm the gain is small. The regfile's own strap pairs double the M4 to M5 vias onto its supply bars and halve the M5 run to the next M6 strap, which gains most at the regfiles themselves. The two together put the worst point at the regfiles at 8.4 mV, and the M9 straps, which are the supply pins, stay as they are. Trial drop figures on narrower M6 or closer M6 and M7 straps also gained (down to 1.09% / 1.12% with M6 every 2.7 µm), but they take signal tracks on M6 and M7, which the two steps above do not need.

With the specification's memory figures the first pass's grid already met 1.1's drop in this estimate. The sign-off's power table gives the regfiles 6.16 mW from their typical view, 2.6 times the specification's 2.36 mW, and that is where the first pass's drop came from; the grade's grid meets 1.1's drop under both.

The grade's first sign-off with these steps
-------------------------------------------

``make g1250-signoff`` of commit 1708bfe (twelve sign-off jobs) built the grade's layout, which equals trial 3, wrote its views, ran the sign-off and every project check. The sign-off's only failure was that nothing failed any more under the two pending slew rows, which were then removed (commit 0e0b14f)::

    FAIL  electrical   13 of 15 items passed, 137 s
            fail pending/slew/func/SS: nothing fails under the pending row shanxi_rlm_g1250:electrical:slew/func/SS: remove the row
            fail pending/slew/shift/SS: nothing fails under the pending row shanxi_rlm_g1250:electrical:slew/shift/SS: remove the row
    PASS  slack        48 of 48 items passed, 146 s
    PASS  drc          3 of 3 items passed, 1148 s
    PASS  ir           2 of 2 items passed, 1252 s
    SIGNOFF FAIL shanxi_rlm_g1250 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS read +59.0 ps (first pass +45.5), hold at FF +5.1 ps in the functional mode and +5.3 ps in shift (+4.8 and +3.5), and the drop 1.48% on VSS at ``g_file[3]`` and 1.22% on VDD (2.96% and 2.22%). The shift false-path proof passed on all 392 pins and the scan shift passed through all 16 chains. One project check failed::

    FAIL Gray buses (propagated clocks, extract parasitics, SS with derates): u_link.g_lane[0].u_buffer.wr_gray: 1 buffer

Design repair at global placement had put an ``HB1xp67`` (``rebuffer7163``) between the inverter and the first stage of bit 2 of lane 0's write pointer, the first buffer on a Gray bus in any of the project's layouts. Its spread was 123.1 ps, within 200, but the specification allows no buffer there. The clock check passed at 58.8 ps of skew, but the insertion had grown to 334.6 ps at SS, 15 ps from the limit.

Gray buses and memory branches
------------------------------

Trial 4 kept the net into each Gray synchronizer's first stage from buffering (``keep_gray_buses``), set once the chains have taken the first stages' SI pins off those nets; set before the first placement it stops the chain stitching, which must move those pins. The register's own output net also feeds its scan chain and stays free for hold repair, and the inverter may still be resized. All eight buses then passed with no buffer, spreads of 68 to 92 ps. But the placement moved again and the clock check failed: core skew 87.1 ps and insertion 344.2 ps at SS. The flow's reading showed the cause. All six regfile branches hung on one level-4 net of the correlator gate's tree, chosen by that net's own arrival, and the wire from that net to the regfile columns in the east made the regfile clock pins 128 to 155 ps later than their aim, 45 to 50 ps after the latest register. The same cause made the growth of the first pass: there the regfile pins were the latest sinks, 8.7 ps later than in 1.1, and the earliest registers 4.6 ps earlier, which took the skew from 51.3 to 65.8 ps.

Trial 5 adds up to three rounds after the memory branches are placed (``memory_branch_rounds``): each branch's arrival at its memory pins is read on the placed tree, and a branch more than 10 ps from its aim moves to the tap whose arrival makes up the difference. Round 0 moved all six regfile branches to the gate's root net and round 1 moved none:

.. list-table::
   :header-rows: 1

   * - trial
     - Gray buses
     - core skew and insertion at SS, project check (ps)
     - routed setup SS / hold FF after the ECO stage (ps)
     - cell area (µm²)
   * - 4: Gray nets kept (commit cb1ce16)
     - pass, 0 buffers
     - 87.1 (fail) and 344.2
     - +45.1 / +5.1
     - not kept
   * - 5: and memory branch rounds (commit 0895913)
     - pass, 0 buffers
     - 61.4 and 310.0
     - +52.1 / +5.1
     - 6,741

The grade's second sign-off
---------------------------

``make g1250-signoff`` of commit 0e0b14f (twelve sign-off jobs, without ``--record``) built the grade's layout, which equals trial 5 (final DEF sha256 243abccfb984…), wrote its views, ran the sign-off and every project check, and exited 0::

    PASS  electrical   13 of 13 items passed, 155 s
    PASS  slack        48 of 48 items passed, 160 s
    PASS  frozen       4 of 4 items passed, 162 s
    PASS  clocks       25 of 25 items passed, 556 s
    PASS  drc          3 of 3 items passed, 1220 s
    PASS  ir           2 of 2 items passed, 1924 s
    SIGNOFF PASS shanxi_rlm_g1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup at SS read +57.5 ps, hold at FF +4.9 ps in the functional mode and +5.5 ps in shift, the drop 1.48% on VSS and 1.15% on VDD, and every project check passed: the Gray buses with no buffer (spreads 68 to 92 ps), the core clock at 61.4 ps of skew and 310.0 ps of insertion at SS, the shift false-path proof on all 392 pins through five buffers, the scan shift through 16 chains, the four-state and random-start runs, the worst-path report and the views check. Beside this run, a build of releases 1.0 and 1.1 in a folder of its own with the scripts of this commit gave their released final DEFs (sha256 6b2ac8198a1a… and be0b5959254a…). The release run (``runs/release_1_2.rst``) is of commit 914ac54, which adds this record and the specification's text to 0e0b14f.

One figure moved that no check failed: the sign-off reads the ``core_clk`` port registers within 24.1 ps of their mean at SS (limit 40 ps, 5% of the period), at ``u_link.u_release.sysref_q``, where the first pass read 3.2 ps; the project's clock check, with its own extraction and late arrivals, read 9.9 ps against the specification's 30 ps, because it measured from the port registers' own mean, in which their common early arrival cancels. The check of commit c578891 measures from the mean of all ``core_clk`` flops with midway arrivals, as the port budgets count, and reads 24.8 ps (``runs/release_1_2.rst``, port registers).
