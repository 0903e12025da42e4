=====================
Shanxi-RLM interface
=====================

``shanxi_rlm`` takes four JESD204C lanes and SYSREF at its west edge, drives the DPD sample stream at its east edge, and is controlled over AHB-Lite at its north edge. This document gives what is seen at each port and register, and the outcome wherever two requests can meet on one address or resource. The derivations behind the numbers are in the specification (document "Shanxi-RLM specification").

This is the interface of release 1.1. It differs from release 1.0 only in the peak list: the registers PEAK_MODE and PEAK_STATUS, the rule for local maxima and the ID value. With PEAK_MODE.LOCAL = 0 every register that release 1.0 defines reads exactly as in 1.0, and firmware tells the two releases apart by ID.

The 1.1 function comes in two grades of ``core_clk``, 1.0625 GHz (941 ps) and 1.25 GHz (800 ps), with the same pins in the same order. The 1.25 GHz grade reads an ID value of its own, firmware sets RBD by the rule of the grade that the ID shows, and the reads of the DPD stream are further apart. Every other register and port behaves as in 1.1, and figures counted in core cycles are the same at both grades.

Release 1.3 keeps every port and adds the handling of a lane clock that stops, at both grades. A lane whose clock stops drops a running link and shows it in DROP_CAUSE[20:17], a waiting link releases only on lanes that have not stopped since their boundary was confirmed, and the ID reads revision 3. The boundary right after a lane gains multiblock lock is not released (section "SYSREF and release").

Release 1.4 is a new layout of the 1.3 function at both grades, in the same slot with the same pins. Nothing changes for firmware but the ID, which reads revision 4 (0x524C4D04, and 0x524C4D14 at 1.25 GHz). Its bits [7:0] come from tie cells, so a later metal-only change can set the revision.


Ports
=====

All ports are scalars or packed vectors with exactly these names. Inputs are driven by ``BUFx4_ASAP7_75t_R``. Outputs drive 4 fF on the west, east and south edges and 10 fF on the north edge. Delays count from the mean clock arrival at the block's flops of the port's clock.

.. list-table::
   :header-rows: 1
   :widths: 8 30 6 7 13 36

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Budget and notes
   * - West
     - ``lane_clk0`` to ``lane_clk3``
     - in
     - 1
     -
     - 368.64 MHz (2,712 ps), recovered by the PHY
   * - West
     - ``lane_rst_n0`` to ``lane_rst_n3``
     - in
     - 1
     - async
     - Active low
   * - West
     - ``lane_data0`` to ``lane_data3``
     - in
     - 66
     - ``lane_clkN``
     - Input delay 1,100 ps. One word per lane clock, bit 0 received first
   * - West
     - ``sysref``
     - in
     - 1
     - ``core_clk``
     - Input delay 425 ps
   * - East
     - ``dpd_valid``
     - out
     - 1
     - ``core_clk``
     - Output delay 375 ps
   * - East
     - ``dpd_mb_start``
     - out
     - 1
     - ``core_clk``
     - Output delay 375 ps
   * - East
     - ``dpd_data``
     - out
     - 128
     - ``core_clk``
     - Output delay 375 ps
   * - North
     - ``core_clk``
     - in
     - 1
     -
     - 1,062.5 MHz (941 ps), or 1,250 MHz (800 ps) in the 1.25 GHz grade, at the middle of the edge
   * - North
     - ``core_rst_n``
     - in
     - 1
     - async
     - Active low
   * - North
     - ``hclk``
     - in
     - 1
     -
     - 400 MHz (2,500 ps)
   * - North
     - ``hresetn``
     - in
     - 1
     - ``hclk``
     - Active low. Assertion may be asynchronous, release is synchronous to ``hclk``. Input delay 1,250 ps
   * - North
     - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - Input delay 1,250 ps
   * - North
     - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - Output delay 1,250 ps. ``hresp`` is one bit (0 OKAY, 1 ERROR)
   * - North
     - ``irq``
     - out
     - 1
     - ``hclk``
     - Level, active high. Output delay 1,250 ps
   * - South
     - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan modes, 0 in functional use
   * - South
     - ``scan_en``
     - in
     - 1
     - test clock
     - Shift enable, 3 ns in shift mode, 0 in functional use
   * - South
     - ``scan_in[15:0]``
     - in
     - 16
     - test clock
     - 3 ns in shift mode
   * - South
     - ``scan_out[15:0]``
     - out
     - 16
     - test clock
     - 3 ns in shift mode. Low in the RTL until the chains are stitched

