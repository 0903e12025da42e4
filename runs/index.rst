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
