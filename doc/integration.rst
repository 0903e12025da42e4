=============================
Shanxi-RLM integration notes
=============================

``shanxi_rlm`` is one flat hard block in ASAP7 that fills the slot between the PHY (west) and the DPD adaptation block (east), with the fabric far to the north. It holds 14 memories and about 48,000 standard cells. This is a first version for the top level. The outline and the power are estimates until the first synthesis and the first routed run, and no physical view exists yet.

Port behaviour, the register map and the reset outcomes are in the interface specification (document "Shanxi-RLM interface"). The derivations are in the specification (document "Shanxi-RLM specification").


Outline and pins
================

The block is a 2:1 rectangle, long side west to east, of about 274.0 × 137.2 µm (die) around a core of 271.9 × 135.0 µm at 54% utilization. These sizes will change with the measured cell area. Signal pins are on M4 on the west and east edges and on M5 on the north and south edges. The supply pins are the M9 straps (1.6 µm wide, VDD and VSS every 21.6 µm). Signals use M1 to M7 only, so M8 and M9 above the block belong to its grid.

.. list-table::
   :header-rows: 1
   :widths: 10 44 16 30

   * - Edge
     - Ports
     - Clock
     - Budget
   * - West
     - ``lane_clk0`` to ``lane_clk3``, ``lane_rst_n0`` to ``lane_rst_n3``, ``lane_data0[65:0]`` to ``lane_data3[65:0]``, lane 0 at the north end to lane 3 at the south end, each in its own quarter of the edge
     - ``lane_clkN``
     - Input 1,100 ps
   * - West, mid-height
     - ``sysref``
     - ``core_clk``
     - Input 425 ps
   * - East, above the regfiles
     - ``dpd_valid``, ``dpd_mb_start``, ``dpd_data[127:0]``
     - ``core_clk``
     - Output 375 ps
   * - North, middle
     - ``core_clk``, with ``core_rst_n`` just west of it
     -
     -
   * - North, east of middle
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``, ``hreadyout``, ``hresp``, ``hrdata[31:0]``, ``irq``
     - ``hclk``
     - Input and output 1,250 ps
   * - South, clear of the memories
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - test clock
     - 3 ns each way in shift mode

The budgets count from the mean clock arrival at the block's port registers. The block holds its port registers of ``core_clk`` within 30 ps of their mean, so the top can time these ports against one arrival per clock. The block was sized for inputs driven by ``BUFx4_ASAP7_75t_R`` and for loads of 4 fF (west, east, south) and 10 fF (north).


Clocks
======

================================  ===========  ========  =================================
Clock                             Frequency    Period    Source
================================  ===========  ========  =================================
``lane_clk0`` to ``lane_clk3``    368.64 MHz   2,712 ps  PHY, one recovered clock per lane
``core_clk``                      1,062.5 MHz  941 ps    Chip PLL
``hclk``                          400 MHz      2,500 ps  Fabric
================================  ===========  ========  =================================

The six clocks are asynchronous to each other inside the block. The top must still derive the lane clocks and ``core_clk`` from one reference, because the block reads the buffers at exactly 18,432 words per 53,125 core cycles. A sustained offset of 100 ppm drops the link after about 7,100 words.

The block's target for every clock is an insertion delay of at most 350 ps from its pin. In shift mode one test clock at 100 MHz drives all six clock pins, with ``test_mode`` = 1 and ``scan_en`` = 1. ``test_mode`` is static and must be 0 in functional use.

SYSREF
------

``sysref`` must be launched on ``core_clk`` and meet the 425 ps budget. The block releases the link a fixed number of core cycles after the first rising edge it samples, so that edge must have a fixed relation to the transmitter's multiblocks. A periodic SYSREF must therefore have a period that is a whole number of multiblocks and of core cycles, which is a multiple of 50 µs (576 multiblocks, 53,125 core cycles). A single pulse for each link start serves too. Rising edges while the link is up are ignored.


Resets
======

Each domain has its own active-low reset. Assertion may be asynchronous, and each reset is released through a synchronizer inside the block. ``hresetn`` must be released synchronously to ``hclk``, as the AMBA rules require. Every clock must keep running during every reset.

==================  ===============================  ==================
Reset               Minimum length                   Domain
==================  ===============================  ==================
``lane_rst_nN``     32 lane cycles (86.8 ns)         lane N
``core_rst_n``      96 core cycles (90.3 ns)         core
``hresetn``         32 ``hclk`` cycles (80 ns)       AHB slave
==================  ===============================  ==================

One chip reset pulse of at least 90.3 ns serves all three. Each reset may also be applied alone. A lane reset or a core reset drops the link, and the next SYSREF edge releases it again with the same latency, once firmware has set LINK_EN after a core reset.


Power
=====

The signed-off run (``runs/signoff_pass.rst``) measured 114.5 mW at SS on the ``workload`` run of the testbench, of which 97.7 mW are the memories' own Liberty power and the rest the standard cells. The static drop from the block's M9 pins, with 4 mW added for each capture memory and 2 mW for each regfile, all active, was 16.2 mV (2.56%) on VSS against the limit of 3% (18.9 mV). Both figures rest on the memories' typical-only views and are estimates. The chip grid's drop to the M9 pins adds to the block's, so the top must keep its own share of the supply budget on top of the block's 3%.


Hand-off views
==============

``make views`` writes every view under ``build/views/`` from the signed-off layout (``build/flow/final.odb``, commit b2fd05c). The views are built files and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - View
     - Content
     - Status
   * - GDS
     - Layout of ``shanxi_rlm`` with the memories as instances
     - Written by ``make views``
   * - LEF
     - Abstract with pins, the M9 supply straps and obstructions on M1 to M9
     - Written by ``make views``
   * - Liberty
     - Extracted timing model at SS, TT and FF, each corner written on its own, from constraints without driving cells
     - Written by ``make views``
   * - Netlist
     - Final Verilog netlist with the scan chains stitched
     - Written by ``make views``
   * - SPEF
     - Parasitics of the routed block at each corner
     - Written by ``make views``
   * - SDC
     - Constraints of the functional and shift modes, with the budgets above
     - Written by ``make views``

The memories' timing rests on their typical-only views, so every figure through a memory pin in these views is an estimate.
