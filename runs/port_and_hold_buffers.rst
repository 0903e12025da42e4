Port buffers and hold buffers
=============================

The first whole sign-off of the routed block failed the electrical check on port buffers, and the layout
carried 3,016 hold buffers, which is more than one cell in thirteen. This run finds where the hold buffers
went, removes those that no real path needs, and puts a buffer on every switching port.

Cause
-----

Sign-off found 23 ports that meet logic directly, among them ``core_rst_n``, ``haddr[0]``, ``haddr[1]``,
``hready`` and ``hresetn``. In the layout the AHB control inputs, ``scan_en``, nine ``scan_in`` and six
``scan_out`` ports all met gates or flops. Most other ports only passed because a hold buffer happened to
stand next to them. The flow never buffered its ports.

To see where the hold buffers went, we traced every chain of them in the final layout to the pins it
feeds, then took the chains out of a copy and timed that copy in both modes at SS and FF. Each chain was
put down to the mode and corner in which its pins miss hold or meet it by less than 5 ps:

- 744 sat on memory inputs, nearly all of them on regfile write data at FF in the functional mode. The
  memory branches of the clock tree do not run ahead of the flops as intended. The regfile clock pins
  arrive 35 to 45 ps after the mean of their gate's flops at SS (the capture memories 10 to 15 ps),
  because the branch buffer stands at the memory and the long wire in front of it adds 80 to 100 ps. The memories need 50 ps of hold.
- 591 sat on the D pins of the registers that take a held word across a crossing (buffer head, bridge
  request and response fields), for shift mode only. With one test clock on all six clock pins these
  crossings become paths of one clock, although in shift those registers load SI.
- 670 sat on SI pins, in both modes at FF. These chains are real: neighbouring flops of one chain under
  clock skew.
- 393 sat on the lane data input registers at SS. The inputs have a minimum delay of 0 against the mean
  clock arrival, so derates and uncertainty leave them about 48 ps short.
- 128 sat on the AHB outputs and on scan outputs in shift mode, and 490 inside logic or on other D pins.

The stage logs showed the margin at work. After global routing 36 ends missed hold, by 0.06 ps at worst,
and the repair added 757 buffers, because it padded every end under the 5 ps margin that the tree stage
had set, and some that met it narrowly.

Fix
---

- Every switching port gets a buffer after the chains are stitched. The buffers cannot be removed or
  resized by later repairs. The functional constraints hold ``test_mode`` and ``scan_en`` by case
  analysis, so those two get their buffers one by one.
- The shift constraints leave the D pins of the held-word registers untimed, with the same reason as for
  the synchronizer first stages. The functional mode still bounds all of them.
- The tree stage keeps the 5 ps hold margin on placement estimates. Global routing and the ECO mend only
  the ends that miss a margin of 1 ps.

A change that places the memory branch buffers near their tap and measures the branch at FF was tried
and dropped. The long branch wires then loaded the clock gates and spread the core clock to 88 ps of
skew at SS, against 53 ps before.

Results
-------

Hold buffers in the final layout by the pins that they feed:

==========================================  ========  ========
Pins fed                                     Before    After
==========================================  ========  ========
Memory inputs (FF, functional)                   744       560
Scan inputs SI (FF, both modes)                  670       368
Held words across crossings (shift)              591         0
Lane data input registers (SS, functional)       393       267
Output ports, inside logic, other D pins         618       234
Total                                          3,016     1,429
==========================================  ========  ========

Timing of the final layout on extracted parasitics, from the stage logs::

    routed: slow setup wns 34.0 tns 0.0 hold wns 18.1 tns 0.0
    routed: fast setup wns 362.9 tns 0.0 hold wns 1.5 tns 0.0
    after the shift round: slow setup wns 6228.5 tns 0.0 hold wns 18.1 tns 0.0
    after the shift round: fast setup wns 6576.9 tns 0.0 hold wns 4.7 tns 0.0

All 510 switching ports have a buffer of their own, and the Gray bus check still finds no buffer on the
eight buses. The clock figures now list the 20 memory clock pins at SS and FF. In this run the register
rows still held the 14 clk and rclk pins, which the timer takes for register clocks, so the corrected
figures stand in the record "Regfile supply straps".

Sign-off
--------

``make signoff`` ran on this layout, with the sign-off command on four cores and then the four project
checks. It took 72 minutes. Electrical, slack, clocks, routing, DRC, LVS, power, gate simulation and the
RTL comparison passed, and so did all four project checks. Three checks failed:

=========  ==================================  =================================================
Check      Item                                Figure
=========  ==================================  =================================================
ir         drop/VSS                            3.72 % (at most 3), 23.4 mV at regfile 3
mutants    all                                 83.3 % caught (at least 85), 25 of 30
record     run                                 no row for the block in ``runs/signoff.csv``
=========  ==================================  =================================================

From its report::

    PASS  electrical   13 of 13 items passed, 691 s
    PASS  slack        48 of 48 items passed, 692 s
    FAIL  ir           1 of 2 items passed, 2299 s
            fail drop/VSS: 3.7175 % (at most 3), 23.4 mV at u_compute.u_correlator.g_file[3].u_sram.u_macro
    SIGNOFF FAIL shanxi_rlm (not signed off): 26 passed; failed: mutants, ir, record

Sign-off read +41.7 ps of setup at SS and +2.1 ps of hold at FF in the functional mode, the hold on
``lane_data0[63]``. The workload run gave 114.7 mW, of which the memories take 97.7 mW.

Not done here
-------------

The memory branches still arrive with the flops rather than ahead of them, and the 560 buffers on
memory inputs remain. The lead that would meet hold by clocking alone, about 60 ps at FF, cannot be had
within the 80 ps skew target for core_clk, since its flops already spread over 53 ps at SS. At most the
memories could move to the earliest flop, which would save about 20 ps at FF. Functional hold at FF is
left with 1.5 ps, which is thin against a different extraction.
