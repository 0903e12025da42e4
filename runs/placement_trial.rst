Placement trial at 941 ps
=========================

The first layout of the full block ran the flow through the floorplan, the scan swap, global placement with chain stitching and detailed placement (``make place``), on the synthesized netlist of ``first_synthesis.rst``. Timing is at SS with 5% derates, 10% on the memories, the locked uncertainties and ideal clocks.

.. image:: place.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - placed cells
     - 42,404, plus 6,065 taps and end caps
   * - standard-cell area
     - 6,459 um2, no SLVT (34,718 RVT, 7,686 LVT)
   * - die and core
     - 267.57 x 134.46 um and 265.41 x 132.30 um (aspect 2.006)
   * - utilization
     - 55.9% placed (the floorplan sizes the core for 54% after the scan swap)
   * - scan
     - 9,354 flops in 16 chains: 7 on core_clk (804 to 806 each), 1 on hclk (122), 2 per lane (449 each)

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - func
     - core_clk
     - +75.3 / 0
     - +30.0 / 0
   * - func
     - hclk
     - +620.2 / 0
     - -27.6 / -55.2
   * - func
     - lane_clk0 to 3
     - +362.7 to +374.9 / 0
     - about -8.6 each, -294 to -548
   * - shift
     - test_clk
     - +6,235 / 0
     - -28.4 / -1,833 (247 endpoints)

Setup meets the 5% bar in both modes at placement, so no RTL change was needed for it. The hold misses are at input ports, whose minimum delay is 0 ps, and on shift paths. They are for hold repair after the clock tree, which this run did not reach.

Run times at 4 threads: synthesis 8.8 s, floorplan 2.1 s, global placement with stitching 29.9 s, detailed placement 8.8 s, reports 3.6 s. The equivalence proof of the globally placed netlist against the RTL passed in about 16 s. The early sign-off run on the placed DEF gave SIGNOFF PARTIAL with lock, tap placement, sdc, constrained and exceptions passing.

Not checked in this run: clock trees, routing, parasitics, and any figure that needs them. The memories' timing rests on their typical-only views, so the core_clk slack is an estimate.