The module header lists the lanes first (clock, reset and data of lane 0, then lanes 1 to 3), then ``sysref``, the ``dpd_*`` ports, ``core_clk``, ``core_rst_n``, the AHB ports (``hclk``, ``hresetn``, then the AHB signals in the order above), ``irq``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``.

In shift mode one test clock at 100 MHz drives all six clock pins, with ``test_mode`` and ``scan_en`` at 1.


Lanes
=====

Each lane delivers 64b/66b words. The receiver finds the block boundary itself, so a block may start at any bit of a word. A block's sync header is its first two bits (01 or 10). Its sync bit is the second bit received, so a header received as 0 then 1 carries a 1. The 64-bit payload is scrambled with 1 + x^39 + x^58, payload bit 0 first.

A multiblock is 32 blocks. Its sync bits b0 to b31 have b3, b7, b11, b15, b19 and b23 at 1 and end with the pilot b27 to b31 = 0, 0, 0, 0, 1. Only the pilot is checked. The first block after the pilot's last block is the first block of the next multiblock.

The descrambled payload holds two complex samples, Q1.15 in two's complement. Bits [31:0] are sample 0 and bits [63:32] sample 1, each as {Q[15:0], I[15:0]}.

=======  ==================  ========================
Lane     Stream              Samples of the beat
=======  ==================  ========================
0        forward             0 and 1
1        forward             2 and 3
2        reverse             0 and 1
3        reverse             2 and 3
=======  ==================  ========================

The skew between lanes, measured at the pins from the lane word that holds the first bit of a multiblock's first block, clock phases included, must be at most four words.


SYSREF and release
==================

``sysref`` is sampled by a port register on every core edge. E0 is the first edge at which the register shows 1 after a 0, while the block waits for release (LINK_EN set, link down, no countdown running). The release instant is the edge R = E0 + 1 + RBD, with RBD as written when the countdown starts.

* If every lane is in block and multiblock lock and holds a multiblock's first block at R, the link comes up. LINK_UP is raised in IRQ_STATUS and set in STATUS.
* Otherwise RELEASE_FAIL is raised, and the next rising edge of ``sysref`` starts a new countdown. An edge shown first at the R of a failed release starts the next countdown.

Before release a lane holds only a first block that its receiver has confirmed: the pilot check at the end of the previous multiblock passed, and a pilot check has passed since the lane gained multiblock lock. The first multiblock after the lock is therefore never released, and a lane becomes ready from its second multiblock boundary after the lock. A lane whose clock has stopped gives up the block it holds, and it also gives up the first confirmed block that it writes after the stop. Its next one can be released.

RBD counts core cycles, so its value depends on the grade. Firmware reads ID and chooses RBD from the link delay D, in picoseconds, by the rule of that grade. It picks the rule by ID[7:4] and ignores ID[3:0], which counts revisions of the function. The rules are derived in the specification, section "Choosing RBD", and a value from the other grade's rule can fall outside the release window.

=========  ==============  ======================================  ===============================
ID[7:4]    ``core_clk``    ID (1.1 function, releases 1.3, 1.4)    RBD
=========  ==============  ======================================  ===============================
0          941.18 ps       0x524C4D02, 0x524C4D03, 0x524C4D04      floor(D / 941.18 ps) + 18
1          800 ps          0x524C4D12, 0x524C4D13, 0x524C4D14      floor(D / 800 ps) + 21
=========  ==============  ======================================  ===============================

The link delay D is the time from E0 to t\ :sub:`0`. Here t\ :sub:`0` is four lane clock periods after the ``lane_clkN`` edge that registers the word holding the tagged block's first bit, at the earliest lane. The tagged block is the multiblock's first block that is read at R.


DPD stream
==========

Every word read from the lanes leaves as two beats on consecutive core edges, each marked by ``dpd_valid``.

* Beat 0 carries the forward samples: ``dpd_data[63:0]`` from lane 0 and ``dpd_data[127:64]`` from lane 1.
* Beat 1 carries the reverse samples of the same sample times: lane 2 in the low half and lane 3 in the high half.
* Sample j (0 to 3) of a beat is at bits [32j + 31 : 32j] as {Q[15:0], I[15:0]}.
* ``dpd_mb_start`` is high with beat 0 of the first word of every multiblock, which is every 32nd word.

