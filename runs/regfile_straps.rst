Regfile supply straps
=====================

After the port and hold buffer run, the whole sign-off failed static drop on VSS by 0.72 points. The
worst node was the supply pin of regfile 3 at the south end of the east regfile column.

Cause
-----

A regfile is 8.36 um wide and takes its supplies on M4 bars across that width. The core grid reaches the
bars only through the M5 straps that cross them, one of each supply every 5.4 um, so a regfile meets one
or two straps of each supply depending on where its column stands. The columns stand where the router
closes their pin edge, not where the straps suit them:

- The east column starts at x = 237.33 um, exactly on a VSS strap, which misses the bars, and meets one
  more VSS strap at 242.73 um. All three regfiles of that column hung on that single strap.
- The west column meets one VDD strap (218.43 um), which left regfile 1 with the worst VDD drop.

Cells next to the regfiles saw 10 to 13 mV of VSS drop, so about 10 mV came from the single strap and
the vias on its bars.

Fix
---

Each regfile has a grid of its own with three pairs of M5 straps at a 2.7 um pitch, on its bars and
joined to the core M6 straps above. Over the regfiles these take the place of the core M5 straps. The
capture memories keep the core straps, which cross them many times.

Moving the regfile columns instead would have changed the phase of their pin edge, on which the router
closes them.

Two more misses showed up in quick sign-off runs of the rebuilt layouts, and both were mended in the
flow:

- Slew: the ``scan_en`` port buffer, which no repair may resize, drove the first branch of the scan
  enable at 0.3224 ns against the 0.32 ns limit. The two test ports now get a BUFx12f as their port
  buffer.
- Shift hold and removal at FF: ``scan_in[3]`` to an SI pin missed by 1.7 ps and ``core_rst_n`` to
  ``u_core_reset.stage1`` by 3.0 ps, where the ECO had read +2.5 ps. Reading the SPEF once for each
  corner changed nothing, so the ECO now keeps a 5 ps hold margin on the extracted layout and starts a
  round whenever an end has less. That added 7 hold buffers and mended the removal miss, but not the
  ``scan_in[3]`` path, which the ECO reads at 7.2 ps or more and sign-off at -1.7 ps.

The gap on ``scan_in[3]`` most likely comes from the port budget. Both read the same SDC, whose input
delays count from the mean clock arrival. With both corners loaded, the router's session takes one
reference register for the two corners, and that register would have to arrive about 9 ps after the FF
mean to explain the gap. This was inferred and not traced. Sign-off, one corner at a time, counts from
the FF mean itself (114.7 ps), while the capturing flop of this chain head sits 27 ps later. From sign-off's report::

    0.1147 ^ u_link.u_stream.dpd_data[125]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.1515   data arrival time
    0.1532   data required time
    -0.0017  slack (VIOLATED)

Shift hold at FF should be repaired in a session with the fast corner alone, as sign-off times it.

Results
-------

Whole sign-off of the port and hold buffer layout, then quick runs
(``--only ir,grid,routing,slack,electrical,clocks``) after each step. The worst of hold and removal is
given for shift at FF. The run after the scan_en buffer was stopped once slack had failed, before its
drop and clock results, and its other figures were not kept.

======================  ========  ==============  ==============  ==========
Item                    Before    Regfile straps  scan_en buffer  ECO margin
======================  ========  ==============  ==============  ==========
ir drop/VSS             3.72 %    2.56 %          stopped         2.56 %
ir drop/VDD             2.66 %    1.90 %          stopped         1.90 %
electrical              pass      slew 0.3224 ns  pass            pass
setup WNS func SS       +41.7 ps  +56.4 ps        n/a             +85.7 ps
hold WNS func FF        +2.1 ps   +3.0 ps         n/a             +3.9 ps
hold, removal shift FF  +3.9 ps   +1.7 ps         -3.0 ps         -1.7 ps
grid, routing           pass      pass            pass            pass
clocks                  pass      pass            stopped         pass
======================  ========  ==============  ==============  ==========

The router closed each rebuilt layout with no marker. On the last one the project checks (Gray buses,
clock targets at SS and FF, Vt share, scan shift) and the floorplan check passed, and the flow's clock
figures, now with each memory clock pin counted once, read:

=========  ======  =========  =====  ===========  ============  ========
Clock      Corner  Sinks      Count  Earliest ps  Insertion ps  Skew ps
=========  ======  =========  =====  ===========  ============  ========
core_clk   SS      registers   5642        239.5         267.4      27.9
core_clk   SS      memories      20        269.0         287.6      18.5
core_clk   SS      both        5662        239.5         287.6      48.1
core_clk   FF      registers   5642        125.2         142.7      17.5
core_clk   FF      memories      20        135.1         152.0      16.9
core_clk   FF      both        5662        125.2         152.0      26.8
=========  ======  =========  =====  ===========  ============  ========

The memories are the latest sinks of core_clk, which is why 560 to 600 hold buffers stay on their inputs.

Not checked here
----------------

The last quick run still fails slack on the ``scan_in[3]`` path (hold, shift, FF, -1.7 ps). DRC, LVS,
power, gate simulation and the RTL comparison ran only on the layout of the whole sign-off, where they
passed. The regfile straps change M5 over the regfiles, so DRC and LVS must run again in the next whole
sign-off, which was not started here.
