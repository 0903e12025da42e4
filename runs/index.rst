Runs
====

One row for each run that decided something. Setup and hold are the worst slack over all clocks of the functional mode at SS (hold at the corner named), in ps. Area is the standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
   * - ``first_synthesis``
     - 5a01763
     - synthesis
     - +3 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 18,019.5 with macros
   * - ``placement_trial``
     - 5a01763
     - detailed placement
     - +75.3
     - 0
     - -27.6 (SS, ideal clocks)
     - n/a
     - n/a
     - 6,459
   * - ``port_and_hold_buffers``
     - 0469fdb
     - sign-off
     - +41.7
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 6,591
   * - ``regfile_straps``
     - a694f40
     - quick sign-off
     - +85.7
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 6,613
   * - ``signoff_pass``
     - b2fd05c
     - sign-off, SIGNOFF PASS
     - +85.7
     - 0
     - +3.7 (FF, shift)
     - 0
     - 0
     - 6,613
   * - ``fixed_outline``
     - 034f0d9
     - sign-off, SIGNOFF PASS
     - +85.7
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 6,613
   * - ``release_1_0``
     - 4a4ec42
     - sign-off and release bar, SIGNOFF PASS
     - +85.7
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 6,613
   * - ``eco_local_peaks`` (release 1.1)
     - 97bdffc
     - ECO on release 1.0, sign-off, SIGNOFF PASS on both configurations
     - +58.7
     - 0
     - +2.7 (FF, shift removal)
     - 0
     - 0
     - 6,686
   * - ``grade_1250_first_pass`` (1.25 GHz grade, 800 ps)
     - 5d9b1e5
     - first full pass to sign-off, SIGNOFF OPEN (two slew items)
     - +45.5
     - 0
     - +3.5 (FF, shift)
     - 0
     - 0
     - 6,762
   * - ``grade_1250_closure`` trial 1: ``scan_en`` tree, groups halved
     - uncommitted, before 7369d84
     - flow to GDS
     - +38.5 (flow)
     - 0
     - +5.2 (FF, flow)
     - 0
     - 0 (router)
     - not kept
   * - ``grade_1250_closure`` trial 2: tree in proportion
     - 7369d84
     - flow to GDS
     - +36.4 (flow)
     - 0
     - +5.1 (FF, flow)
     - 0
     - 0 (router)
     - 6,749
   * - ``grade_1250_closure`` trial 3: setup aim 25 ps
     - 4f462f6
     - flow to GDS
     - +55.1 (flow)
     - 0
     - +5.1 (FF, flow)
     - 0
     - 0 (router)
     - 6,763
   * - ``grade_1250_closure`` first sign-off, Gray-bus check failed
     - 1708bfe
     - sign-off, SIGNOFF FAIL (two pending rows with nothing under them), one project check failed
     - +59.0
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 6,763
   * - ``grade_1250_closure`` trial 4: Gray nets kept, skew 87 ps
     - cb1ce16
     - flow to GDS, project clock check failed
     - +45.1 (flow)
     - 0
     - +5.1 (FF, flow)
     - 0
     - 0 (router)
     - not kept
   * - ``grade_1250_closure`` trial 5: memory branch rounds
     - 0895913
     - flow to GDS
     - +52.1 (flow)
     - 0
     - +5.1 (FF, flow)
     - 0
     - 0 (router)
     - 6,741
   * - ``grade_1250_closure`` second sign-off
     - 0e0b14f
     - sign-off, SIGNOFF PASS, every project check passed
     - +57.5
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 6,741
   * - ``release_1_2`` (1.25 GHz grade, with 1.0 and 1.1 rebuilt)
     - 914ac54
     - sign-off and release bar of the grade, SIGNOFF PASS on all three configurations
     - +57.5
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 6,741
   * - ``lane_stop_eco`` trial 2, 1.0625 GHz: new flops' scan inputs
     - 11a34e1
     - ECO on 1.1 to GDS, partial sign-off, hold +2.7 ps at a new flop's scan input
     - +58.7
     - 0
     - +2.7 (FF, both modes)
     - 0
     - 0 (router)
     - not read
   * - ``lane_stop_eco`` trial 2, 1.25 GHz: slew behind case analysis
     - 11a34e1
     - ECO on the grade to GDS, partial sign-off, electrical failed (559.6 ps slew)
     - +57.7
     - 0
     - +5.0 (FF)
     - 0
     - 0 (router)
     - not read
   * - ``lane_stop_eco`` trial 4, 1.0625 GHz
     - 7188666
     - ECO to GDS, partial sign-off passed, every layout check passed
     - +58.7
     - 0
     - +3.9 (FF, shift)
     - 0
     - 0 (router)
     - not read
   * - ``lane_stop_eco`` trial 4, 1.25 GHz
     - 7188666
     - ECO to GDS, partial sign-off passed, every layout check passed
     - +57.7
     - 0
     - +5.0 (FF)
     - 0
     - 0 (router)
     - not read
   * - ``release_1_3`` first run at 1.0625 GHz (``shanxi_rlm_lane_stop``, with 1.0, 1.1 and the grade rebuilt)
     - c24aca4, configuration of 4752bef for the release bar
     - sign-off FAIL on one unlisted crossing, then release bar SIGNOFF PASS with the crossing listed
     - +58.7
     - 0
     - +2.7 (FF, shift removal)
     - 0
     - 0
     - 6,722
   * - ``release_1_3`` first run at 1.25 GHz (``shanxi_rlm_g1250_lane_stop``)
     - c24aca4, configuration of 4752bef
     - sign-off and release bar, SIGNOFF PASS
     - +57.7
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 6,780
   * - ``release_1_3`` release run at 1.0625 GHz (``make signoff`` of all five configurations)
     - 9744481
     - make signoff SIGNOFF PASS for all five configurations, exit 0; release bar SIGNOFF PASS
     - +58.7
     - 0
     - +2.7 (FF, shift removal)
     - 0
     - 0
     - 6,722
   * - ``release_1_3`` release run at 1.25 GHz
     - 9744481
     - sign-off and release bar, SIGNOFF PASS
     - +57.7
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 6,780
   * - ``respin_first_pass`` at 1.0625 GHz (``shanxi_rlm_respin``)
     - 4a5f464 flow, seven router threads
     - sign-off, SIGNOFF FAIL on the record item alone (no row yet)
     - +85.1
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 6,920
   * - ``respin_first_pass`` at 1.25 GHz (``shanxi_rlm_g1250_respin``)
     - 4a5f464 flow
     - sign-off, SIGNOFF FAIL on one port buffer
     - +53.0
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 6,883
   * - ``respin_first_pass`` at 1.25 GHz with the port buffer
     - 33e0405
     - sign-off ``--only`` electrical, slack, frozen, structure, clocks: all passed
     - +48.8
     - 0
     - +5.0 (FF)
     - n/a
     - n/a
     - n/a
   * - ``release_1_4`` release run at 1.0625 GHz (``make signoff`` of both respin configurations)
     - b506c7a
     - make signoff SIGNOFF PASS for both, exit 0; release bar SIGNOFF PASS
     - +85.1
     - 0
     - +3.4 (FF, shift removal)
     - 0
     - 0
     - 6,920
   * - ``release_1_4`` release run at 1.25 GHz
     - b506c7a
     - sign-off SIGNOFF PASS; release bar SIGNOFF PASS
     - +48.8
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 6,891
   * - ``release_1_5`` first release run at 1.0625 GHz (``make signoff``, then ``make respin-signoff`` after the Gray bus settings)
     - 2535084
     - sign-off SIGNOFF PASS, every project check passed
     - +46.6
     - 0
     - +3.1 (FF, shift)
     - 0
     - 0
     - 6,870
   * - ``release_1_5`` first release run at 1.25 GHz
     - f449098
     - sign-off SIGNOFF PASS; views check failed (``sysref`` hold, model 6.0 ps above the layout at SS)
     - +51.7
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 6,932
   * - ``release_1_5`` trial at 1.25 GHz with kept buffers at four input pins (taken out again in 1b791e0)
     - b46451a
     - sign-off SIGNOFF PASS, views check passed; clock check failed (core skew 101.0 ps at SS against 80)
     - +52.0
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - 6,948
   * - ``release_1_5`` release run at 1.0625 GHz, pin buffers after the trees (``make signoff``)
     - 9e6b4f5
     - sign-off SIGNOFF PASS, every project check passed
     - +44.2
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 6,891
   * - ``release_1_5`` release run at 1.25 GHz, pin buffers after the trees (``make signoff``)
     - 9e6b4f5
     - sign-off SIGNOFF PASS, every project check passed (views within 2.1 ps, core skew 77.0 ps)
     - +58.8
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 6,928
