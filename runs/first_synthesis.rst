First synthesis and the choice of LAG_LANES
===========================================

We synthesized the whole block at 941 ps with the SS libraries (RVT and LVT) and the two memories' typical views, once for each legal value of the lag-lane parameter. The RTL was that of commit 5a01763.

.. list-table::
   :header-rows: 1

   * - LAG_LANES
     - cells
     - registers
     - area (um2, macros included)
     - snapshot cycles (N = 4,096)
   * - 4
     - 38,371
     - 9,366
     - 18,019.5
     - 527,779 (compute unit bench)
   * - 2
     - 32,694
     - 8,492
     - 17,294.8
     - about 1,051,000 (256 lag groups)

We keep LAG_LANES = 4. It is the nearer of the two to the planned 48,000 instances once the layout adds taps, scan and repair (42,404 cells and 6,065 taps and end caps after placement, see ``placement_trial.rst``). Two lanes would also double the correlation time and miss the 530,000-cycle snapshot goal, so 2 is not an option for this block.

The synthesis estimate met 941 ps with 3 ps to spare. Its latest path runs from the correlator's reverse-sample register through the first partial-product stage of lag lane 0. The estimate rests on the memories' typical-only views, so it is an estimate.