Word n after release is read at edge S\ :sub:`n` = R + ceil(C n / W), with W and C from the table below. Its beat 0 is in the output register from edge S\ :sub:`n` + 3 and its beat 1 from S\ :sub:`n` + 4. So the first ``dpd_mb_start`` after a release comes at edge E0 + RBD + 4, and every later word keeps its fixed place after every reset and for every skew and phase within the limits. ``dpd_data`` carries no meaning while ``dpd_valid`` is 0.

===========  =========  =========  ==================  ==============================
Grade        W          C          Reads apart         Idle cycles between beat pairs
===========  =========  =========  ==================  ==============================
1.0625 GHz   18,432     53,125     2 or 3 core edges   0 or 1
1.25 GHz     4,608      15,625     3 or 4 core edges   1 or 2
===========  =========  =========  ==================  ==============================

At both grades the beats of a word are on consecutive edges and only ``dpd_valid`` tells a beat from an idle cycle.

When the link drops, no beat follows the word whose read found the fault. Beats of words read before it are still delivered. A lane clock that stops drops the link without a strobe, and a word read at that same edge is still delivered whole, because every lane's word was written before the stop. ``dpd_valid`` stays low until the next release.


AHB-Lite slave
==============

The slave serves single 32-bit word accesses (``hsize`` = 2, ``haddr[1:0]`` = 0). NONSEQ and SEQ transfers are served alike, and IDLE and BUSY transfers are not transfers. Every served access crosses into ``core_clk`` through the bridge, one at a time.

Wait states
-----------

The number of wait states depends on the phase between ``hclk`` and ``core_clk``.

===========================================================  ===============
Access                                                       Wait states
===========================================================  ===============
Register access, bridge idle                                 6 to 8
Memory-window read, bridge idle                              8 to 11
Access right after another (bridge returning to idle)        up to 3 more
Access with the wrong size or alignment                      0 (then ERROR)
===========================================================  ===============

An access whose address phase starts at least one ``hclk`` cycle after the previous data phase ended finds the bridge idle. No access takes more than 15 wait states. At 1.25 GHz the core part of an access is shorter, so an access can take fewer wait states than the table gives, never more. Firmware must not depend on an exact count.

ERROR responses
---------------

An ERROR uses the two-cycle response of the protocol (``hresp`` high with ``hreadyout`` low, then both high). These accesses end with ERROR:

* a size other than a word, or an address not aligned to a word (refused on the AHB side with no wait state)
* any write to the memory windows
* any memory-window access while STATUS.BUSY is 1
* any access to offsets 0x4000 to 0x7FFC
* any access whose request reaches the core domain while it is in reset

A write that ends with ERROR has no effect. Unmapped offsets below 0x2000 read 0 and ignore writes with OKAY, and so do writes to read-only registers.

Around resets
-------------

From the second ``hclk`` edge after ``hresetn`` falls until it rises, ``hreadyout`` is 1, ``hresp`` is 0 and no transfer is accepted (section "Assertion at any phase"). The address-phase register is reset by ``hresetn`` itself as a synchronous reset, so an address phase in the first ``hclk`` cycle after ``hresetn`` rises is captured. Its data phase keeps ``hreadyout`` low until the internal reset has ended (two more cycles) and the bridge is idle, and then the access is served.

An access whose request reaches the core while it is in reset ends with ERROR. At the pins, an access whose address phase ends 5 ns or more before ``core_rst_n`` rises ends with ERROR, and one whose address phase ends 5 ns or more after it is served. In between either outcome is correct. A write answered with ERROR has no effect that outlives the reset.

Interrupt
---------

``irq`` is the OR of (IRQ_STATUS AND IRQ_ENABLE), computed on ``core_clk`` and passed to ``hclk`` through a synchronizer and an output register. ``irq`` changes at the third or fourth ``hclk`` edge after the core edge that follows the change of IRQ_STATUS or IRQ_ENABLE. It can therefore still be high for up to two ``hclk`` cycles after the response of the write that cleared the last enabled bit. A read of IRQ_STATUS at the end of the handler returns after ``irq`` has settled. A release at R sets IRQ_STATUS.LINK_UP at R + 1. ``irq`` is 0 while ``hresetn`` is low and falls after a core reset.


