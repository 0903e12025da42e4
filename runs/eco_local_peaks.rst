Release 1.1: local peaks as an ECO on release 1.0
=================================================

Release 1.1 adds the peak list of local maxima (PEAK_MODE, PEAK_STATUS, ID 0x524C4D02) to the release 1.0 layout as a functional ECO. Firmware asked for it, because one strong reflection fills the 1.0 list with its neighbouring lags and hides a second one further down the line (specification, section "Power and peak"). We cloned commit 97bdffc into a fresh folder with an empty build folder and ran ``make signoff`` with ``--record`` (four router threads, twelve sign-off jobs). It rebuilt release 1.0 from the unchanged sources, signed it off and ran every project check on it, then applied ``eco/local_peaks.patch`` to a copy of the sources, built the ECO on the 1.0 final database, proved the routed ECO netlist equal to the patched RTL, wrote the 1.1 views, signed the ECO off with its own configuration and ran every project check on the ECO layout. Then ``signoff run signoff/shanxi_rlm_eco.toml --release`` ran on the same build.

.. image:: eco_local_peaks.png
   :width: 600

The picture shows the routed block from its GDS with the signal metals dimmed and the 980 added cells in red. The peak unit sits in the north-east above the last capture memory, beside the two regfile columns, and the register block's two flops and their leaf buffer lie further west.

``make signoff`` took 62 minutes from an empty build folder to the last check of the ECO layout. The 1.0 layout that it rebuilt equals that of release 1.0 (final DEF sha256 6b2ac8198a1a…), and the ECO's final DEF (be0b5959254a…) equals that of an earlier build of the ECO on the same inputs. Both configurations passed::

    SIGNOFF PASS shanxi_rlm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 210 s
            note: placement: frozen.except allows 524 changes
            note: clock_tree: frozen.except allows 125 changes
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS shanxi_rlm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

On each layout the Gray-bus, clock-target, Vt-share, scan-shift, shift false-path and views checks passed, the four-state run and the five random-start runs passed, and the worst-path report ran in all four sessions. The views check of both layouts now also compares the TT view with the layout and the abstract with the GDS::

    PASS scan shift: 16 chains shift their pattern with the expected polarity
    PASS views: abstract equals the DEF and the GDS, timing views within 5.0 ps of the layout at SS, FF and TT, hand-off constraints complete and equal

