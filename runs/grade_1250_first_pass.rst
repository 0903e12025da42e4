1.25 GHz grade: first full pass
===============================

The 1.25 GHz grade is a new layout of the 1.1 function with ``core_clk`` at 800 ps, for the slot of release 1.1. This first pass ran the release flow unchanged at the grade's clock, to see which classes of target the faster clock breaks before any closure step. We cloned commit 5d9b1e5 into a fresh folder with an empty build folder and ran ``make signoff`` with ``--record`` (four router threads, twelve sign-off jobs). After releases 1.0 and 1.1 it copied the patched 1.1 sources to ``build/g1250/src`` with the grade's define, synthesized them at 800 ps, laid them out with the 1.0 floorplan scripts, the grade's settings and the signal pins of the 1.1 layout, wrote the grade's views, ran ``signoff/shanxi_rlm_g1250.toml`` in both modes and ran every project check on the grade's layout. The only setting of the grade's own is the leave to go on to detailed routing at any slack, which the first pass did not need.

.. image:: grade_1250_first_pass.png
   :width: 600

The picture shows the routed grade from its final DEF. Macros, units and pins stand where they stand in 1.1.

In the same run, releases 1.0 and 1.1 rebuilt bit for bit with the grade setting in place (final DEF sha256 6b2ac8198a1a… and be0b5959254a…, as their release records) and both passed as before::

    SIGNOFF PASS shanxi_rlm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS shanxi_rlm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The grade ended open on the two slew items of its pending list, and every other check passed, the frozen table against the 1.1 layout included::

    OPEN  electrical   11 of 13 items passed, 120 s
            fail slew/func/SS: 2 pins over; worst u_compute.window_address[0]$_DFFE_PP_/SE 0.3241 ns (at most 0.32), ...
            fail slew/shift/SS: 2 pins over; worst u_compute.window_address[0]$_DFFE_PP_/SE 0.3241 ns (at most 0.32), ...
    PASS  slack        48 of 48 items passed, 132 s
    PASS  frozen       4 of 4 items passed, 145 s
    PASS  ir           2 of 2 items passed, 1067 s
    SIGNOFF OPEN shanxi_rlm_g1250 (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

The final DEF of the grade (sha256 a65556b5b315…) equals that of an earlier build with the same RTL, constraints and settings.

Flow at 800 ps
--------------

Synthesis of the patched RTL for 800 ps gave 40,094 cells (39,672 at 941 ps for 1.1), with 9,486 registers in both, and estimated the clock missed by 11 ps at the DPD port path. The flow then repaired every stage to positive setup at SS on its own estimates:

.. list-table::
   :header-rows: 1

   * - stage (functional mode)
     - setup at SS (ps)
     - hold at FF (ps)
   * - detailed placement, ideal clocks
     - -23.4 (one endpoint)
     - n/a
   * - clock trees
     - +33.8
     - +6.3
   * - global route, before and after repair
     - -18.5, +29.2
     - -13.6, +5.7
   * - routed, extracted
     - +40.3
     - +4.2, +5.2 after the ECO round
   * - sign-off
     - +45.5
     - +4.8

Routing ended with 0 violations and no overflow. The ECO stage found the two slew misses at the SE pins and hold at FF under its 5 ps margin, and ran one round in the functional mode, which lifted hold from +4.2 to +5.2 ps but left both slews (why the round's design repair passed them over was not traced). In the shift mode it padded five scan inputs, as at 941 ps.

Results by class
----------------

Setup, hold and ports are read from the sign-off's slack items, the clock targets and the Vt share from the project checks, and the drop from the sign-off's IR check. The 1.1 figures are those of its release run.

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - grade at 800 ps
     - release 1.1 at 941 ps
   * - setup at SS, functional
     - 0
     - +45.5 ps, lag lane 0 partial product into its product register (correlator)
     - +58.7 ps (peak unit)
   * - hold at FF, functional / shift
     - 0 / 0
     - +4.8 ps (``lane_data1[25]`` port register) / +3.5 ps (``sysref`` port register)
     - +3.9 / +4.4 ps
   * - removal at FF, shift
     - 0
     - +9.7 ps (``core_rst_n`` at its reset synchronizer)
     - +2.7 ps
   * - ports: DPD output setup at SS, port registers from their mean (SS / FF)
     - 0
     - +112.5 ps, 4.1 / 3.7 ps (limit 30)
     - +213.7 ps, 7.6 / 6.6 ps
   * - clock targets: core insertion and skew at SS, worst clock slew at TT
     - 0
     - 319.8 ps and 65.8 ps (limits 350 and 80), 24.5 ps
     - 308.8 ps and 51.3 ps, 50.9 ps
   * - slew at SS, both modes
     - 2 pins
     - 324.1 ps at the SE pins of ``u_compute.window_address[0]`` and ``[1]`` (limit 320)
     - 314.7 ps at an SE pin in the peak unit
   * - shift false-path proof (project check)
     - 392 pins
     - fails: the SE pins are reached from ``scan_en`` through inverters
     - passes
   * - static IR drop, VSS / VDD
     - 0 against 3%, both rails against 1.1
     - 2.96% (18.7 mV) / 2.22% (14.0 mV)
     - 2.56% / 1.90%
   * - SLVT share
     - 0
     - 0% (74.6% RVT, 25.4% LVT)
     - 0% (77.8% RVT, 22.2% LVT)

No setup, hold or port endpoint fails in any unit, so no unit needs a table of its own. The correlator's lag lanes and the power unit's partial sums hold the ten worst setup endpoints at SS, from +45.0 to +52.8 ps on this report's reading of the sign-off's extraction (``grade_1250_first_pass_paths.txt``)::

    rank   slack_ps  startpoint -> endpoint
    1       45.0  u_compute.u_correlator.g_lane[0].u_lane.partial_high[2][0]/QN -> u_compute.u_correlator.g_lane[0].u_lane.product[2][22]/D
    2       47.2  u_compute.u_correlator.g_lane[0].u_lane.partial_low[1][6]/QN -> u_compute.u_correlator.g_lane[0].u_lane.product[1][23]/D
    3       48.3  u_compute.u_power.component[65]/QN -> u_compute.u_power.partial_high[5][16]/D
    4       49.5  u_compute.u_power.component[28]/QN -> u_compute.u_power.partial_high[2][15]/D
    5       49.9  u_compute.u_power.partial_low[1][6]/QN -> u_compute.u_power.square[1][22]/D
    6       51.1  u_compute.u_power.component[54]/QN -> u_compute.u_power.partial_low[4][16]/D
    7       52.2  u_compute.u_power.partial_high[2][0]/QN -> u_compute.u_power.square[2][22]/D
    8       52.7  u_compute.u_power.power_rev[0]/QN -> u_compute.u_power.power_rev[47]/D
    9       52.8  u_compute.u_power.component[12]/QN -> u_compute.u_power.partial_low[1][16]/D
    10      52.8  u_compute.u_correlator.g_lane[0].u_lane.partial_high[2][0]/QN -> u_compute.u_correlator.g_lane[0].u_lane.product[2][23]/D

The memory outputs keep +150.5 ps and the Gray crossings +475.7 ps. The insert compare of the peak unit, +58.2 ps at 941 ps in 1.1, is not among the ten.

Both slew misses and the failed proof have one cause. The sign-off's netlist shows that timing repair rebuilt the ``scan_en`` net behind its port buffer with inverters, among them an ``INVxp33`` that drives a chain of ``BUFx3`` buffers to 392 SE pins, two of which it leaves 4.1 ps over the slew limit. The scan shift simulation passed through every chain, so the inverters come in pairs and the shift mode works, but the false-path proof accepts buffers only and stops at the first inverter.

The drop follows the current. The grade's workload draws 133.6 mW at SS against 114.7 mW in 1.1, and the grid is that of 1.1, so both rails are about 16% above their 1.1 drop, within the 3% limit but above the 2.56% and 1.90% that the specification sets for the grade, section "Drop at 1.25 GHz".

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - grade at 800 ps
     - release 1.1
   * - cells after synthesis, placed cells with taps
     - 40,094, 46,471
     - 39,672, 44,821
   * - cell area, utilization
     - 6,762 µm², 56.5%
     - 6,686 µm², 56.3%
   * - wire length
     - 372,766 µm
     - 371,012 µm
   * - power on the workload at SS, memories (estimate)
     - 133.6 mW, 113.9 mW
     - 114.7 mW, 97.7 mW
   * - snapshot, release latency
     - 528,312 cycles, 4 cycles
     - 527,789 cycles, 4 cycles
   * - coverage, mutants all / control
     - 100% of 813 lines and 337 branches, 29 of 30 / 17 of 20
     - 100%, 29 of 30 / 17 of 20
   * - bench simulation time
     - 29.3 s
     - 41.8 s

The four surviving mutants are the four of releases 1.0 and 1.1 (specification, section "Mutants"). The grade's RTL differs from 1.1 only in the pacer's constants and the ID.

Closure plan
------------

No class needs SLVT cells or an RTL stage, because every setup endpoint meets 800 ps by at least 45 ps at SS, and no report calls for an RTL change. The next steps are these, each judged at placement or global route:

.. list-table::
   :header-rows: 1

   * - class
     - step
     - figure to gain
   * - slew at SE pins, shift false-path proof
     - flow and repair: keep the ``scan_en`` tree to buffers after its first repair, as in 1.1, so that later timing repair cannot rebuild it with inverters
     - 4.1 ps of slew on two pins, and the proof on all 392 pins
   * - static IR drop
     - the grid: wider or closer M8 and M9 straps, and the straps below them where the drop is worst (the regfile columns in the east)
     - VSS from 2.96% to at most 2.56% (0.40 points, 2.5 mV), VDD from 2.22% to at most 1.90% (0.32 points, 2.0 mV)
   * - clock targets
     - none needed; the core skew at SS rose from 51.3 to 65.8 ps and is watched after the grid change
     - none
   * - setup, hold, ports, SLVT share
     - none needed
     - none

What was not checked
--------------------

- The memories have typical views only, so every path through a memory, the power and the drop are estimates, at this grade as at 941 ps.
- DRC ran on the command's sample of windows, as for 1.0 and 1.1.
- No release bar was run on the grade, which is open, and no equivalence proof of our own was run on its netlists. The sign-off's equivalence check passed.
- The grade's views were written and read back (``make check-views`` passed), but they are not for integration until the grade closes.