Register map
============

Offsets are byte addresses in the 16-bit ``haddr``. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x524C4D05, 0x524C4D15 at 1.25 GHz
     - [31:8] 0x524C4D, [7:4] grade (0 for 1.0625 GHz, 1 for 1.25 GHz), [3:0] function revision (5 for release 1.5). Release 1.0 reads 0x524C4D01, the 1.1 function 0x524C4D02 and 0x524C4D12, release 1.3 0x524C4D03 and 0x524C4D13, release 1.4 0x524C4D04 and 0x524C4D14
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] LINK_EN, release allowed
   * - 0x008
     - RBD
     - RW
     - 0
     - [9:0] release delay in core cycles
   * - 0x00C
     - CAPLEN
     - RW
     - 15
     - [3:0] v, capture length N = 256 × (v + 1) samples per stream
   * - 0x010
     - SNAPSHOTS
     - RW
     - 0
     - [7:0] v, S = v + 1 snapshots
   * - 0x014
     - START
     - WO
     - 0
     - [0] write 1 to start a sequence. Reads 0
   * - 0x018
     - STATUS
     - RO
     - 0
     - [0] BUSY, [1] DONE (last sequence finished), [2] ABORTED (last sequence aborted), [4:3] phase (0 idle, 1 capture, 2 correlate, 3 peak), [15:8] snapshot index, [16] LINK_UP
   * - 0x01C
     - LINK_STATUS
     - RO
     - live
     - [3:0] block lock per lane, [7:4] multiblock lock per lane, [11:8] lane-side overflow per lane
   * - 0x020
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] DONE, [1] ABORT, [2] LINK_DROP, [3] RELEASE_FAIL, [4] LINK_UP
   * - 0x024
     - IRQ_ENABLE
     - RW
     - 0
     - [4:0] enables, bits as in IRQ_STATUS
   * - 0x028
     - DROP_CAUSE
     - RW1C
     - 0
     - [3:0] underflow per lane, [7:4] core-side overflow per lane, [11:8] block lock lost per lane, [15:12] multiblock lock lost per lane, [16] tag mismatch, [20:17] lane clock stopped per lane
   * - 0x02C
     - PEAK_MODE
     - RW
     - 0
     - [0] LOCAL, list local maxima only. Sampled at START
   * - 0x030
     - POWER_F_LO
     - RO
     - 0
     - [31:0] forward power P\ :sub:`f` [31:0]
   * - 0x034
     - POWER_F_HI
     - RO
     - 0
     - [15:0] P\ :sub:`f` [47:32]
   * - 0x038
     - POWER_R_LO
     - RO
     - 0
     - [31:0] reverse power P\ :sub:`r` [31:0]
   * - 0x03C
     - POWER_R_HI
     - RO
     - 0
     - [15:0] P\ :sub:`r` [47:32]
   * - 0x040 + 16i
     - PEAK_LAG[i]
     - RO
     - 0
     - [8:0] lag of entry i (i = 0 to 3, entry 0 the largest)
   * - 0x044 + 16i
     - PEAK_MAG_LO[i]
     - RO
     - 0
     - [31:0] magnitude M [31:0] of entry i
   * - 0x048 + 16i
     - PEAK_MAG_HI[i]
     - RO
     - 0
     - [15:0] M [47:32] of entry i
   * - 0x04C
     - PEAK_STATUS
     - RO
     - 0
     - [3:0] VALID, bit i for entry i, [4] LOCAL as sampled at the last START
   * - 0x2000 to 0x3FFC
     - ACC window
     - RO
     -
     - Lag k at 0x2000 + 16k: +0 re[31:0], +4 re[47:32] sign-extended, +8 im[31:0], +0xC im[47:32] sign-extended
   * - 0x8000 to 0xFFFC
     - CAPTURE window
     - RO
     -
     - Bank b, row r, word j at 0x8000 + 0x1000 b + 16 r + 4 j gives bits [32j + 31 : 32j] of that memory word. Banks 0 to 3 are forward F0 to F3, banks 4 to 7 reverse R0 to R3

Field notes
-----------