The equivalence proof of the routed ECO netlist against the patched RTL (``make eco-equivalence``) ended with exit 0. ``make checks-bad`` on the same build, after the release bar, ran every check on its damaged case (on the 1.0 layout), and each of the nine failed as it must with every planted fault reported, the views case with both its damaged views and its damaged GDS. The release bar on the ECO configuration took 26 minutes and ended::

    PASS  slack        48 of 48 items passed, 180 s
    PASS  frozen       7 of 7 items passed, 191 s
    PASS  drc          3 of 3 items passed, 1283 s
    PASS  mutants      2 of 2 items passed, 1554 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS shanxi_rlm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` as the ``--record`` run had left it, with the rows of ``shanxi_rlm_eco`` added and those of ``shanxi_rlm`` unchanged, and that file is committed with this record.

What the ECO did
----------------

Synthesis of the patched RTL with the 1.0 script gave 39,686 cells against 38,652. It does not give back the 1.0 structure outside the change, so the ECO copies only the fan-in cones of the 296 1.0 register inputs whose function changed and of the 120 new registers. A gate of those cones is reused when a 1.0 net computes the same function, found by structure (462 nets) or by an equal simulation signature that the solver then proved (80 nets). The rest became 798 new gates, and 524 1.0 gates that no longer drove anything were removed::

    new registers: 120
    1.0 endpoints with a new function: 296
    new gates: 798
    1.0 nets reused by structure: 462
    1.0 nets reused by proved signature: 80
    1.0 cells removed: 524
    solver questions left open: 0

The new cells were placed with every 1.0 cell locked. The new flops became scan flops and joined the nearest core chains, 2 in chain 2, 24 in chain 3 and 94 in chain 4, so no ``scan_out`` changes polarity. Four leaf buffers (BUFx8, the existing leaves' cell) on the correlator gate's branch clock the 118 new peak flops, 29 or 30 each, and a fifth on the ungated branch clocks ``peak_mode_q`` and ``peak_local``. One repair round ran in the functional mode on the ECO's nets and on the endpoints whose clock moved, and the shift mode needed none. The incremental routes ended with 0 router violations and 0 antenna violations.

Counts against release 1.0
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO
     - goal
   * - cells added
     - 980 (860 gates and buffers, 120 registers)
     - at most 1,040
   * - cells removed
     - 524
     - at most 1,040
   * - cells moved, cells resized
     - 0, 0
     - 0, 0
   * - nets rerouted (sign-off's count)
     - 2,245
     - at most 2,600

The ECO's own change list counts 1,721 nets whose wiring differs from the 1.0 DEF. The sign-off's frozen check counts 2,245, and we did not trace which nets make the difference.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS, functional (ps)
     - +85.7
     - +58.7 (``magnitude`` to ``peak_mag``)
   * - hold at FF, functional / shift (ps)
     - +3.9 / +6.9
     - +3.9 / +4.4 (a new flop's scan input)
   * - removal at FF, shift (ps)
     - +3.7
     - +2.7 (``core_rst_n`` at its reset synchronizer)
   * - hold at SS, functional (ps)
     - +21.0
     - +21.7
   * - clock slew at TT, worst (ps)
     - 31.0
     - 50.9
   * - registers, cells after synthesis
     - 9,366, 38,638
     - 9,486, 39,672
   * - placed cells, cell area (µm²)
     - 44,365, 6,613
     - 44,821, 6,686
   * - utilization
     - 56.1%
     - 56.3%
   * - static IR drop VSS / VDD
     - 2.56% / 1.90%
     - 2.56% / 1.90%
   * - power on the workload (SS)
     - 114.5 mW
     - 114.7 mW
   * - coverage, lines and branches
     - 100% of 783 and 320
     - 100% of 813 and 337
   * - mutants caught, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - snapshot, release latency (cycles)
     - 527,789, 4
     - 527,789, 4

The worst setup path moved into the peak unit. The insert compare from ``magnitude`` into the entries read +160 ps in 1.0 and reads +58.2 ps now, because the copied cones of the entry registers (their new clear term) sit among the locked 1.0 cells wherever the placer found room. The worst clock slew at TT is on the new leaf buffers, each driving about 30 flops with a longer wire than the 1.0 leaves, and stays under the 60 ps limit.

Paths through the change
------------------------

``make eco-paths`` lists the ten worst setup and hold paths into the ECO's registers (the new ones and those of the peak unit and the register block) and into the 1.0 registers within 10 µm of an added cell, on the sign-off's extraction (``eco_local_peaks_paths.txt``)::

    SS setup into the ECO's registers     +58.2 ps  u_compute.u_peak.magnitude[29] to u_compute.u_peak.peak_mag[48]
    SS setup into the neighbours          +94.6 ps  u_compute.u_power.component[30] to u_compute.u_power.partial_low[2][16]
    FF hold into the ECO's registers      +10.9 ps  u_link.u_release.drop_cause[7] to u_regs.drop_status[7]
    FF hold into the neighbours            +9.5 ps  hwdata[9] to u_bridge.host_wdata[9]

The worst-path report's register class at FF in the functional mode reads +4.4 ps at a new flop's scan input (``u_compute.u_peak.mag_raw[42]/SI``).

Clock arrivals
--------------

The plan kept every unchanged clock arrival in place. Each new leaf buffer still adds its input pin and a wire to the parent net of an existing leaf, so 2,403 pin and corner entries moved by more than 0.5 ps, by 4.81 ps at most (``reports/eco_moved_arrivals_final.txt`` of the ECO build). The ECO allowed hold repair on those endpoints, and the sign-off's hold slack stayed positive at FF in both modes. The removal margin of ``core_rst_n`` at its reset synchronizer in the shift mode fell from +3.7 to +2.7 ps, which we take to be such a move, not traced further. A smaller buffer would lower the added load by about a third and would not remove the move.

Not checked
-----------

- The memory paths, power and drop rest on the memories' typical-only views and are estimates, as in 1.0.
- DRC ran on the command's sample of windows, as in 1.0.
- The rtl comparison left 781 of 30,613 compare points on random cycles.
- The bench's 12 runs took 41.8 s of simulation under the sign-off's parallel load, against about 30 s alone and the 40 s that the design file states. The command passed them.