* The snapshot index counts from 0 for the first snapshot of a sequence and keeps its last value when the sequence ends.
* LINK_STATUS shows the lane status after its synchronizers, two to three core cycles late. The lane-side overflow bit is sticky in the lane domain until that buffer's next reset. It is set when the writer's fill against its late copy of the read pointer reaches eleven, which only a real overwrite of an unread word can give, so a working link keeps it at 0. It is a diagnostic and never drops the link.
* DROP_CAUSE records every condition found at the read that dropped the link. A buffer reset request (a lane or core reset) drops the link at once and sets both lock-lost bits of that lane. A lane reset whose lock bits drop the link first, at core edge 3, sets one or both of them, because each lock bit has its own synchronizer stage.
* A lane clock that stops while the link is up drops the link at once. The pointer of a running lane moves at least every 4 core cycles at 1.0625 GHz and 5 at 1.25 GHz, and a lane whose pointer has held one cycle longer counts as stopped. The link drops within 9 core cycles of the stopped lane's last clock edge at 1.0625 GHz and within 10 at 1.25 GHz. DROP_CAUSE then records the stopped bits and the lock-lost bits only, never an underflow, overflow or tag mismatch, so a single stopped lane N shows bit 17 + N alone. The stop is seen before that lane underflows when RBD follows the rule.
* POWER_* hold the sums over every captured sample of the sequence, Q1.11 values, I² + Q². They are cleared at START.
* The peak pass starts by clearing the list, so PEAK_LAG, PEAK_MAG_* and PEAK_STATUS.VALID read 0 until entries are written. The list and PEAK_STATUS are the result of the last sequence while STATUS.DONE is 1. An entry whose VALID bit is 0 reads lag 0 and magnitude 0.
* PEAK_MODE is a sequence setting like CAPLEN and SNAPSHOTS. It is kept apart from CTRL because link software rewrites CTRL whole after a link drop. PEAK_STATUS.LOCAL tells firmware which rule made the list that it reads.
* PEAK_STATUS sits in the free fourth word of entry 0, so the read path keeps its two levels of eight-way selection. The fourth words of entries 1 to 3 (0x05C, 0x06C, 0x07C) still read 0.
* The ACC window holds C[k] of the last completed correlation. The CAPTURE window holds the last captured snapshot. Rows beyond N / 16 keep older data.
* A 48-bit value is read as two words. While BUSY is 1 the halves can come from different cycles.


Sequences
=========

A write of 1 to START.[0] while BUSY is 0 begins a sequence of S snapshots of N samples per stream, with S and N sampled at that moment. BUSY rises, DONE and ABORTED clear, and the power sums clear. Each snapshot waits for the next beat 0 while the link is up, captures N / 4 words per stream, and is correlated into the accumulators. After the last snapshot the peak pass runs, then DONE is set in STATUS and raised in IRQ_STATUS, and BUSY falls. BUSY stays 1 until DONE or ABORTED reads as 1, so a poll never sees a sequence that is neither busy nor ended. In the one core cycle before DONE or ABORTED is set, STATUS reads BUSY = 1 with phase 0, which firmware takes as the end of the sequence.

If the link drops during a capture (also while waiting for its first beat 0), the sequence aborts. BUSY falls, ABORTED is set, ABORT is raised, DONE is not raised and the results are invalid. A link drop during correlation or the peak pass does not abort, and the next capture waits for the link to come up again. A START while the link is down waits for the next release.

A sequence with N = 4,096 and S = 1 takes at most 530,000 core cycles from the START write to ``irq`` (with DONE enabled), at full stream rate.

Correlation result
------------------

For lags k = 0 to 511, C[k] is the sum over the snapshots and over n = 0 to N − 1 of r[n] · conj(f[n − k]), with f[i] = 0 for i < 0. Each component is first rounded half to even and saturated from Q1.15 to Q1.11 (y = x / 16 rounded, limited to −2,048 to 2,047). With r = (rr, ri) and f = (fr, fi), the real part adds rr·fr + ri·fi and the imaginary part ri·fr − rr·fi, in 48-bit two's complement.

For each lag k the magnitude is M[k] = max(\|re\|, \|im\|) + (min(\|re\|, \|im\|) >> 1), 48 bits unsigned. The peak list holds four entries, largest M first, and on equal M the lower lag ranks first. Which lags may enter depends on PEAK_MODE.LOCAL as sampled at START:

* LOCAL = 0: every lag may enter, so the list holds the four largest M over all 512 lags, and all four entries are valid after the pass. This is the release 1.0 list, bit for bit.
* LOCAL = 1: only a local maximum may enter. A maximum is a run of one or more consecutive lags of equal M whose neighbours on both sides are lower. M[−1] and M[512] count as lower than every value, because the lags are a line and not a circle. The run enters once, at its lowest lag, with its M.

With LOCAL = 1 the list can hold fewer than four entries. A non-decreasing M over all lags has exactly one maximum (the last run), and a constant M has one at lag 0. Some examples of M over lags 9 to 13 inside a longer sequence, with lower values on both sides:

========================  =================================================
M at lags 9 to 13         Entries from these lags
========================  =================================================
3, 8, 8, 9, 2             lag 12 only. The run 8, 8 lies on a rising slope
3, 9, 9, 9, 2             lag 10, the lowest lag of the plateau
3, 9, 5, 5, 2             lag 10 only. The run 5, 5 lies on a falling slope
3, 9, 2, 9, 2             lags 10 and 12, in lag order when their M are equal
========================  =================================================

A run that starts at lag 0 is a maximum when the lag after it is lower, since M[−1] is taken as lower. A flat start followed by a rise therefore lists nothing. An entry at lag 0 or lag 511 may be the flank of a reflection that lies outside the lag range (before the coupler or beyond 511 samples of delay), and firmware should not take it as a peak without that check.

With LOCAL = 1 the peak pass takes two more core cycles than with LOCAL = 0.


Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Register access while BUSY is 1
     - Served normally
   * - Memory-window access while BUSY is 1
     - ERROR. The access never reaches the memories, and the sequence is not disturbed
   * - Memory-window read while BUSY is 0
     - Served. A START cannot arrive during it, because the bridge carries one access at a time
   * - START while BUSY is 1
     - Ignored, OKAY
   * - Write of 0 to START.[0]
     - No effect, OKAY
   * - CTRL, RBD, CAPLEN, SNAPSHOTS or PEAK_MODE written while BUSY is 1
     - The register takes the value at once and reads it back. CAPLEN, SNAPSHOTS and PEAK_MODE are sampled at START, so the running sequence is unaffected and PEAK_STATUS.LOCAL keeps the sampled value
   * - CTRL written whole
     - PEAK_MODE is unchanged
   * - RBD written during a release countdown
     - Applies from the next countdown
   * - LINK_EN cleared during a countdown
     - The countdown stops without a release or RELEASE_FAIL
   * - LINK_EN cleared while the link is up
     - The link stays up. No new release happens after the next drop until LINK_EN is set again
   * - IRQ_STATUS or DROP_CAUSE bit cleared in the same core cycle as a new event of that bit
     - The event wins and the bit stays 1
   * - ``sysref`` rising edge during a release countdown
     - Ignored
   * - ``sysref`` rising edge while the link is up, or while LINK_EN is 0
     - Ignored
   * - Two lags with equal magnitude in the peak list
     - The lower lag ranks first
   * - Link drop and the last captured word in the same cycle
     - The drop wins and the sequence aborts
   * - Any access that reaches the core while it is in reset
     - ERROR
   * - AHB address phase while ``hresetn`` is low
     - Not accepted. ``hreadyout`` stays 1


Resets
======

The minimum length of each reset is given in the specification, section "Minimum lengths". No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Outcome at the ports and registers
   * - ``lane_rst_nN``
     - ``lane_dataN`` is ignored. The lane's block and multiblock lock bits fall. If the link is up it drops (LINK_DROP, the lock-lost bits of lane N as section "Field notes" gives them), a running capture aborts, and ``dpd_valid`` stays low until the lane has relocked and the next SYSREF edge releases again with the same latency. The other lanes, the registers and the AHB side are unaffected
   * - ``core_rst_n``
     - All registers return to their reset values and ``irq`` falls. ``sysref`` is ignored, ``dpd_valid`` and ``dpd_mb_start`` are 0 from the second core edge of the reset, a running sequence stops without an interrupt, and AHB accesses end with ERROR. The lanes keep their lock, and their words are discarded until the link is released again. Memory contents are kept but are invalid
   * - ``hresetn``
     - No AHB transfer is accepted, ``hreadyout`` is 1 and ``irq`` is 0. No register access is invented or repeated in the core. The core domain keeps running, and a sequence or the stream continues

Assertion at any phase
----------------------

Every reset pin may fall at any time. Its reset synchronizer passes the assertion on at once, and the registers behind it, which have synchronous resets, take it at the next edge of their clock. A pin that falls just before that edge can be missed there and is then taken one edge later, by each register on its own, so registers of one domain can take one fall at different edges. Every outcome below holds whichever edge each register takes. Edges are counted from the pin, so edge 1 is the first edge of the clock after it falls.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Output
     - Around the assertion
   * - ``core_rst_n``
     - ``dpd_valid``, ``dpd_mb_start``
     - At ``core_clk`` edge 1 each shows its next value or 0, and from edge 2 both are 0 until the link is released again. A beat that leaves with ``dpd_valid`` high is always a whole beat of a word read before the reset, because ``dpd_data`` has no reset. The reset can cut a word after its beat 0. At edge 1 ``dpd_mb_start`` can be high with ``dpd_valid`` low
   * - ``core_rst_n``
     - ``hreadyout``, ``hresp``
     - Not reset. An access in flight ends with its own response if the core answered it before the reset, and otherwise with ERROR, within the wait states above. The ERROR keeps its two-cycle form
   * - ``core_rst_n``
     - ``irq``
     - 0 from the fourth ``hclk`` edge after ``core_clk`` edge 2, and stays 0 for the rest of the reset
   * - ``hresetn``
     - ``hreadyout``, ``hresp``
     - At ``hclk`` edge 1 they show their next values or 1 and 0, and from edge 2 ``hreadyout`` is 1 and ``hresp`` is 0. A data phase in flight is abandoned
   * - ``hresetn``
     - ``irq``
     - 0 from ``hclk`` edge 2
   * - ``hresetn``
     - ``dpd_valid``, ``dpd_mb_start``
     - Not affected
   * - ``lane_rst_nN``
     - ``dpd_valid``, ``dpd_mb_start``
     - The lane's lock bits and its buffer reset request reach the core through synchronizers, and the link drops at ``core_clk`` edge 3, 4 or 5 (edge 3 when ``lane_clkN`` rises before edge 1). Words read before the drop leave whole, the last of them by edge 8, and then ``dpd_valid`` stays 0 until the next release

Rules for the top level
-----------------------

The block behaves as above only if the top keeps these rules.

* Each reset pin stays low for at least its minimum length, which is a whole number of cycles of its own clock. The table gives the same length in the other clocks, which run the reset's handshakes, and gives both grades' figures where they differ. The derivation is in the specification, section "Minimum lengths".
* All six clocks run at their stated periods for the whole of every assertion, and each lane clock also for three of its cycles after ``core_rst_n`` rises. A clock that stops leaves the buffer handshake, the bridge or the interrupt crossing unfinished, and a lane clock that stops before the lane's first write after a buffer reset is not seen. At other times a lane clock may stop for any length (release 1.3), and the link drops or fails its release as above.
* ``core_clk`` runs at its stated period while the link is up. A stop can send words that the writer overwrote with ``dpd_valid`` high, and can set DROP_CAUSE[16] alone.
* ``hresetn`` rises just after an ``hclk`` edge, within its input delay, because the address-phase register takes it as a synchronous reset. ``core_rst_n`` and ``lane_rst_nN`` may rise at any time.
* ``test_mode`` stays 0 in functional use, because while it is 1 each reset bypasses its synchronizer.
* The DPD block takes ``dpd_mb_start`` only together with ``dpd_valid``, and takes a word whose beat 1 does not follow as the end of the stream.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Reset
     - Minimum
     - ``core_clk`` at 941 ps
     - ``core_clk`` at 800 ps
     - ``lane_clkN``
     - ``hclk``
   * - ``lane_rst_nN``
     - 86.8 ns
     - 92.2
     - 108.5
     - 32
     - 34.7
   * - ``core_rst_n``
     - 90.3 ns at 941 ps, 76.8 ns at 800 ps
     - 96
     - 96
     - 33.3 at 941 ps, 28.3 at 800 ps
     - 36.1 at 941 ps, 30.7 at 800 ps
   * - ``hresetn``
     - 80 ns
     - 85.0
     - 100
     - 29.5
     - 32
