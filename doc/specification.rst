=========================
Shanxi-RLM specification
=========================

Shanxi-RLM is the antenna-line reflection monitor of the radio unit's digital front end. Four JESD204C lanes bring forward and reverse coupler samples from the PHY. The block releases them with a fixed latency as a 128-bit stream to the DPD adaptation block, and it measures the line by correlating reverse against forward samples over 512 lags. Firmware reads the correlation, two power sums and a four-entry peak list over AHB-Lite and fits return loss and fault distance from them.

The block is hardened as one flat level, ``shanxi_rlm``, in ASAP7 at SS, 0.63 V and 100 C. At about 48,000 instances one level lays out quickly and signs off within the machine's memory, so a partition would add abstracts and shared budgets for no gain.

The block comes in two grades of ``core_clk``, with the same lane and fabric clocks. The 1.0625 GHz grade (941 ps) is the released layout of release 1.1. The 1.25 GHz grade (800 ps) is a new layout of the 1.1 function for the same slot, and both grades ship together as release 1.2 (commit 914ac54, run record ``runs/release_1_2.rst``). Figures that differ between the grades are given for each where they are derived, and section `The 1.25 GHz grade`_ describes how the faster grade is built. Release 1.3 makes the link safe against a lane clock that stops, as a functional ECO on the layouts of both grades (section `Release 1.3, a lane clock that stops`_). Release 1.4 lays the 1.3 function out afresh at both grades with spare cells and a metal-programmable ID (section `Release 1.4, a respin base with spare cells`_), and release 1.5 mends the registers that could take a reset's fall at different edges and lays both grades out afresh again (section `Release 1.5, one outcome at every reset edge`_).

What is seen at the ports and registers is given in the interface specification (document "Shanxi-RLM interface"). This document gives the structure, the derivations behind the main sizes and margins, the clocking and the floorplan.


Data flow
=========

Samples enter at the west edge, cross the die as a stream and leave at the east edge. The capture unit taps the stream at mid-die, and the correlator works from the capture memories while the stream keeps running.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Unit (module)
     - Clock
     - Function
   * - ``rlm_lane_rx`` x4
     - ``lane_clkN``
     - Input register, 66-position block aligner, block lock, descrambler, multiblock lock and the write side of the buffer
   * - ``rlm_elastic_buffer`` x4
     - ``lane_clkN`` and ``core_clk``
     - Eight entries of 64 data bits and a tag, Gray write and read pointers, core-side head register
   * - ``rlm_release``
     - ``core_clk``
     - SYSREF port register, release countdown, read pacer, lockstep read of the four lanes, link state
   * - ``rlm_stream``
     - ``core_clk``
     - Split of each 256-bit read into two beats, mid-die register, east registers
   * - ``rlm_capture``
     - ``core_clk``, gated
     - Writes beats into the eight capture memories
   * - ``rlm_correlator``, ``rlm_lag_lane`` x LAG_LANES
     - ``core_clk``, gated
     - Lag loop, forward read and align, rounding to Q1.11, complex multiply, 48-bit read-modify-write
   * - ``rlm_power``
     - ``core_clk``, gated
     - Forward and reverse power sums of 48 bits
   * - ``rlm_peak``
     - ``core_clk``, gated
     - Four largest lag magnitudes, or four largest local maxima, with their lags
   * - ``rlm_ahb_slave``, ``rlm_bridge``
     - ``hclk`` and ``core_clk``
     - AHB-Lite slave and the request and acknowledge handshake into the core domain
   * - ``rlm_regs``
     - ``core_clk``
     - Control, status, interrupt sources, memory windows
   * - wrappers
     -
     - ``rlm_sync``, ``rlm_reset_sync``, ``rlm_clock_gate``, ``rlm_sram_capture``, ``rlm_sram_acc``, ``rlm_round_sat``

Each lane carries 64 payload bits per lane clock, so the four lanes bring 256 bits, which are four complex samples of each stream. Lanes 0 and 1 carry forward samples and lanes 2 and 3 reverse samples. The stream carries them as two beats in consecutive core cycles. Beat 0 holds the four forward samples and beat 1 the four reverse samples of the same sample times, so one beat is also one capture-memory word. At 737.28 M beats/s the valid duty is 69.4% on a 1,062.5 MHz clock and 59.0% on a 1,250 MHz clock.


Lane receiver
=============

Each lane registers its 66-bit word on every lane clock and keeps the previous word beside it. The aligner takes the 66-bit window at bit offset *s* (0 to 65) of the 132-bit pair. The receiver locks after 64 consecutive valid sync headers, drops lock after 16 invalid headers in one of the consecutive windows of 64 that start at the lock, and slips *s* by one on an invalid header while unlocked.

The descrambler is self-synchronizing (1 + x^39 + x^58) over the payload stream, bit 0 first, so it needs no reset. A multiblock is 32 blocks. Multiblock lock comes after the pilot (sync bits 0, 0, 0, 0, 1 ending the multiblock) is seen twice 32 blocks apart, and it is lost after two missed pilots in a row or with block lock. Only the pilot is checked in the sync-bit stream.

While in multiblock lock every block is written into the buffer, and the first block of each multiblock carries the tag. For every *s* the block is written into the buffer four lane cycles after the edge that registers the lane word holding its first bit.

From release 1.3 the tag marks only a confirmed boundary until the lane side sees the link up. The first block of a multiblock is confirmed when the pilot check just before it passed and at least one pilot check has passed since the lane gained multiblock lock. The boundary right after the lock is therefore never tagged before release. Once the lane side sees the link up, every first block carries the tag as before, so one missed pilot still keeps a running link up. Section `Release 1.3, a lane clock that stops`_ gives the reasons.


Elastic buffer
==============

Each buffer has eight entries of 65 bits in lane-domain flops, a 4-bit Gray write pointer and a 4-bit Gray read pointer. Each pointer crosses through a two-stage synchronizer. The core side computes the exact fill from the synchronized write pointer and loads the oldest entry into a head register once the fill is at least one. The entry is then stable, because the writer will not reach it again for another eight words.

The writer never stops on a full flag of its own. Its copy of the read pointer is one to two words old, and at four words of skew it would see a full buffer while the reader still waits for the latest lane. Overflow is judged on the core side, where the read pointer is exact (fill of eight or more while the link is up).

The lane side keeps a sticky overflow status, counted only while the link is up. Its copy of the read pointer runs up to three words behind the reader, so a threshold of eight would read high whenever the true fill of an early lane reaches 6 or 7, which is normal at the chosen release delay. We set the bit only when the write pointer less the synchronized read pointer is eleven or more, which is certainly an overwrite of an unread word. It is a diagnostic and never drops the link. The core-side overflow bit in DROP_CAUSE is the one that counts.

The core side cannot see an overflow that happens while ``core_clk`` is stopped. After a stop that lets a lane's fill reach 9 to 13 without wrapping, the full flag rises only once the synchronized write pointer has caught up after the restart. The first word read after the restart can then carry the block eight words later than due with ``dpd_valid`` high before the link drops on the core-side overflow, and DROP_CAUSE can show the tag mismatch bit beside the overflow bits or alone (0x10000). A stop longer than about 16 words less a lane's fill wraps the 4-bit core-side fill, and the link may then stay up and stream words from 16 words later. Only the lane-side overflow status shows this case. The interface specification requires ``core_clk`` to run while the link is up (section "Rules for the top level"), and we list both cases as known weaknesses.

Releases 1.0, 1.1 and 1.2 have a weakness with a lane clock that stops for about a multiple of 32 words, give or take two. The lane stays in block lock and in multiblock lock with its block count shifted, because no header is seen while the clock is stopped. The link drops on the underflow, but a release that comes before the lane has missed its second pilot pairs that lane's words with the others at a wrong block, and the stream then carries wrong data with ``dpd_valid`` high. Release 1.3 removes the weakness (section `Release 1.3, a lane clock that stops`_). The stopped-clock case of ``link_errors`` holds a lane clock for 100 core cycles, which is about 29.5 words at 800 ps, and at that grade it failed this way with seeds 3, 4, 9, 14 and 16, which are not among the twelve runs. Seeds 1 and 2 and every seed tried at 941 ps passed.


Release
=======

Before release each core-side reader discards words until its oldest word is tagged, and then holds it. When the core sees eight unread words in a holding lane, it gives the held word up and searches again, because the writer is about to overwrite it.

The SYSREF port register samples ``sysref`` on every core edge. Let E0 be the first edge at which it shows 1 (after 0) while the block waits (LINK_EN set, link down, no countdown running). The release instant is the edge R = E0 + 1 + RBD. If every lane is in block and multiblock lock and holds a tagged word at R, the link comes up and the four tagged words are read. Before release a lane out of multiblock lock lets its held word go and discards what its buffer still holds, because it writes nothing new and the held word would go stale. Otherwise the release fails, RELEASE_FAIL is raised, and the next SYSREF rising edge starts a new countdown. RBD is sampled when the countdown starts.

Release window
--------------

The release works after every reset only if R always falls after the latest lane holds its tagged word and before any lane gives up or overflows. The terms are these.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Term
     - Value
   * - Word period T\ :sub:`w`
     - 2,712.7 ps (2.882 core cycles at 1.0625 GHz, 3.391 at 1.25 GHz)
   * - Core period T\ :sub:`c`
     - 941.2 ps at 1.0625 GHz, 800 ps at 1.25 GHz
   * - Arrival spread of the tagged block at the pins, lane skew and clock phases included (σ)
     - 4 words, 10,851 ps
   * - Spread of the Gray bus delay d over the four lanes and the corners (Δd)
     - 400 ps budget
   * - Phase of the first synchronizer stage against the write, metastability included
     - 0 to 1 core cycle
   * - First stage to release decision (second stage, head register, release logic)
     - 3 core edges
   * - Lag of a pacer strobe behind the ideal word time
     - 0 to 1 core cycle

Here d is the time from a lane clock edge at its pin to the arrival of the Gray pointer at the first stage, less the insertion delay of ``core_clk`` at that stage. Its constant part folds into the link delay, so only its spread Δd costs window. We budget 400 ps because the source registers sit beside the first stages and the lane and core trees scale alike between corners. The Gray bus script measures d at SS, and the measured spread replaces this budget (see `Measured figures`_).

Let t\ :sub:`0` be the earliest write of the tagged block into any buffer, with d at its smallest. The latest lane writes by t\ :sub:`0` + σ, and its word is held at most Δd + T\ :sub:`c` + 3 T\ :sub:`c` later, so

  R ≥ t\ :sub:`0` + σ + Δd + 4 T\ :sub:`c`,

which is t\ :sub:`0` + 15,015 ps at 1.0625 GHz and t\ :sub:`0` + 14,451 ps at 1.25 GHz.

Word n of the multiblock is read at S\ :sub:`n` = R + ceil(C n / W) core edges, where the pacer reads W words in C core cycles (section `Read pacer`_). W / C is the ratio of the two clocks, so S\ :sub:`n` is never more than one core cycle after R + n T\ :sub:`w`. The core-side full flag of the earliest lane is seen no earlier than t\ :sub:`0` + (n + 7) T\ :sub:`w` + 3 T\ :sub:`c`, and every strobe must come at least one edge before that, so

  R ≤ t\ :sub:`0` + 7 T\ :sub:`w` + T\ :sub:`c`,

which is t\ :sub:`0` + 19,930 ps at 1.0625 GHz and t\ :sub:`0` + 19,789 ps at 1.25 GHz. The same bound covers the give-up before release, which is one edge later. The window is 3 T\ :sub:`w` − 3 T\ :sub:`c` − Δd.

===========================  ==========================  ==========================
Δd                           Window at 1.0625 GHz        Window at 1.25 GHz
===========================  ==========================  ==========================
0 ps                         5.65 cycles (1.96 words)    7.17 cycles (2.12 words)
400 ps (budget)              5.22 cycles (1.81 words)    6.67 cycles (1.97 words)
850 ps (Gray delay limit)    4.74 cycles (1.65 words)    6.11 cycles (1.80 words)
===========================  ==========================  ==========================

With the 400 ps budget the window is 4,914 ps at 1.0625 GHz, so at least five consecutive RBD values work, and 5,338 ps at 1.25 GHz, where at least six work. The faster clock widens the window because its three core cycles of delay are shorter. The eighth entry is what sets the upper bound, and the requirements fix the buffer at eight entries.

Choosing RBD
------------

The link delay D is the time from E0 to t\ :sub:`0`, and the interface specification gives t\ :sub:`0` at the pins (section "SYSREF and release"). It is fixed for a board, because the transmitter aligns its multiblocks to SYSREF, and the testbench takes it from its lane model plus the receiver's fixed pipeline. Since R = E0 + (1 + RBD) T\ :sub:`c`, the window above becomes a range of RBD, and we choose RBD near its middle. RBD counts core cycles, so each grade has a rule of its own, and firmware picks the rule by the ID register (interface specification, section "SYSREF and release").

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - 1.0625 GHz
     - 1.25 GHz
   * - Window
     - D / T\ :sub:`c` + 14.95 ≤ RBD ≤ D / T\ :sub:`c` + 20.18
     - D / T\ :sub:`c` + 17.06 ≤ RBD ≤ D / T\ :sub:`c` + 23.74
   * - Rule
     - RBD = floor(D / T\ :sub:`c`) + 18
     - RBD = floor(D / T\ :sub:`c`) + 21
   * - Least margin to the lower bound
     - 2.05 core cycles (1,926 ps)
     - 2.94 core cycles (2,349 ps)
   * - Least margin to the upper bound
     - 2.18 core cycles (2,048 ps)
     - 2.74 core cycles (2,189 ps)

A rule used at the wrong grade can miss the window. With D = 8,000 ps the 1.0625 GHz rule gives 26, below the 1.25 GHz window of 27.06 to 33.74, and the 1.25 GHz rule gives 31, above the 1.0625 GHz window of 23.45 to 28.68. RBD has 10 bits, so D may be up to about 1,000 core cycles at either grade.


Stream and latency
==================

Per-beat latency
----------------

The read register takes the four head registers at the read edge. Beat 0 goes from there straight into the mid-die register, while beat 1 waits one cycle in the split register. Both then pass the east register and the output register at the east pins. The latency is counted per beat, from the release instant to the output register.

=====================================================  ======================
Event                                                  Core edge
=====================================================  ======================
SYSREF first seen in its port register                 E0
Release, word 0 read                                   R = E0 + 1 + RBD
Word n read                                            S\ :sub:`n` = R + ceil(C n / W)
Beat 0 of word n in the mid-die register (tap)         S\ :sub:`n` + 1
Beat 0 of word n in the output register                S\ :sub:`n` + 3
Beat 1 of word n in the output register                S\ :sub:`n` + 4
=====================================================  ======================

Beat 0 arrives 3 edges and beat 1 4 edges after its read, one under the limit of 5. That is 2.82 ns and 3.76 ns at 1.0625 GHz, and 2.4 ns and 3.2 ns at 1.25 GHz. Nothing in this path depends on lane skew or clock phase, so the latency is the same after every reset.

Read pacer
----------

After release, reads happen only on the strobes of a rational pacer. Its accumulator starts at 0 at R and adds the step W on every later edge. When it reaches the modulus C or more it subtracts C and that edge is a strobe. This places word n at S\ :sub:`n` as above, which averages 368.64 MHz. W / C is the lane word rate over the core clock in lowest terms.

======================================  ===============================  ===============================
Pacer                                   1.0625 GHz                       1.25 GHz
======================================  ===============================  ===============================
Step W, modulus C                       18,432, 53,125                   4,608, 15,625
Strobes apart                           2 or 3 edges                     3 or 4 edges
Strobes of each spacing per W words     2,171 and 16,261                 2,807 and 1,801
Idle cycles between beat pairs          0 or 1                           1 or 2
======================================  ===============================  ===============================

``dpd_valid`` marks every beat in both grades, so the wider gaps of the 1.25 GHz grade need nothing new from the DPD block.

Because S\ :sub:`n` depends on R and n alone, and R is a fixed number of edges after SYSREF, the output edge of every later word is fixed too, not only that of the first. A reader that read whenever every lane had a word would instead read each word when it became visible, and that moves with the clock phases by a cycle from one reset to the next. The window above guarantees that every lane has word n at S\ :sub:`n` and never reaches eight unread words.

At a strobe every lane must hold a word and the four tags must agree. An empty lane, disagreeing tags, a core-side overflow, or loss of block or multiblock lock on any lane drops the link.

Frequency offset
----------------

The pacer assumes the exact ratio W / C, as when the lane and core clocks come from one reference. With a sustained offset δ between them the buffer phase drifts by δ words per word and uses up the margin left on one side of the window. At the chosen RBD and four words of skew that margin is at least 1,926 ps (0.71 words) on either side at 1.0625 GHz and 2,189 ps (0.81 words) at 1.25 GHz.

=============  ========================================  ========================================
Offset         Words until the link drops, 1.0625 GHz    Words until the link drops, 1.25 GHz
=============  ========================================  ========================================
1 ppm          about 710,000 (1.9 ms)                    about 810,000 (2.2 ms)
100 ppm        about 7,100 (19 µs, 220 multiblocks)      about 8,100 (22 µs, 250 multiblocks)
=============  ========================================  ========================================

With smaller skew the underflow side gains up to four words. When the margin is used up the link drops with an underflow or a core-side overflow, raises LINK_DROP, and releases again at the next SYSREF edge. The block does not correct a sustained offset, so with unlocked clocks the stream breaks every few thousand words.

The same arithmetic binds the testbench. Rounding both clock periods to whole picoseconds makes an offset of about 308 ppm at 1.0625 GHz (2,713 and 941 ps), which drops the link after about 2,300 words at four words of skew, and about 120 ppm at 1.25 GHz (2,713 and 800 ps), which drops it after about 6,700. The core period that sign-off passes to the testbench is rounded as well (0.941 ns for 941.18 ps), and a lane period set on its own would then be 187.5 ppm off the pacer. The testbench therefore derives the lane period from the core period it is given and the grade's ratio (lane period = core period × C / W), which keeps the long-run ratio exact at both grades.

The testbench checks the pacer against the clocks it drives, not against the grade's constants. Every read must lag its ideal time n T\ :sub:`w` / T\ :sub:`c` by 0 to 1 core cycle, consecutive reads must be as many core edges apart as one word period holds or one more, and a line fitted to the lags over the longest stream must give the word rate within 1 ppm. The ``workload`` run compares 205,635 words in one stream at 1.0625 GHz and 177,076 at 1.25 GHz. In ``link_errors`` one lane runs 2% fast until the link drops, and the run checks that the drop comes at the first strobe of word n at which that lane has written word n + 7 more than three core cycles earlier, within one word. The margin m of that lane to the upper edge of the window over the offset δ gives the earliest word of the drop, and the drop comes one to two core cycles of drift later (at seed 1, 217 words against m / δ = 196 at 1.0625 GHz and 207 against 184 at 1.25 GHz).


Capture
=======

START begins a sequence of S snapshots (SNAPSHOTS + 1) of N samples per stream (N = 256 × (CAPLEN + 1)). Both values are sampled at START. For each snapshot the capture unit waits for the next beat 0 while the link is up and then writes N/4 words per stream.

* Word m of the forward stream goes to forward bank (m mod 4), row (m div 4).
* Word m of the reverse stream goes to reverse bank (m mod 4), row (m div 4).
* Sample i of a stream is in word (i div 4) at position (i mod 4).

The four-way interleave lets the correlator read two consecutive forward words in one cycle from two single-port memories.


Correlator
==========

Schedule
--------

After each capture the correlator computes, for lags k = 0 to 511,

  C[k] += sum over n of r[n] · conj(f[n − k]), with f[i] = 0 for i < 0.

The loop is n outer and lag group a = 0 to 127 inner. In each cycle the four lag lanes take lags 4a to 4a + 3, which need f[n − 4a − 3] to f[n − 4a]. These lie in at most two consecutive forward words, so two different forward banks are read and aligned by n mod 4. The reverse word changes every fourth n and is read once.

The pipeline is about eight stages: bank read, align and round, two multiply stages, complex sum, accumulate with the memory word, and write. Accumulator word a is rewritten every cycle and read again 128 cycles later, far beyond the pipeline depth, so no bypass is needed. In the first snapshot the first update of each word adds to zero, so the memories need no clearing.

Snapshot time
-------------

Each cycle does one lag group, so one snapshot of N samples takes N × 128 correlation cycles. The goal is at most 530,000 core cycles for one 4,096-sample snapshot, counted from the START write to the done interrupt at full stream rate.

==========================================  ======================  ======================
Step (N = 4,096, S = 1), core cycles        1.0625 GHz              1.25 GHz
==========================================  ======================  ======================
START write across the bridge               about 7                 about 8
Capture armed, wait for the next beat 0     2 to 5                  2 to 6
Capture of 1,024 words                      2,950                   3,470
Hand-over to correlation                    about 5                 about 5
Correlation, 4,096 × 128                    524,288                 524,288
Pipeline drain                              about 10                about 10
Peak pass, one lag a cycle                  about 520               about 520
Interrupt to the ``irq`` pin                about 12                about 14
Total                                       about 527,800           about 528,300
Time                                        497 µs                  423 µs
==========================================  ======================  ======================

Capture waits for the stream, so its share of a snapshot grows with the core clock, and the two steps that cross between ``hclk`` and ``core_clk`` take a cycle or two more. The margin is about 2,200 cycles (0.4%) at 1.0625 GHz and about 1,700 cycles (0.3%) at 1.25 GHz. The peak pass takes two cycles more with LOCAL = 1. In general a sequence takes about S × (a N + 128 N + 20) + 540 cycles, where a = C / (4 W) is the capture's cycles per sample, 0.72 at 1.0625 GHz and 0.85 at 1.25 GHz. LAG_LANES = 2 is legal but doubles the correlation to 1,048,576 cycles, which misses the goal, so the design value is 4. Six regfiles deliver 384 bits a cycle, which holds at most four lags of 96 bits, so only 2 and 4 keep the fourteen macros.

Accumulator growth
------------------

============================================  ==========  ==================
Quantity                                      Bound       Bits
============================================  ==========  ==================
Q1.11 component                               2^11        12
Real or imaginary term (two products)         2^23        24 with sign
One 4,096-sample snapshot                     2^35        36 with sign
256 snapshots                                 2^43        45 with sign
Accumulator                                               48, three spare
Power sum, 2^20 samples of I² + Q²            2^43        44 of 48
Peak magnitude max + min / 2                  1.5 × 2^43  45 of 48
============================================  ==========  ==================


Power and peak
==============

The power unit adds I² + Q² of every captured forward and reverse sample, using the Q1.11 values, into two 48-bit unsigned sums that are cleared at START.

After the last snapshot the peak pass reads the 512 lags in order and computes M = max(\|re\|, \|im\|) + (min(\|re\|, \|im\|) >> 1) as a 48-bit unsigned value. It keeps a list of four entries sorted by M, largest first. A candidate of magnitude M\ :sub:`k` enters at position p, the number of valid entries with M ≥ M\ :sub:`k`, if p < 4, and the lower entries move down. Candidates arrive in lag order, so on equal magnitude the lower lag ranks first.

With PEAK_MODE.LOCAL = 0 every lag is a candidate, which is the release 1.0 list. With LOCAL = 1 only the lowest lag of each local maximum is a candidate. A reflection spreads over neighbouring lags, because the stream runs at 1,474.56 Msps and the coupler path is band limited, so one strong reflection at lag k fills the 1.0 list with k − 1 to k + 2 and a weaker second reflection further down the line is never listed. The local list holds distinct reflections, which is what firmware needs to fit fault distance.

Peak pipeline
-------------

==============  ===============================================================
Stage           Registers
==============  ===============================================================
Read            Accumulator word of four lags, three edges after the request
Absolute        \|re\|, \|im\|
Order           larger, smaller / 2
Raw magnitude   M[k] and its lag, for the run judge
Candidate       M and lag of the candidate, its valid flag
Insert          Four entries, lag, M and valid
==============  ===============================================================

The run judge compares the raw magnitude with the current run (its M, its lowest lag and a rising flag). Equal values extend the run. A higher value ends the run without a maximum and starts a rising one, and a lower value ends it as a maximum if it was rising and starts a falling one. Lag 0 always starts a rising run, and the run that holds lag 511 is judged one cycle after it, as if M[512] were lower. Both 48-bit compares read registers on both sides, like the insert compare, so the pass fits the 941 ps cycle. At 800 ps the insert compare is among the paths of section `Timing at 800 ps`_.

The candidate stage is the 1.0 magnitude register. With LOCAL = 0 it takes M[k] straight from the adder, exactly as in 1.0, and with LOCAL = 1 it takes the judged run. So the 1.0 insert logic is kept whole, which keeps the change on the released layout small. The pass clears the entries, their lags and magnitudes with their valid bits, so no entry of an earlier sequence survives into a shorter list.

PEAK_MODE and its copy taken at START are in the register block on the ungated ``core_clk``. The correlator gate is shut while the block is idle and during capture, so a flop behind it would miss a write at idle, and a copy taken at the first gated edge, about 2,950 cycles into a 4,096-sample sequence, would take a write made during capture into the running sequence. The copy does not change while BUSY is 1, because START is ignored then. The new flops of the peak unit run on the correlator gate's clock with synchronous resets, like the rest of the unit.

Register choices of release 1.1
-------------------------------

* PEAK_MODE takes 0x02C, the free word after DROP_CAUSE. It is not a CTRL field, because link software writes CTRL whole to restart the link and would clear it.
* PEAK_STATUS takes 0x04C, the free fourth word of entry 0. The valid bits do not go into PEAK_LAG, because a bit there would change a 1.0 read (0x00000105 would read 0x80000105).
* The ID value steps from 0x524C4D01 to 0x524C4D02. Bits [3:0] count revisions of the function, and bits [7:4] name the grade (section `The 1.25 GHz grade`_).
* LOCAL = 1 adds two cycles to the pass, and a full sequence at N = 4,096 and S = 1 stays about 2,200 cycles inside its goal (about 1,700 at 1.25 GHz).


Fixed point
===========

Samples are Q1.15 on the links. Before each multiply, in the correlator and in the power unit, each component is resized to Q1.11 with rounding to nearest and saturation, as the IEEE fixed_generic_pkg reference describes for resize with fixed_round and fixed_saturate (section "RESIZE Functions"). A tie goes up only when the kept LSB is odd, which is round half to even, and a result above the largest code is replaced by it. Following "Fixed-point with fixed_pkg" (section "Best practices") the formats are documented at every unit boundary, and its section "Saturation and rounding" gives the boundary cases that the tests must include.

In integers this is y = x / 16 rounded half to even, then limited to −2,048 to 2,047. Only +32,760 to +32,767 round to 2,048 and saturate to 2,047. The negative side never overflows.

==========  ===========  ========
Q1.15 in    x / 16       Q1.11
==========  ===========  ========
32,767      2,047.94     2,047
32,760      2,047.5      2,047
32,744      2,046.5      2,046
32,728      2,045.5      2,046
24          1.5          2
8           0.5          0
−8          −0.5         0
−9          −0.56        −1
−24         −1.5         −2
−32,760     −2,047.5     −2,048
−32,768     −2,048       −2,048
==========  ===========  ========

Products of two Q1.11 values are exact, and the sums are kept at full width (see `Accumulator growth`_), so no other rounding happens.


Link drops and aborts
=====================

After release the link drops when a strobe finds any of these:

* a lane with no word (underflow)
* tags that disagree
* a core-side overflow (eight or more unread words)
* loss of block lock or multiblock lock on any lane

A buffer reset request on any lane drops the link at once, without waiting for a strobe, and from release 1.3 so does a lane whose clock has stopped. On a drop the stream stops, all four buffers are flushed and their readers search again, DROP_CAUSE records what was found, LINK_DROP is raised, and the next SYSREF edge releases again with the same latency. Words read before the drop are still delivered. A lane that loses lock and relocks a multiblock later can never be paired with the others, because its reader has been flushed.

Words between a line error and the loss of block lock are passed on as received, because the link has no error correction.

While ``core_clk`` runs at its stated period, the tag comparison is a guard that no input at the pins raises alone. Each receiver writes one word into its buffer for every step of its multiblock count and tags the word at count 0, and the count runs on unchanged for as long as the multiblock lock holds. The buffers keep each lane's words in order, so four lanes released on tagged words and read in lockstep carry equal tags at every strobe until a lane loses lock or a word is lost. A lane whose multiblock boundary moves keeps its count, misses two pilots and drops the link for its multiblock lock alone. A writer that laps its reader is seen as a core-side overflow at that strobe or an earlier one. What the comparison catches alone is a count or a buffer entry disturbed inside the block, for example by an upset flop, which the pilot check would see only up to two multiblocks later. A stop of ``core_clk`` with the link up can also raise it alone (section `Elastic buffer`_). No run sets DROP_CAUSE[16]. The link error run moves one lane's boundary and checks that DROP_CAUSE shows that lane's multiblock lock alone.

A link drop while a snapshot is being captured, including the wait for its first beat, aborts the whole sequence. DONE is not raised. ABORTED and the ABORT interrupt are raised, the results are invalid, and the next START begins afresh at the first beat 0 after it. A drop during correlation or the peak pass does not abort, because the samples are already in the capture memories, and the next capture waits for the link to come up again.


Clocks
======

================================  ===============  ============================  =====================
Clock                             Source           Period                        Setup / hold margin
================================  ===============  ============================  =====================
``lane_clk0`` to ``lane_clk3``    PHY, west edge   2,712 ps                      80 / 10 ps
``core_clk``                      PLL, north edge  941 ps, 800 ps at 1.25 GHz    30 / 10 ps
``hclk``                          fabric, north    2,500 ps                      75 / 10 ps
================================  ===============  ============================  =====================

All six are mutually asynchronous. Setup and hold are timed at SS with 5% OCV, and hold also at FF. The typical-only SRAM views carry a 10% derate, so every slack that runs through a memory pin is an estimate. Every clock must have an insertion delay of at most 350 ps and a skew of at most 80 ps within its domain.

* ``core_clk`` is one tree from the middle of the north edge. It reaches about 6,000 flops and 20 macro clock pins (8 capture memories, and ``rclk`` and ``wclk`` on each of the six regfiles).
* The 131 port registers of ``core_clk`` (the SYSREF flop at the west edge, and the 130 DPD output registers at the east edge) must arrive within 30 ps of the mean arrival of all ``core_clk`` flops at SS and at FF, which is where the port budgets count from. The planned tree met this without a branch of their own (4.3 ps at SS and 10.0 ps at FF on the 1.0 layout by the clock check of commit c578891, which measures from that mean; the signed-off run's check read 6.9 and 6.3 ps from the port registers' own mean), so none was built. An ordinary 80 ps tree would leave the SYSREF flop about 79 ps from the mean, over the 47 ps (5% of the period, 40 ps at 800 ps) that sign-off allows for port registers.
* Each lane tree is local to its lane band, and the ``hclk`` tree to the north strip.
* The memories need 50 ps of input hold at every corner. Their clock pins hang on the register tree one level above the leaves, so they arrive one buffer delay before the registers that drive them. The remaining hold is repaired in the pin channels, with room for a few delay cells per input. This costs the write paths about 40 ps, and they have several hundred picoseconds to spare (estimate).

Crossings
---------

The crossings are the four Gray write-pointer buses (lane to core), the four Gray read-pointer buses (core to lane), buffer data read under the write pointer, lane status bits, the buffer reset requests, the bridge request and acknowledge with their held address and data, the interrupt level and the resets. Every one goes through ``rlm_sync``, two stages without reset, or is data held stable under such a synchronizer.

Each of the eight Gray buses must have an arrival spread across its bits of at most 200 ps, and a delay of at most 850 ps with the source insertion included. The source registers and first stages sit together at the border of each lane band, and no hold buffer may go onto these buses.

Timing at 800 ps
----------------

The 1.25 GHz grade changes only the period of ``core_clk``. The uncertainties, the 5% OCV, hold at FF, the skew and insertion limits, the Gray bus limits, the SLVT limit of 25% of instances, the port budgets in picoseconds and the shift mode at 100 MHz stay as above.

Release 1.0 had a worst setup slack of +85.7 ps at SS. The shorter period takes 141 ps from every register path of ``core_clk``, so that slack would be about −55 ps, and every path with less than 141 ps at 941 ps fails.

* The lag lanes' partial products and the power unit's partial sums held 1.0's ten worst paths (+85.7 to +99.2 ps).
* The peak unit's insert compare had +160 ps in 1.0, which leaves about +19 ps, and +58.2 ps on the 1.1 layout.
* Paths from the memories' outputs had at least +313 ps, so about +172 ps remain (estimate).
* The SYSREF and DPD port paths and the stream were not among 1.0's ten worst at SS, which shows only that they had more than +99 ps there. They are judged at SS after placement like the rest.

We close timing in this order and judge each step at placement:

1. Synthesis of the 1.1 sources at 800 ps, and the flow's repair at 800 ps.
2. SLVT cells on the setup-critical cones only. Release 1.0 used none (77.8% RVT, 22.2% LVT). Hold at FF does not move with the period, but SLVT cells on short paths would take its margin away.
3. An RTL change only where a report shows that steps 1 and 2 cannot close a path, for example one more stage between partial product and complex sum in the lag lanes and the power unit. Accumulator word a is read again 128 cycles after its write, so a deeper pipeline needs no bypass. Such a stage is built into the 1.25 GHz grade alone, adds its depth to the pipeline drain of each snapshot, and must not change the cycle timing of any port.

The first full pass of the grade (commit 5d9b1e5, run record ``runs/grade_1250_first_pass.rst``) took step 1 alone. Synthesized for 800 ps, the worst paths came out about 100 ps shorter than the −55 ps estimate above assumed, and the sign-off read +45.5 ps of setup at SS in a lag lane, with the ten worst endpoints in the lag lanes and the power unit between +45.0 and +52.8 ps. Steps 2 and 3 are therefore not needed for setup. The misses of that pass are two SE pins over the slew limit and the supply drop above the grade's aim, and the closure plan is in the run record.

Release 1.2 (commit 914ac54, run record ``runs/release_1_2.rst``) closed the grade with step 1 alone, no SLVT cell (74.4% RVT, 25.6% LVT) and no RTL stage. Repair aims at 25 ps of setup slack in the grade (section `Layout of the 1.25 GHz grade`_), and the sign-off read +57.5 ps of setup at SS in the power unit, the lag lanes following from +59.1 ps, and hold at FF of +4.9 ps in the functional mode and +5.5 ps in shift.


Resets
======

Every domain has its own active-low reset input, asserted asynchronously and released through a two-stage synchronizer in ``rlm_reset_sync``, whose flops are the only ones with an asynchronous reset. All other flops have a synchronous reset or none, so every one can become an ASAP7 scan flop. In scan modes (``test_mode`` = 1) the synchronizer output is the raw reset input. Every clock keeps running during every reset. The outcome at the ports is listed in the interface specification, section "Resets".

What each reset does alone
--------------------------

* ``lane_rst_nN`` stops that lane's writer at the second or third lane edge and clears its block and multiblock lock. If the link is up it drops when the lane's lost lock fails a strobe or its buffer reset request reaches the core. The other lanes and every register keep running. A running capture aborts. The lane relocks after the reset and the next SYSREF edge releases again.
* ``core_rst_n`` returns every core register to its reset value (LINK_EN cleared), stops any sequence without an interrupt, drops the link and holds all four buffers in reset. The lanes keep their lock and keep receiving. AHB accesses end with ERROR while the core is in reset. The memories keep their contents, which are then invalid.
* ``hresetn`` resets the AHB slave and the host side of the bridge. The core domain keeps running, including a sequence, and no register access is invented or repeated in it. The held address and write data of the bridge have no reset, so a core-side capture in flight is unaffected.

Buffer reset handshake
----------------------

A lane reset must not reach running core logic asynchronously. Each buffer therefore has two requests.

* The core side request is the synchronized core reset or ``lane_rst_nN`` synchronized into ``core_clk``.
* The lane side request is the lane's own synchronized reset or ``core_rst_n`` synchronized into ``lane_clkN``.

A side stops when its request is asserted. The writer stops writing at the lane edge after its registered copy of the request has risen, and the reader stops reading and drops the link at once. It keeps its Gray pointer frozen until it sees the other side's request, synchronized back, and only then clears the pointer. So a pointer never jumps while the other side is still reading it. After both requests fall, both pointers are 0 and the buffer is empty.

The bridge handshake returns to zero after a reset of either side. A side in reset makes its own level follow the other side wherever that cannot start an access. An access whose request reaches the core while it is in reset ends with ERROR, and one withdrawn by ``hresetn`` finishes in the core without a response. Each gated unit sees its reset because both clock gates are open while the core reset is asserted.

The first edge
--------------

A reset pin falls at any time, and its synchronizer passes the fall on at once over a net with thousands of loads. Each register takes it at the next edge of its clock or, if the fall reaches its D logic late or it goes metastable there, at the edge after. Registers of one domain can therefore take the same fall at different edges. A register whose reset value is a constant is reset from the second edge on whichever edge it took, long before the release. Where a reset branch holds a value or copies another register, a mix of edges must not change the outcome, and three places are built for it.

* The bridge's core side. The acknowledge copies the request in reset, and the error flag is set for a request that the core has not answered. That is told by ``answered``, a register without reset that follows the answer, and not by the acknowledge, which may already have copied the request. The read data is loaded with the answer alone and has no reset term. An access therefore ends with its own response or with ERROR whichever edge each of these registers takes, and an answer taken one edge into the reset, from register bits that are partly reset, always ends with ERROR because the error flag is then in reset for certain.
* The bridge's host side. The held request fields are taken on ``req_take``, the slave's condition for a new request without the reset term, so a request that leaves at the edge of an ``hresetn`` fall carries the fields of one access.
* The write side of each elastic buffer. The pointers and entries hold on ``lane_req`` and ``lane_req_q`` together. ``lane_req_q`` is 0 at the first lane edge after the fall, so all of them take the request at one edge, the second or, if ``lane_req_q`` misses the first, the third. A word written at those edges is a whole word of the lane's, taken from registers before they were reset. The release is synchronous and is taken at once, so the first write after a buffer reset keeps its edge.

The ``lane_req_q`` and ``core_req_q`` registers sample a request alone and settle within their cycle before any register reads them. The enables of both clock gates take the core reset asynchronously, and a gate that opens one edge late leaves its registers to be reset at the edges after. The module benches ``tb/rlm_bridge_reset_tb.sv`` and ``tb/rlm_buffer_reset_tb.sv`` deposit, after the first edge, the value of each register either as if it had taken the fall there or as if it had missed it, in every combination of the control registers (``make reset-edges``), because the top-level testbench takes every reset at one edge in every register. The same benches fail on the release 1.4 sources (``make reset-edges-bad``).

Minimum lengths
---------------

Each reset must last long enough for every handshake it starts to finish while it is still asserted. A crossing takes at most three destination cycles plus 0.85 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 50 16 20

   * - Reset
     - Longest chain it must complete
     - Needed
     - Minimum length
   * - ``lane_rst_nN``
     - Lane reset into the core (3 T\ :sub:`c`), core request registered and sent back (T\ :sub:`c` + 3 T\ :sub:`w`), lane pointer cleared
     - 16.3 ns at 941 ps, 15.75 ns at 800 ps (6 lane cycles)
     - 32 lane cycles (86.8 ns)
   * - ``core_rst_n``
     - Core reset into the lane (3 T\ :sub:`w`), lane request registered and sent back (T\ :sub:`w` + 3 T\ :sub:`c`), core pointer cleared. Also the gate latency and two gated edges (3 cycles) and the reset flag into ``hclk`` (3 cycles)
     - 16.3 ns at 941 ps (17.3 core cycles), 15.75 ns at 800 ps (19.7 core cycles)
     - 96 core cycles (90.3 ns at 941 ps, 76.8 ns at 800 ps)
   * - ``hresetn``
     - Reset synchronizer (2 cycles), request withdrawn and seen by the core, a core access in flight finished
     - about 8 ns (3 hclk cycles)
     - 32 hclk cycles (80 ns)

Both buffer chains add up to 4 T\ :sub:`w` + 4 T\ :sub:`c` + 1.7 ns, which is the buffer reset handshake. The minimum lengths are about five times the need at both grades. At 1.0625 GHz the longest minimum is the core reset's 90.3 ns. At 1.25 GHz the core reset's 96 cycles last 76.8 ns, and the longest is the lane reset's 86.8 ns, ahead of 80 ns for ``hresetn``. One chip reset pulse of at least 90.3 ns therefore serves every domain at both grades, and one of 86.8 ns is enough for the 1.25 GHz grade alone. The testbench applies these lengths. In the reset sweep ``hresetn`` lasts 32 to 33 ``hclk`` cycles, because it must rise just after an ``hclk`` edge.


Modes, scan and clock gates
===========================

The modes are functional and shift. In shift mode one test clock at 100 MHz drives all six clock pins, with ``test_mode`` = 1 and ``scan_en`` = 1. Scan ports have 3 ns each way against it. ``test_mode`` is static, and the reset synchronizers are bypassed while it is 1.

Every flop is a scan flop (full scan). There are 16 chains. Chains never mix domains, so no lockup latches are needed, and each domain gets chains in proportion to its flops, at most 1,000 a chain. On the signed-off layout this gives two chains per lane of 449 flops, seven core chains of up to 806 flops and one ``hclk`` chain of 122 flops, 9,354 scan flops in all. No chain ends on a synchronizer's first stage.

In shift mode the test clock reaches both ends of every crossing, so synchronizer D pins get same-clock hold checks that miss by about 110 ps at FF. These D pins are not captured while ``scan_en`` is 1, and the shift constraints say so with commented exceptions, so no hold buffers go onto the Gray buses. A project check proves the exceptions on the layout by structure: every D pin they name belongs to a scan flop whose function is the scan mux and whose scan enable comes from ``scan_en`` through buffers only, which the shift mode holds at 1. The scan shift simulation shifts every chain through them.

Both modes hold ``scan_en`` by case analysis, so the timer propagates no transition down its tree, takes each buffer's input as ideal, and no repair sees a slow branch. In the 1.25 GHz grade's first pass, timing-driven placement had built that tree with inverters, two SE pins read 324.1 ps at sign-off against the 320 ps limit while the flow read 127.5 ps there, and the structural proof above stopped at the inverters. The grade's flow therefore builds the tree itself right after the ``scan_en`` port buffer: it takes out whatever placement put below that buffer, splits the loads across the longer side of their bounding box into as few groups of at most 16 as that allows, places a buffer in the middle of each group, does the same with those buffers in groups of at most 8 until the port buffer drives 8 or fewer, and marks the tree's buffers and nets dont_touch. It reads the tree's slews with ``scan_en`` freed, against 160 ps on placement estimates and against 320 ps on the extracted layout, and stops if either is missed. In release 1.2 the tree has 674 buffers in four levels (BUFx4 leaves, BUFx12f branches), and its worst slew on the flow's extraction is 122.4 ps at SS.

Two clock gates (``rlm_clock_gate``, an ASAP7 ICG cell with ``scan_en`` as test enable) save power.

* The capture gate clocks the capture and power units and the capture memories. It is open during capture and correlation.
* The correlator gate clocks the correlator, the peak unit and the regfiles. It is open during correlation and the peak pass.

Both are also open during a memory-window access and while the core reset is asserted. Without the reset term the gated flops, which have synchronous resets, would never see a reset while the block is idle.


Floorplan
=========

Area estimate
-------------

The figures in this section are estimates until the first synthesis. The flop count is our own estimate, and each flop is counted as the scan flop it becomes (SDFHx1, 0.365 µm²).

=====================================  ========  =======  ===============
Unit                                   Cells     Flops    Area (µm²)
=====================================  ========  =======  ===============
Lane receivers and buffers             12,000    3,700
Release and stream                     2,500     1,100
Capture                                1,000     400
Correlator, 4 lag lanes                18,000    3,500
Power and peak                         6,000     900
AHB, bridge and registers              3,000     400
Clock trees, hold and repair buffers   5,500
Standard cells, total                  48,000    10,000   6,900
Capture memories, 8 × 16.72 × 84 µm                       11,236
Regfiles, 6 × 8.36 × 33.6 µm                              1,685
Total                                                     19,821
=====================================  ========  =======  ===============

The standard-cell area is 10,000 × 0.365 µm² for the flops, 38,000 × 0.08 µm² for the other cells, and about 200 µm² of tap cells. Utilization counts cells, taps and macros over the core, so 54% gives a core of 36,700 µm².

Outline
-------

The outline is a 2:1 rectangle with its long side west to east. The core height is sqrt(36,700 / 2) = 135.5 µm, which rounds down to 135.0 µm (250 double rows of 0.54 µm), and the width follows as 271.9 µm. A margin of 1.08 µm (four rows) on every side gives the die.

The same derivation on the frozen netlist (commit 1c15bbc), with 6,062 µm² of cells after the scan swap and 12,921 µm² of memories, gave a core of 265.68 × 132.30 µm and a die of 267.84 × 134.46 µm (36,014 µm²). That outline is now fixed in the flow settings, so a later netlist changes the utilization and never the block's edge. The floorplan stage prints the utilization of the netlist it reads and stops if the memory rows no longer fit the core. The die area is a sign-off goal of at most 36,014 µm².

============  ====================  ==============
Item          Estimate              Measured
============  ====================  ==============
Core          271.9 × 135.0 µm      not yet measured
Die           274.0 × 137.2 µm      not yet measured
Utilization   54%                   not yet measured
============  ====================  ==============

Regions
-------

The memories take the south half of the middle, and the stream runs over the north strip to the east edge.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Region
     - Core x (µm)
     - Contents
   * - West band
     - 0 to 42
     - Lanes 0 (north) to 3 (south) in 33.75 µm bands beside their pins, buffers and Gray synchronizers at the east side of each band, release logic and the read register at mid-height beside ``sysref``
   * - Capture row
     - 42 to 205
     - Eight capture memories flush with the south core edge (y 0 to 84). Each pair faces a shared 7.29 µm pin channel, and neighbouring pairs stand back to back. Reverse banks are west and forward banks east, next to the correlator
   * - North strip
     - 42 to 205, y 84 to 135
     - Stream with its mid-die register, capture write path, AHB slave, bridge and registers under the AHB pins
   * - East band
     - 205 to 272
     - Accumulator regfiles in two back-to-back columns beside the forward banks, correlator, power and peak units, DPD output registers at the east pins

The memory pins are all on the long west edge of each macro, in M4 (267 on a capture memory, 210 on a regfile). The memory row blocks the south, so the stream reaches the east edge through the north strip, and signals cross the macros on M5 to M7. The 130-bit stream covers about 100 µm from the read register to the mid-die register and about 150 µm from there to the east edge, in one and two core cycles.

Measured figures
----------------

These figures come from the release 1.0 run of commit 4a4ec42 (``runs/release_1_0.rst``) and from the project's checks on its layout, which equals the layout of the signed-off run of commit b2fd05c. They replace the estimates above.

==================================  ==============================================
Figure                              Measured
==================================  ==============================================
Standard cells after synthesis      38,620 (9,366 registers)
Flops (lane, core, ``hclk``)        3,600, 5,642, 124 (scan chains)
Standard-cell area (µm²)            6,613 placed, 44,365 cells with taps
Core and die (µm)                   265.68 × 132.30 core, 267.84 × 134.46 die (36,014 µm²)
Utilization                         56.1% (cells, taps and memories over the core)
Gray bus delay d, SS (ps)           230 to 352 write pointers, 334 to 428 read pointers
Spread across a bus, SS (ps)        53 to 94
Power at SS (mW)                    114.5, of which 97.7 in the memories (estimate)
Static IR drop (mV)                 16.2 on VSS (2.56%), 12.0 on VDD (1.90%) (estimate)
==================================  ==============================================

The Gray bus delays include the source clock insertion. The latency run passes at RBD = 26 for every skew from 0 to 4 words, so the measured spread leaves the window of the table above intact. The outline is that of the frozen RTL (commit 1c15bbc).

Layout of the 1.25 GHz grade
----------------------------

The 1.25 GHz grade goes into the slot of 1.1. It keeps the outline (core 265.68 × 132.30 µm, die 267.84 × 134.46 µm, 36,014 µm²) and every signal pin in the same order on the same edge, so the top can take either grade without changing its own floorplan. The macros and units keep the regions above unless a report of the grade asks otherwise. The frozen table of the grade's sign-off configuration starts from the final layout of the 1.1 ECO and keeps its ports, pins, pin order and outline, so the sign-off command itself shows that the grade is pin-compatible with 1.1.

The clock structure is that of 1.1, balanced again for the grade's netlist. ``core_clk`` must stay within 350 ps of insertion delay and 80 ps of skew, and its port registers within 30 ps of the mean arrival of all ``core_clk`` flops at SS and FF. The power grid may change (section `Drop at 1.25 GHz`_).

The grade's flow is the release flow with five settings of its own in ``flow/settings_g1250.tcl``. Each is off, or at the release value, in ``flow/settings.tcl``, so releases 1.0 and 1.1 rebuild with their released final DEFs. The run record ``runs/grade_1250_closure.rst`` gives the runs that chose them.

* Grid: M8 straps every 7.2 µm instead of 21.6 µm, and the regfiles' own M5 strap pairs every 1.35 µm instead of 2.7 µm (section `Drop at 1.25 GHz`_). The M9 straps, which are the supply pins, are those of 1.1.
* ``scan_en`` tree: built by the flow of buffers alone and kept from every later repair (section `Modes, scan and clock gates`_).
* Gray buses: the net into each synchronizer's first stage is kept from buffering once the scan chains are stitched, because design repair at the grade's placement put a delay cell on one of them. The inverter that drives it may still be resized.
* Memory branches: the tap of each memory clock branch is chosen by its arrival, as in 1.1, and then up to three rounds read the branch's arrival at its memory pins on the placed tree and move it to the tap that brings it within 10 ps of its aim. In a trial layout the wire from the chosen tap made all six regfile branches 128 to 155 ps later than their aim and the skew 87 ps; they now hang on the correlator gate's root net.
* Timing repair aims at 25 ps of setup slack instead of 10 ps, because the grade's worst paths in the lag lanes are only a few tens of ps over 800 ps before repair and their final slack moved with the placement.


Power grid and IR drop
======================

M1 and M2 carry the follow-pin rails. Narrow straps on M5 (every 5.4 µm), M6 (every 5.4 µm) and M7 (every 10.8 µm) land the vias and step the current down, and straps of 1.6 µm on M8 and M9 (every 21.6 µm) carry it across the block. The M9 straps are the block's supply pins. Signals are routed on M1 to M7 only. The M5 straps run over the memories and drop vias onto their M4 supply bars.

The static drop must stay within 3% of 0.63 V, which is 18.9 mV per rail at SS, with every macro taken as active. Power scales with the clock. The requirements give the memory figures at 1,062.5 MHz, so for the 1.25 GHz grade we count them times 1,250 / 1,062.5, rounded up.

==========================================  ====================  ====================
Load for the drop                           1.0625 GHz            1.25 GHz
==========================================  ====================  ====================
Capture memory, each                        4 mW                  4.71 mW
Regfile, each                               2 mW                  2.36 mW
Memories, 8 capture and 6 regfiles          44 mW                 51.8 mW
Standard cells at SS (estimate)             about 20 mW           about 23.5 mW
Total                                       about 64 mW           about 75 mW
Current per rail                            102 mA                120 mA
==========================================  ====================  ====================

The densest region is the correlator, at about 4 µA/µm², three times the standard-cell average. The capture row draws 3.7 µA/µm². The estimate below uses the kit's resistance per unit length (M1 70, M2 46 Ω/µm at minimum width, about 0.4 Ω per square on M5 to M9) and a line fed at both ends (i r p² / 8).

==================================================  ===============
Path at 4 µA/µm²                                    Drop (mV)
==================================================  ===============
M1 and M2 rails between M5 straps (5.4 µm)          0.2
Via stacks M2 to M5                                 0.5
M5 between M6 straps                                0.3
M6 between M7 straps                                0.4
M7 between M8 straps                                1.9
M8 between M9 straps                                1.1
Upper via arrays                                    about 0.5
Total                                               about 5
==================================================  ===============

About 5 mV against 18.9 mV leaves most of the budget to the unknown standard-cell power and to local hot spots. At 1.25 GHz every line grows with the current, by 17.6%, to about 6 mV in all. Sign-off feeds the rails at the M9 pins, so the chip's own grid drop comes on top of this figure.

Drop at 1.25 GHz
----------------

The layouts of releases 1.0 and 1.1 have the same static drop, 2.56% on VSS and 1.90% on VDD (estimates, see `Measured figures`_). The same grid with 17.6% more current would give about 3.0% on VSS and 2.24% on VDD. The limit stays 3% per rail, but the drops of the block and of the chip's grid add. The integration notes (document "Shanxi-RLM integration notes") leave the top 0.44% on VSS above the block's 2.56%, and the top's own drop to the M9 pins also grows with the block's current.

We therefore design the grid of the 1.25 GHz grade to no more than the drop of 1.1, which is 2.56% on VSS and 1.90% on VDD. The block then keeps its share, and the top checks its own share against the grade's supply current, which the integration notes give. The straps on M8 and M9, and those on M5 to M7 below them, may change for this. Signals stay on M1 to M7.

The first pass on 1.1's grid read 2.96% on VSS and 2.22% on VDD, with the peak at the regfiles in the east columns (18.7 mV at ``g_file[3]``) and the correlator's cells around them at 10 to 15 mV. The sign-off's power table gives each regfile 6.16 mW from its typical view, 2.6 times the 2.36 mW above. The grade's grid therefore changes two things below the M9 straps, which stay the supply pins of 1.1:

* M8 straps every 7.2 µm instead of 21.6 µm, 1.6 µm wide. M8 carries no signal, so this costs no routing, and it shortens the M8 run from an M9 strap to the M7 straps across the whole block.
* The regfiles' own M5 strap pairs every 1.35 µm instead of 2.7 µm, which doubles the vias onto their M4 supply bars and halves the M5 run to the next M6 strap.

The drop estimate of the flow (``make drop-estimate``, a design aid, run record ``runs/grade_1250_closure.rst``) on the first pass's layout put the M8 step alone at 1.87% and 1.88%, the regfile step alone at 2.55% and 1.71%, and both at 1.33% and 1.26% on the sign-off's power table, and at 0.97% and 1.12% with the memories at 4.71 and 2.36 mW. The sign-off of release 1.2 read 1.48% on VSS (at ``g_file[3]``) and 1.15% on VDD (estimates, as the memories' power rests on their typical views).


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 34 10 26 30

   * - Macro
     - Count
     - Use
     - Organization
   * - ``fakeram_256x128`` (16.72 × 84 µm)
     - 8
     - Capture F0 to F3, R0 to R3
     - Single port, 256 words of 128 bits
   * - ``fakeregfile_128x64`` (8.36 × 33.6 µm)
     - 6
     - Accumulators A0 to A5
     - One read and one write port, 128 words of 64 bits

An accumulator word holds one lag group: lag j of group a has its real part at bits [96j + 47 : 96j] and its imaginary part at [96j + 95 : 96j + 48] of the 384-bit word, and regfile i holds bits [64i + 63 : 64i]. Both macros have only a typical Liberty view, so every memory timing figure here is an estimate. The capture memory's read clock-to-output is 218 ps typical (240 ps with the 10% derate) and its setup and hold are 50 ps, which leaves about 650 ps for the wire and logic after a read at 941 ps and about 510 ps at 800 ps.


Release 1.1 on the released layout
==================================

Release 1.1 is made as a functional ECO on the release 1.0 layout, so that the block that chip integration already holds changes only where the peak list changes. The 1.0 RTL, flow and sign-off configuration stay as they are, and make still rebuilds 1.0. The change to RTL, model and testbench is the patch ``eco/local_peaks.patch``, which make applies to a copy of the sources under ``build/eco/src``.

The ECO script starts from the 1.0 final database that make has just rebuilt, with its fill removed:

* The patched copy is synthesized with the 1.0 script and settings. The fan-in cones of the changed and new registers are copied into the 1.0 database. A gate whose function a 1.0 net already computes is not copied, and the 1.0 gates that no longer drive anything are removed.
* The new cells are placed with every 1.0 cell locked. The new flops are made scan flops and join the nearest core chains, an even number on each, so every ``scan_out`` keeps its polarity.
* The new flops get leaf clock buffers of their own beside the existing leaves: the peak flops on the correlator gate's branch, and the two register-block flops on the ungated branch beside them. The 1.0 leaves keep their loads.
* The changed nets are routed incrementally, and setup, hold, slew and capacitance are repaired on the ECO's nets and on any endpoint whose clock arrival moved. Fill and GDS follow, and the views are written from the result.

Size of the change
------------------

The plan of the change estimated about 70 new flops and 250 to 450 gates. The implementation has 120 new flops, because the run judge reads a registered copy of each magnitude and the candidate goes through the 1.0 magnitude register. That keeps the 1.0 sorted-insert logic, four 48-bit compares and about 230 entry bits, whose cones would otherwise be copied whole. Every figure of the ECO's sign-off configuration is bounded at about twice the plan's estimate:

====================  ===========  ==========================================================
Figure                Bound        Basis
====================  ===========  ==========================================================
Cells added           1,040        2 × (70 flops + 450 gates)
Cells removed         1,040        the replaced 1.0 cones are no larger than the new ones
Cells moved           0            every 1.0 cell is locked while the new cells are placed
Cells resized         0            the same
Nets rerouted         2,600        each new cell drives one net and joins about 1.5 more
====================  ===========  ==========================================================

The sign-off configuration ``signoff/shanxi_rlm_eco.toml`` has the same locked limits as 1.0 and a frozen table whose start is the 1.0 final layout. Ports, pins, pin order and outline must be unchanged. Placement is kept except for the removed 1.0 cells, which are listed by name, and the clock tree is kept except for the new flops and their leaf buffers. The list is generated from the ECO's removed cells (``make eco-frozen``) and committed as ``signoff/shanxi_rlm_eco_frozen.toml``.


The 1.25 GHz grade
==================

The 1.25 GHz grade runs the function of release 1.1 with ``core_clk`` at 800 ps. The monitor serves the 16 transmit paths one after another through the observation switch, and the faster clock makes each snapshot, and so a sweep of all paths, about 15% shorter (section `Snapshot time`_). Release 1.1 stays the current release until both grades ship.

Grade setting
-------------

The grade builds from the 1.1 sources, the copy that make patches for the ECO, with one setting. The package ``rlm_grade_pkg`` in that copy holds the values that differ between grades, which are the pacer's step W and modulus C (section `Read pacer`_) and the ID value. The define ``RLM_GRADE_1250`` in the grade's design file selects the values of the 1.25 GHz grade and its ID of 0x524C4D12. The release logic, the register block, the reference model and the testbench all take these values from the package. Release 1.0 builds from the unpatched sources, which do not contain the package, and without the define the package gives the 1.1 values, so the builds of releases 1.0 and 1.1 stay as they were.

The low byte of the ID names the grade and the function. Bits [7:4] hold the grade (0 for 1.0625 GHz, 1 for 1.25 GHz), and bits [3:0] the revision of the function (1 for release 1.0, 2 for the 1.1 function, 3 for release 1.3). Firmware reads the ID to pick the RBD rule of its grade (section `Choosing RBD`_), and every other register and port behaves as in 1.1.

What the clock changes
----------------------

Every figure that follows from the core period is given for both grades where it is derived:

* the pacer's ratio and the spacing of reads (`Read pacer`_)
* the release window and the RBD rule (`Release window`_, `Choosing RBD`_)
* the latency in nanoseconds (`Per-beat latency`_), which stays 3 and 4 core edges
* the margin against a frequency offset (`Frequency offset`_)
* the snapshot time (`Snapshot time`_)
* the timing of the core paths (`Timing at 800 ps`_)
* the minimum reset lengths in nanoseconds (`Minimum lengths`_)
* the power and the supply drop (`Power grid and IR drop`_)

Nothing else in the requirements moves with the grade.

Build and sign-off
------------------

The grade is synthesized and laid out in a build folder of its own, from a copy of the patched sources with the grade's design file, constraints and flow settings. Its constraints are arranged by mode like those of release 1.0. The functional mode has ``core_clk`` at 800 ps and the other clocks as before, and the shift mode is unchanged at 100 MHz. The sign-off configuration ``signoff/shanxi_rlm_g1250.toml`` (``shanxi_rlm_g1250``) includes the locked limits ``signoff/shanxi_rlm_g1250.limits.toml``, which differ from those of release 1.0 only in the core period and the memory power for the drop. Its frozen table is described in `Layout of the 1.25 GHz grade`_. The grade's sign-off builds its layout and views, runs this configuration, and runs the project's checks on the grade's layout.


Release 1.3, a lane clock that stops
====================================

A recovered lane clock stops when the PHY's CDR loses lock for a moment. A lane writes one word into its buffer per lane clock while in multiblock lock, and its block count advances with the writes, so a stop of N lane clocks leaves the count N blocks (modulo 32) behind the data. Until the pilot check has missed twice, up to 64 words later, the lane keeps multiblock lock and tags words by its shifted count. Release 1.3 makes sure that such a lane never streams a word with ``dpd_valid`` high whose four lanes come from different blocks.

Requirement
-----------

For every stop of any lane clock, of one lane period or longer, starting in any state of the link (waiting, counting down, up or dropping) and at any phase, no word whose four lanes do not come from the same block of the same multiblock leaves with ``dpd_valid`` high. The link releases again at a later SYSREF edge with the latency of a reset, and DROP_CAUSE or RELEASE_FAIL shows what happened. Without a stop every port and register behaves as in release 1.1, or in the 1.25 GHz grade of release 1.2, apart from the ID, the new DROP_CAUSE bits and the first boundary after a lane gains multiblock lock (below). Latency, the release window and the RBD rules of both grades are unchanged.

The change goes in as a functional ECO on the layouts of both grades, the 1.1 layout at 941 ps and the grade's layout at 800 ps, with the sign-off configurations ``shanxi_rlm_lane_stop`` and ``shanxi_rlm_g1250_lane_stop``. Files and configurations of the change are named ``lane_stop``.

Mechanism
---------

Three things can go wrong after a stop. A lane whose count has shifted tags a wrong block, a lane that holds its tagged word while stopped offers a stale word at release, and the receiver pipeline holds blocks from before the stop that are written after the restart. The pipeline from the input register to the buffer write holds three blocks, and the descrambler needs two more to recover, so the fourth word written after a restart is the first one that does not follow the lane's word sequence. We handle these cases as follows.

* **Confirmed tags before release.** Until the lane side sees the link up (the ``released`` synchronizer that the buffer already has), a first block is tagged only if the pilot check at count 31 just before it passed (the receiver's ``missed`` flag is clear) and a pilot check has passed since the lane gained multiblock lock. A lane with a shifted count therefore writes no tag until it has relocked. After the lane side sees the link up the tag is the plain count-0 tag, so one missed pilot keeps a running link up, as in 1.1.
* **A stopped pointer is seen in the core.** While a lane is in multiblock lock and no buffer reset is pending, the core side compares the synchronized write pointer with its value one cycle earlier. A lane whose pointer has not moved for STALL core cycles is marked stopped (STALL = 5 at 941 ps and 6 at 800 ps, next section). The watch starts at the first move of the pointer after the lock or the buffer reset.
* **While the link is up** a stopped lane drops the link at once, and DROP_CAUSE records the stop bits and the lock bits only, as at a buffer reset request. A read on the same edge still goes out, because the stopped lane's head was written before the stop.
* **While the link waits** a stopped lane gives up its held word and searches again.
* **After a stop the first tagged word is discarded.** The mark stays set until the reader loads a tagged entry while the pointer moves again. That word is loaded as untagged, so the search discards it, and only a later tagged word is held. Its pilot check was made on blocks received after the restart.
* **The boundary after the lock is not tagged.** The lock decision is a pilot check like any other and can be made on blocks that waited in the pipeline across a stop, which the core cannot see because it does not watch a lane before its first write. A lane is therefore released from its second boundary after the lock onwards.

The stop threshold is derived in the RTL from the grade's pacer constants (the word period is C / W core cycles), the lane rate and the 850 ps delay bound of the pointer bits, so the grade setting needs no new constant.

Stop threshold
--------------

A write changes one bit of the Gray pointer. The bit reaches the first synchronizer stage after its delay d, and the first stage takes it 0 to 1 core cycle later, metastability included. Two consecutive moves of the synchronized pointer are therefore at most T\ :sub:`w` + s + 1 core cycles apart, where s is the difference between the delays of the two bits. A stop of one word puts them at least 2 T\ :sub:`w` − s − 1 cycles apart.

====================================================  ========================  ========================
Figure                                                1.0625 GHz                1.25 GHz
====================================================  ========================  ========================
Word period T\ :sub:`w`                               2.882 cycles              3.391 cycles
Delay bound of the pointer bits (850 ps)              0.903 cycles              1.063 cycles
Spread limit of a Gray bus (200 ps)                   0.213 cycles              0.250 cycles
Longest gap of a running lane, s = 850 ps             4 cycles (4.79)           5 cycles (5.45)
Stop threshold STALL (no move for)                    5 cycles                  6 cycles
Shortest gap after a one-word stop, s = 200 ps        5 cycles (4.55)           6 cycles (5.53)
Largest s without a false stop                        1,052 ps                  1,287 ps
Largest s at which every one-word stop is seen        719 ps                    625 ps
====================================================  ========================  ========================

No running lane reads as stopped for any delay within the 850 ps bound. A one-word stop is seen only while the bits of a bus arrive within 719 ps of each other at 941 ps and 625 ps at 800 ps. With the 850 ps bound alone a one-word stop could read as a gap of 4 cycles at 941 ps, which a running lane also gives, so the Gray bus limit of 200 ps is what makes every stop visible. The release 1.0 layout measured 53 to 94 ps.

The first write after the lock comes two lane periods after ``mb_lock`` rises, and the first write after a core reset up to three lane periods after the buffer reset ends. These gaps reach 7 and 12 core cycles at 941 ps, so the watch waits for the first move instead of timing them.

Drop timing with the link up
----------------------------

Let A be the arrival of the stopped lane's last pointer move at the first stage. The first stage takes it by A + 1, it is visible one edge later, the stop mark is set GAP + 1 edges after that (GAP = STALL − 1), and the link is down one edge later.

================================================================  ===================  ===================
Event                                                             1.0625 GHz           1.25 GHz
================================================================  ===================  ===================
Stop mark set, at the latest                                      A + 7                A + 8
Link down, at the latest                                          A + 8                A + 9
Strobe of the next word, at the earliest, RBD by the rule         A + 8.93             A + 10.33
Strobe of the fourth word after the stop, any RBD in the window    A + 15.5             A + 17.6
================================================================  ===================  ===================

The strobe of word n + 1 comes at least T\ :sub:`w` + 4 + m core cycles after A, where 4 cycles cover the first stage's phase and the three edges to the release decision, and m is the margin of RBD to the lower bound of the window (2.05 and 2.94 cycles with the rule, section `Choosing RBD`_). The drop therefore comes at least one edge before the strobe of the first word written after the restart, for every fill the lane can have, because a lane with more unread words reaches that strobe later. The stopped lane never underflows first, so DROP_CAUSE shows its stop bit. This needs T\ :sub:`w` + m > GAP, which holds for m above 1.12 cycles at 941 ps and 1.61 cycles at 800 ps. With RBD at the lower edge of the window the underflow can come first, but the link is still down well before the fourth word after the restart, which is the first wrong one.

Tags around the boundary
------------------------

The pilot check of block 31 updates the ``missed`` flag one lane edge after the block enters the aligner's window, and block 0 is written into the buffer two edges after that. A stop that starts in these five or so lane periods around the boundary (about one in six phases) leaves block 0 in the pipeline, confirmed by a check made before the stop. After the restart it is written as a tagged word that is either 32k words late or one of the shifted blocks. Within multiblock lock the stop mark discards it. At the lock the same window holds the lock decision, which is why the boundary after the lock is never tagged. A stop that starts elsewhere in the multiblock leaves the next pilot check to blocks received after the restart, which fails for a shifted count, so no wrong tag is written.

Registers and firmware
----------------------

* DROP_CAUSE[20:17] show a stopped lane clock, lane 0 at bit 17. At a stop drop DROP_CAUSE records these bits and the lock-lost bits, and no underflow, overflow or tag bits. DROP_CAUSE grows from 17 to 21 readable and clearable bits.
* ID reads 0x524C4D03 at 1.0625 GHz and 0x524C4D13 at 1.25 GHz. Firmware picks the RBD rule by ID[7:4] and ignores ID[3:0], so later revisions of the function need no firmware change for the rule.
* A lane is released only from the second multiblock boundary after it gains multiblock lock. Firmware that waits for LINK_STATUS to show every lane locked before it sets LINK_EN sees no change, because the boundary after the lock has passed by then. Firmware that leaves LINK_EN set across a relock can see one more RELEASE_FAIL before the link comes up.

No port changes, so the top keeps its connections and floorplan. The top must keep each lane clock running through every reset and for three lane cycles after ``core_rst_n`` rises, because the core watches a lane only from its first write after a buffer reset.

A lane clock that gains edges (a glitch) is out of scope. It writes extra words, which the tag comparison catches when a tag lands off the other lanes' boundary, and the pilot check catches within two multiblocks.

Size of the change
------------------

The confirmed tag is made of existing lane registers (``wr_tag``, ``missed`` and ``have_first``, which was unused during lock), so the lane domains get no new flops and keep their scan chains as they are. DROP_CAUSE is cleared by writing ones, so bits [20:17] of the write data now reach the register block, and the AHB bridge keeps four more bits of its write data in each of its two domains. Synthesis had removed those bits while nothing read them.

===========================================  ===================================  ==================
Item                                         New flops                            Gates (estimate)
===========================================  ===================================  ==================
Tag confirmation, per lane (lane clock)      0                                    about 5
Stop watch and mark, per lane                8 on ``core_clk``                    about 20
Release: drop, search and DROP_CAUSE bits    4 on ``core_clk``                    about 15
Register block: DROP_CAUSE bits and read     4 on ``core_clk``                    about 20
Bridge: write data bits 20 to 17             4 on ``hclk``, 4 on ``core_clk``     about 8
Total of the new logic                       44 on ``core_clk``, 4 on ``hclk``    about 145
===========================================  ===================================  ==================

Both counts are even, so the ECO can add the new flops to the chains of their own clocks two at a time. The ECO does not edit gates inside a cone. It copies the whole input cone of each register whose function changes from the synthesis of the patched sources, and reuses a released net only where it is proved equal. One hundred registers change their function: the eight entry tag bits and ``have_first`` in each lane, the head tag, head valid, read pointer and its Gray copy of each buffer (through the search term of ``pop``), ``link_up``, ``link_drop`` and DROP_CAUSE[16:0] in the release logic, and five words of the register read mux. At two to four gates a cone that gives about 290 copied gates. The release decision and the strobe checks keep their cones.

The estimate is therefore 48 flops, about 145 gates of new logic, about 290 gates of copied cones and some 20 leaf and repair buffers, or about 500 cells. A first estimate of 175 cells counted only the new logic and the 40 flops outside the bridge, and the first ECO trial on the 1.1 layout added 428 cells and removed 164, above its bounds of 350 and 100. The bounds of the two ECO sign-off configurations are about twice the estimate:

====================  ===========  ==============================================================
Figure                Bound        Basis
====================  ===========  ==============================================================
Cells added           1,000        2 × (48 flops + 145 + 290 gates + 20 buffers)
Cells removed         600          the replaced cones are no larger than the copied ones (2 × 290)
Cells moved           0            every released cell is locked while the new cells are placed
Cells resized         0            the same
Nets rerouted         2,500        each new cell drives one net and joins about 1.5 more
====================  ===========  ==============================================================

Verification of the change
--------------------------

The testbench must stop each lane clock for 1, 2, 3, 4, 5, 8 and 16 words and for 32k + d words (k = 1 and 2, d = −3 to +3), starting in every lane period of a multiblock, while the link waits, counts down and is up, and around a lane's lock, at both grades. Every beat with ``dpd_valid`` high is checked against the model, and a stop with the link up must show exactly that lane's stop bit in DROP_CAUSE. The stopped-clock case of ``link_errors`` expects DROP_CAUSE[19] for lane 2, and the testbench picks the RBD rule by ID[7:4].

The testbench of release 1.3 ends each ``link_errors`` run with 320 lane clock stops, so the twelve runs of each configuration stay as in 1.1 and ``+test=lane_stops`` runs the same set alone. The stops take all 21 lengths in each of four states (waiting with SYSREF running, the link up on the earliest lane, up on the latest lane, and a lane reset's drop) and every one of the 32 phases on each lane, and the countdown takes the phases that its release instant allows. Each stop checks every beat against the model, the exact DROP_CAUSE with the link up (that lane's stop bit alone) or at a reset's drop, RELEASE_FAIL or a drop with the stop or underflow bit in the countdown, and a release at a later SYSREF edge with the latency of a reset, within 16 edges, followed for 40 words. The link came back within 13 SYSREF edges at 941 ps and 12 at 800 ps. On the 1.1 RTL the same stops streamed wrong words with ``dpd_valid`` high in 35 to 46 of each 64 stops in every state but the reset's drop, at both grades. The seeds at which the stopped-clock case of 1.2 failed (3, 4, 9, 14 and 16) are not among the sign-off's runs, so ``make lane-stop-seeds`` and ``make g1250-lane-stop-seeds`` run them on each 1.3 copy, and ``make g1250-lane-stop-seeds-bad`` requires each to fail with wrong words on the 1.2 sources.

The stops of ``lane_stops`` never fall inside a lane's lock search, so ``+test=lock_stops`` is a run of its own, which ``make lane-stop-lock-stops`` and ``make g1250-lane-stop-lock-stops`` start and ``make signoff`` includes. In each case one lane is reset with its pilots left out until LINK_STATUS shows its block lock. The pilots then return from a boundary that the testbench picks, so it knows the multiblock that ends in the first pilot and the one whose pilot gives the lock, and the lane clock stops at a count from 24 to 31 of either. Every lane takes every such count in both multiblocks with stops of 1, 5 and 16 words and of 32k + d words, 1,088 stops in all. Each case checks the lane reset's DROP_CAUSE, RELEASE_FAIL while the lane searches, every beat against the model, and a release at a later SYSREF edge with the latency of a reset, followed for 168 words. Both grades passed, with 2 to 7 failed releases after each stop and the link back within 8 SYSREF edges, and each run took 6 to 13 s.

``make lane-stop-lock-stops-bad`` and ``make g1250-lane-stop-lock-stops-bad`` run the same test on a copy of the 1.3 sources in which the boundary right after the lock is tagged again, and require wrong words. That copy streamed wrong words with ``dpd_valid`` high in 63 of the 1,088 stops at 941 ps and in 64 at 800 ps.

* Every one was in the multiblock whose pilot gives the lock, at count 31 (50 and 51 stops), 30 (12) or 29 (1).
* Stops of 32 and 64 words sent word 0 of the release from a block 32k words old and every later word right (7 stops at each grade).
* Other stops sent 56 to 62 wrong beats each, until the lane missed two pilots and dropped the link. They were stops of 1 word and of 32k + d words with d of −3, −2, −1, 1 or 2.
* No stop in the multiblock of the first pilot, and none of 5, 16, 35 or 67 words, gave a wrong word.

The mutant draw of both 1.3 copies leaves one survivor in the new logic besides the four below: bit 2 of a lane's stop count stuck at 1 in the stall compare, so that the stall never reads as ongoing and a tagged entry loaded while the lane is still stopped clears the stop mark. A tagged entry can wait unread during a stop only if it was written at most seven words before it, and the next tag is then at least 24 words after the restart, so its confirming pilot check, or with a shifted count the relock, lies wholly after the restart. The two cases that need the discard both start within about five words before a boundary, when no tagged entry is in the buffer, so no input within the interface shows this mutant and we add no test for it.


Release 1.4, a respin base with spare cells
===========================================

Releases 1.1 and 1.3 changed the function as placement ECOs on released layouts, so every change cost new masks on each layer that a changed cell touches. Release 1.4 is the next all-layer tape-out, and it prepares the base layers for fixes that need metal masks only. It carries the 1.3 function at both grades, synthesized and laid out afresh in the same slot, with clusters of spare cells placed with the design and an ID whose grade and revision bits come from tie cells with twins. Files, folders and configurations of this release are named ``respin``: ``shanxi_rlm_respin`` at 941 ps in ``build/respin`` and ``shanxi_rlm_g1250_respin`` at 800 ps in ``build/g1250_respin``.

Function and layout
-------------------

The function is that of release 1.3 at each grade. The only change is the ID, which reads revision 4 (0x524C4D04 at 1.0625 GHz and 0x524C4D14 at 1.25 GHz). The sources are the 1.3 copies (the repository's sources with the local peaks patch, the grade setting and the lane stop patch) with ``respin/id.patch`` applied after them. That patch holds the ID wrapper, its cell models and the testbench's expectation of revision 4. Nothing that builds releases 1.0 to 1.3 changes, and ``make layouts-release-1-3`` rebuilds their five final DEFs and compares them with the released sha256 in ``signoff/released_layouts.sha256``.

Each grade is synthesized from these sources and laid out with its released flow and settings: the 1.0 flow at 941 ps and the grade's settings (``flow/settings_g1250.tcl``) at 800 ps, on the same outline, floorplan, macro places, grid and clock plans. A spare cell stage runs between the first and the detailed placement. Ports, pin shapes, pin order and outline are those of release 1.1. The pins are read from ``flow/pins_release_1_1.def``, a table of the signal pins written once from the 1.1 final DEF by ``flow/pin_table.py`` (``make respin-pin-table``), because the release pin script places pins by the first placement and gives other places for a new netlist. The sign-off's frozen table holds ports, pins, pin order and outline against the 1.1 final DEF.

Both ECO generations are now part of one synthesized netlist, so the artifacts of the two placement ECOs are gone. These are the copied cones that spread the Gray read pointer, the moved clock arrivals of release 1.1 and the 1.3 stop watch's own clock leaf on the grade. The layout is new all the same, and its timing views, clock insertion and port arrivals are new, so the top re-times with the 1.4 views (integration notes, section on release 1.4).

Spare cells
-----------

A later release will make a fix of a few register bits and gates with metal masks only. The spare cells for it stand in clusters, and one cluster takes a fix of two register bits with load enable and synchronous reset, as this design builds them, and about ten gates of new logic. Every spare is an RVT cell that the flow already uses, so a fix maps onto them without new cell types.

=========  ========================  =========  ===========================================================
Kind       Cell                      Count      Use in a fix
=========  ========================  =========  ===========================================================
flop       ``SDFHx1_ASAP7_75t_R``    2          register bits, joined to a chain of their domain in metal
inv        ``INVx1_ASAP7_75t_R``     6          enables, resets, polarity
nand       ``NAND2xp5_ASAP7_75t_R``  4          logic
nor        ``NOR2xp67_ASAP7_75t_R``  3          logic
oai22      ``OAI22xp5_ASAP7_75t_R``  4          load enable and reset of a register bit
aoi22      ``AOI22xp5_ASAP7_75t_R``  3          load enable and reset of a register bit, two-way selects
oai21      ``OAI21xp5_ASAP7_75t_R``  1          logic
aoi21      ``AOI21xp5_ASAP7_75t_R``  1          logic
xor        ``XOR2xp5_ASAP7_75t_R``   1          compares, parity
ao22       ``AO22x1_ASAP7_75t_R``    2          selects with an inverter
buf        ``BUFx2_ASAP7_75t_R``     2          drive of a longer net
clkbuf     ``BUFx4_ASAP7_75t_R``     1          clock of the cluster's fix flops, the tree's smallest buffer
hold       ``HB1xp67_ASAP7_75t_R``   1          hold delay
tiehi      ``TIEHIx1_ASAP7_75t_R``   1          a constant 1 for the fix
tielo      ``TIELOx1_ASAP7_75t_R``   1          a constant 0 for the fix
tie        ``TIELOx1_ASAP7_75t_R``   5          holds the cluster's 76 spare inputs low, at most 16 each
=========  ========================  =========  ===========================================================

The mix comes from the cells that the 1.1 and 1.3 ECOs added, mapped onto these kinds by ``scripts/spare_mapping.py``. A register bit of this design with load enable and synchronous reset takes about four gates, mostly OAI22, AOI22 and inverters (1.1 added 120 bits with 325 OAI22, 161 AOI22 and 133 inverters), so two bits take about eight of a cluster's 25 gates and leave 17 for new logic. The mapping counts how many clusters each change would have taken:

=============================  =============  =========  ==============  =====================================
Change                         Register bits  Gates      Gates per bit   Clusters taken (kind that limits)
=============================  =============  =========  ==============  =====================================
Release 1.1, local peaks       120            1,123      9.4             82 (oai22), 60 for the flops alone
Release 1.3, lane stop         48             680        14.2            49 (nand), 24 for the flops alone
=============================  =============  =========  ==============  =====================================

Both were changes of 50 to 120 register bits, well beyond the 43 clusters, and would still be all-layer ECOs. The spares serve fixes of up to about 16 register bits spread over the block, or 4 bits and 30 gates in one region from two or three neighbouring clusters. Complex cells that have no spare kind (FA, AOI322, AO331 and the like, 17 cells in 1.1 and 11 in 1.3) are counted by their inputs.

Placement of the clusters
-------------------------

Clusters are placed on a grid of 10 by 5 points over the core, 26.6 um by 26.5 um apart, so a cell is never more than 26.6 um (Manhattan) from the nearest grid point inside a region. A point that falls within 2 um of a memory's halo moves up to 2.5 um to keep clear of it and is otherwise dropped, which removes the points over the capture memories and regfiles. Two more clusters stand in each of the four pin channels of the capture row, at a third and two thirds of the memories' height, because the channels hold taps and the write-data hold cells up to 83 um below the north strip. Every standard cell but taps and fill must lie within 40 um (Manhattan) of a cluster's centre.

==========================================  ========  ==============================================
Region                                      Clusters  Units
==========================================  ========  ==============================================
West band (two columns of five)             10        lane receivers, elastic buffers, release
North strip (two rows of eight)             16        stream, capture write path, register bank, AHB
East, beside and between the regfiles       6         correlator, power and peak units
Capture pin channels                        11        write-data hold cells (two a channel, and three
                                                      grid points that fell in the channel at 145 um)
Total                                       43
==========================================  ========  ==============================================

The stage that inserts them (``flow/spares.tcl``) runs after the scan chains are stitched, so the stitcher never sees a spare flop. It builds each cluster in rows of about 5.4 um around its point, ties the inputs and leaves the detailed placement to legalize the cells with the design, before the clock tree and routing. The same stage gives a kept port buffer to any port but the clocks that meets logic without a buffer, which timing-driven placement can leave behind (review row S13). On the final layouts the farthest cell lies 31.9 um from a cluster at 941 ps and 31.3 um at 800 ps.

Every input of a spare is tied low by one of its cluster's five tie cells, the clock, D, SI and SE of a flop included, and every output is left open. A tie drives at most 16 inputs, so a fix that takes one input off its tie leaves a short net. Gates, ties and the tie nets carry dont_touch, so no repair takes, sizes or buffers them. The flops carry none, because the tree builder stops at a dont_touch flop, and they are kept from repair by having no timed path: their clocks and inputs are tied and their outputs are open, so no repair command reaches them. With the clock tied low a spare flop loads no tree and draws no clock power. Cells are named ``spare_cNN_KIND_INDEX`` (for example ``spare_c07_oai22_2``), so scripts find them by name.

Use in a metal-only fix
-----------------------

A fix is made on the routed database of the release it mends, with every cell and fill in its place, and signs off with a frozen table that keeps ``base_layers``. It takes spares from the clusters nearest to the logic it changes, moves each used input from its tie to the fix's net, and wires the outputs to their loads. A fix flop takes its clock from its cluster's clock buffer, whose input joins the nearest leaf net of its clock, so a released leaf gains one buffer input rather than the flops. The hold cell of the cluster is there for the new paths, because the worst hold slack of the released leaves is about 4 to 7 ps. Fix flops are scan flops, and they join a chain of their domain in metal two at a time, after a flop of that chain, so each chain keeps an even length and its polarity. The ID's revision then moves on through the ties.

Metal-programmable ID
---------------------

ID[7:0] comes from ``rlm_id_ties``, a wrapper that holds a ``TIEHIx1`` and a ``TIELOx1`` for each bit. The bit's net is on the cell that gives the release's value and the other cell is left unloaded, so a metal-only change moves the net to its twin. Synthesis and the layout remove a cell that drives nothing, so the wrapper gives the 16 cells the ``dont_touch`` attribute and the bit nets ``dont_touch`` too, which keeps synthesis from folding the constants into the read multiplexer. The spare stage lines the 16 cells up in one row at the centre of the bit nets' loads in the north strip, each twin beside its loaded cell (0.16 um apart), fixes them there and marks them and the bit nets ``dont_touch``. ID[31:8] stays ordinary logic. The wrapper has simulation models of both cells in ``sim/``, and the equivalence proofs hold with the constants coming from cells.

Neither equivalence nor a register read can show that a twin exists. ``make respin-check-id-twins`` and ``make g1250-respin-check-id-twins`` therefore write the final netlist once unchanged and once for each bit with its net moved to the twin, and read ID from all nine copies in one simulation. The unchanged copy must read the release ID and each moved copy that ID with its own bit flipped and no other. The damaged case removes every twin and must fail.

Cost of the spares
------------------

The spares cost more than the plan's first estimate of about 900 cells and 2% of the instances, because the mix holds 25 gates and five ties a cluster and the channels add eight clusters to the grid's 35. The figures come from the release run's sign-off of each layout (``runs/release_1_4.rst``).

=========================================  ==========================================  ==========================
Figure                                     941 ps                                      800 ps
=========================================  ==========================================  ==========================
Clusters and spare cells                   43 and 1,634                                43 and 1,634
ID tie cells                               16                                          16
Spare area                                 139.8 um², 0.40% of the core                the same
Share of the placed cells                  3.4% (of 47,811)                            3.4% (of 47,865)
Utilization with spares, final layout      57.0% (56.6% without)                       56.9% (56.5% without)
Leakage of the spares at SS                1.2 uW, 1.0% of the standard cells'         1.2 uW, 0.9%
=========================================  ==========================================  ==========================

Spares are not counted toward the planned size. Their leakage is 0.06% of the block's at 941 ps, where the memories' leakage rests on their typical views and is an estimate. With their clocks tied the spares draw no dynamic power.

Checks
------

The floorplan and scan check holds the spares and the ID ties as well as the floorplan targets. For every cluster it checks the count and cell of each kind, the ties on every input (clocks and scan pins by name), open outputs, a tie fanout of at most 16 and dont_touch on gates, ties and tie nets but not on flops. It checks two clusters in each capture pin channel and the 40 um reach of every cell but taps and fill, and for the ID that each bit has one TIEHI and one TIELO within 2 um, both kept, with the loaded cell giving the bit's value of the settings (``id_tie_value``). Spare flops are left out of the chain count, and the chain trace shows that none is in a chain. The check runs in CI on the placed 941 ps layout and in ``make signoff`` on the final database of both layouts, after the clock tree, repair and the timing ECO have added and moved cells. Its damaged case (``tests/cases/spares_damage.tcl``) plants a fault for each rule and must fail with every fault reported.

Every other project check runs on both layouts as on the earlier releases: Gray buses, clock targets, Vt share, scan shift, the shift false-path proof, four-state and random-start simulations, views, worst paths, and the stopped-clock seeds and lock-search stops of release 1.3 with their failing copies.


Release 1.5, one outcome at every reset edge
============================================

A reset pin falls at any time, and each register takes the fall at the next edge of its clock or the one after (section `The first edge`_). In release 1.4 three places let registers of one domain that take the fall at different edges end an access or a word in a state that the interface forbids. A read cut by a core reset could end OKAY with the data of the access before it, a request that left at the edge of an ``hresetn`` fall could carry the address of one transfer and the direction of the next, and a lane reset could leave a word half written under a write pointer that already showed it. Release 1.5 mends all three and keeps every outcome and minimum length of the interface specification. The sources are the 1.4 copies with ``respin/reset_edges.patch`` applied after ``respin/id.patch``, and the ID reads revision 5 (0x524C4D05 at 1.0625 GHz and 0x524C4D15 at 1.25 GHz).

Change
------

=====================  ==================================================================  ========================
Place                  Change                                                               Registers
=====================  ==================================================================  ========================
Bridge, core side      error flag in reset set from ``answered`` instead of the             1 new (``answered``)
                       acknowledge, read data loaded with the answer alone
Bridge, host side      request fields taken on ``req_take``, without the reset term         none
Elastic buffer (x4)    write pointers and entries hold on ``lane_req`` and ``lane_req_q``   none
=====================  ==================================================================  ========================

The acknowledge keeps its edges, so the ERROR of an access that reaches the core in reset comes at the same core edge as in 1.4, and the 5 ns rule of the interface specification around the end of a core reset holds as before. The error flag can now be set one core edge after the acknowledge rises, when the acknowledge has taken the reset first. The host takes the flag two ``hclk`` edges after the acknowledge reaches its first synchronizer stage, so the flag has settled by then, and the crossing entry of the response says so. The writer of a reset lane stops one lane edge later than before, and the words it writes at the first edge or two were computed before any register of the lane was reset, so they are whole words of the lane.

Layout
------

Each grade is synthesized and laid out afresh with the 1.4 flow and settings, spare stage included, in the same slot with the pins and outline of release 1.1, as in release 1.4. A metal-only change on the 1.4 layouts was weighed first. The change would take one spare flop with its clock buffer and a chain connection, a new gate for the host fields and one for each lane, and the rewiring of each place's enable and hold terms, which fits the clusters near the bridge and the west band. But the project has no flow yet for a change in metal alone: the mapping of new logic onto spare cells, the clock and chain hookup of a spare flop, the routing of the changed nets alone and a sign-off that keeps the base layers. Writing and proving that flow would have taken longer than a new layout of each grade, which the respin slot takes without a change at the pins, so 1.5 is again an all-layer tape-out. The spares and the ID tie row are placed anew with the design and serve the next fix.

The 800 ps layout's ``scan_en`` tree now takes all 9,525 loads. With the 1.5 netlist, timing-driven placement put a hold cell behind an inverter below the port buffer, and the tree builder, which walked only BUF and INV cells, stopped the placement. The cells that it takes are now a setting (``scan_enable_tree_cells``), which adds the hold cells in the 800 ps respin settings and leaves every earlier configuration as it was (review row S14).

At 941 ps the first layout of the 1.5 netlist had a delay cell of timing repair on one bit each of the write pointer buses of lanes 1 and 2, which the Gray bus check refuses. The 941 ps respin settings therefore keep the nets into the synchronizers' first stages from buffering, as the 800 ps grade has done since release 1.2.

Both layouts put a kept buffer at the pin of every input whose farthest load lies more than 30 um from it, the clocks and the constant ``scan_en`` and ``test_mode`` aside (``pin_buffer_reach`` in the respin settings). A timing view lumps an input's net at its pin, while in the layout the net's resistance hides part of its capacitance from the top's driver, so a long run from the pin makes the view read that driver late. The buffers go in at the tree stage, after the trees are built and before timing repair, so placement and the trees stay as they are. Each layout has 15 of them: on ``sysref``, ``hwdata[17]`` to ``[20]`` and ten scan inputs at 800 ps, and on ``sysref``, ``hwdata[17]`` to ``[20]``, ``lane_rst_n2`` and nine scan inputs at 941 ps. The final floorplan check holds every input but those to the reach (review B7).

Verification
------------

The top-level testbench takes every reset at one edge in every register and cannot show any of the three faults. The module benches of section `The first edge`_ can, and they miss 3,744, 4,224 and 21,816 times at the core, host and lane resets on the 1.4 sources and never on the 1.5 sources. The twelve runs of the testbench, the lock-search stops and the stopped-clock seeds pass unchanged at both grades. The sign-off's crossing entry for the raw resets now names its 109 destinations, which the search finds alike at both grades, so a register that a raw reset reaches without being listed fails the crossing check.


Verification
============

The testbench drives the four lanes, SYSREF and the AHB bus and checks every port against the reference model. Every beat with ``dpd_valid`` high is compared bit for bit, the latency of every release is measured from its SYSREF edge, and the results of every sequence are read back and compared. Sign-off runs the twelve runs below in Verilator, and the four-state and random-start simulations run the bench in the simulator.

The release 1.1 bench is part of the ECO patch. The sign-off command takes at most twelve runs, so the cases of the local peak list went into the existing runs, marked 1.1 in the table. After every checked sequence the bench compares PEAK_STATUS and all four entries with the model, which gives VALID = 1111 and LOCAL = 0 for every 1.0 sequence, and it expects the ID of its grade.

At the 1.25 GHz grade the same twelve runs are built with the grade's define and run at 800 ps. The bench takes the pacer's ratio and the ID from the grade package, and derives the lane period from the core period as section `Frequency offset`_ describes. Wherever it releases the link it sets RBD by the rule of the grade that the ID register shows. The four-state and random-start simulations take the core period and the defines from the design file of the build they simulate.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``workload``
     - Sustained stream and one 4,096-sample snapshot, its time from START to the interrupt, and the activity for power
   * - ``latency`` (2 seeds)
     - 50 randomized resets with skews of 0 to 4 words and random clock phases, each with the same output time of word 300
   * - ``resets`` (2 seeds)
     - Each reset alone and all together at their minimum lengths from a random start state, the core reset and ``hresetn`` in each cycle of a bridge transfer, and the first access after each reset. 1.1: PEAK_MODE set before a core reset reads 0 after it and is kept over ``hresetn``
   * - ``link_errors`` (2 seeds)
     - Lock losses, underflow, overflow, stopped clocks, drops in capture and correlation, the lane-side overflow threshold, a moved multiblock boundary and the capture words left by an abort
   * - ``short``
     - Multi-snapshot sequences, the rounding and saturation cases and equal peak magnitudes. 1.1: two local sequences after a four-entry list. A non-decreasing profile (N = 512) with a flat start and flat steps must give lag 511 alone with VALID = 0001 and entries 1 to 3 at 0, with CTRL written whole during correlation and window reads after the pass. A profile (N = 256) with the step 3, 8, 8, 9, 2 at lags 9 to 13, a plateau at lags 61 to 63 with a flat step on its falling side and a maximum at lag 0 equal to the plateau must give lags 12, 0 and 61 with one entry free, with PEAK_MODE cleared during the pass. A core reset at the end clears PEAK_MODE, PEAK_STATUS and the list
   * - ``registers`` (2 seeds)
     - Fields, ERROR cases, accesses in every phase of a sequence, SYSREF in a countdown and the write-one-to-clear races. 1.1: PEAK_MODE reads back its one bit, PEAK_STATUS ignores writes, whole CTRL writes and writes to other offsets leave PEAK_MODE alone, and PEAK_MODE written in each phase of a LOCAL = 0 sequence reads back at once while the sequence keeps the 1.0 list and PEAK_STATUS.LOCAL = 0 until the next START
   * - ``reset_sweep`` (2 seeds)
     - Each reset at every step of a pointer transfer and of the buffer reset handshake, below

Reset sweep
-----------

Each reset is asserted at its minimum length at steps of one core cycle, counted from a rising edge of a lane clock, with a random fraction of a cycle added to each step. The number of steps is derived from time, so that the steps span the buffer reset handshake of section `Minimum lengths`_ at the periods the bench runs with. The steps reach half a core cycle past the handshake and never span less than the 16.9 ns of release 1.1. At 941 ps that is 18 steps (16.9 ns against 16.3 ns), and at 800 ps 22 steps (17.6 ns against 15.75 ns), where 18 steps would span only 14.4 ns. The run prints the number of steps and their span at the start of each part. The steps cover the write pointer's two core stages, the read pointer's two lane stages and every stage of the buffer reset handshake. The run takes each lane reset at every step, the core reset at every step with a register read in flight, a lane reset and the core reset apart by every step in both orders, and ``hresetn`` at every ``hclk`` cycle of a register write, at a random phase. That is 72, 18, 36 and 18 resets at 941 ps and 88, 22, 44 and 18 at 800 ps. An ``hresetn`` asserted at a random phase lasts 32 to 33 cycles, because it must rise just after an ``hclk`` edge.

The pointers are not visible at the ports, so we check them through what a wrong pointer would cause. SYSREF is held off until every lane has relocked, and the first SYSREF edge after that must release the multiblock it marks, with beat 1 of word 0 four cycles after the release instant. The stream must then run 70 words with every beat correct. DROP_CAUSE must show exactly both lock-lost bits of the reset lane, or nothing after a core reset, IRQ_STATUS must show LINK_UP alone after the release, and the lane-side overflow bits must be 0. A read cut by the core reset must end with ERROR or with the right data, within 15 wait states.

Every run also holds the outputs to the rules of the interface specification, section "Assertion at any phase". ``dpd_valid`` and ``dpd_mb_start`` must be 0 from the second core edge of a core reset, ``dpd_valid`` from the ninth core edge of a lane reset, ``hreadyout`` must be 1 and ``hresp`` and ``irq`` 0 from the second ``hclk`` edge of ``hresetn``, and ``irq`` 0 from the fourth ``hclk`` edge after the second core edge of a core reset. A simulation never misses the first edge of a reset, so the runs see the outputs settle one edge earlier than the rules allow. Each of these checks was seen to fail when its bound was tightened below what the simulation gives.

Mutants
-------

The mutant check of the signed-off run (commit b2fd05c) left six survivors. Two now fail a run. The other four change nothing that an input within the limits of the interface specification can show, so we add no test for them. Each mutant below was run on the mutated design with the new runs. The mutant check of the release run (commit 4a4ec42) caught 29 of 30 and 17 of 20 control mutants, and the four survivors were the four below.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Mutant
     - What it changes
     - Answer
   * - Capture write strobe, ``word_index[0]`` stuck at 1 in the bank compare (survivor 9, bank 5)
     - An odd bank also takes the word meant for the bank below it, at the same row. The right word overwrites it one word later, so a finished capture is unchanged
     - ``link_errors`` aborts captures with a lane reset until the last word taken has been in all four banks of its group, forward and reverse, and reads the words around it back. The capture window must hold every word taken at its bank and row and the previous snapshot beyond it. Caught in both seeds
   * - Read pointer synchronizer of lane 2, first stage bit 0 stuck at 0 (survivor 18)
     - The lane-side fill is one word off when the read pointer is 1 or 2 modulo 4. Only the lane-side overflow status reads it
     - ``link_errors`` stops ``core_clk`` for 5 to 7 words 24 times with all lanes at one offset. The status bit sets from about 6 words, and the four lanes must agree after every stop. Caught in both seeds
   * - Bridge ``withdrawn`` flag never set (survivor 6)
     - An access whose request was withdrawn by ``hresetn`` would answer the next request if that request arrived while the access still ran in the core
     - No test. ``hresetn`` lasts at least 32 ``hclk`` cycles (80 ns) and the next request waits two more for the synchronized reset, while a core access ends within about 8 core cycles. Only a shorter ``hresetn`` or a stopped ``core_clk`` can show it
   * - Lane 2's registered request stuck at 1 (survivor 108), and the lane request synchronizer of lane 0 inverted (survivor 91)
     - The core clears its read pointer at the first edge of its own request, without waiting for the lane side's. The inverted synchronizer does the same on a core reset, and on a lane reset it clears the pointer early or, in some phases, not at all (as survivor 103)
     - No test. The lane side reads that pointer only for its overflow status, which counts only while it sees the link up. On a core reset ``link_up`` falls one core edge before the pointer can clear, and on a lane reset the lane side is itself in reset and counts nothing
   * - Lane request synchronizer of lane 3, first stage stuck at 0 (survivor 103)
     - The core never clears lane 3's read pointer
     - No test. The reader compares Gray pointers modulo 16, so after the reset it discards the entries it sees as full or untagged and falls in step with the writer within 16 reads. A lane needs at least 96 words after its reset to relock, and after a core reset a release needs a LINK_EN write and RBD cycles, by which time the writer has passed the stale entries

The last three rows mean that the read pointer's wait for the lane side's request, and the ``withdrawn`` flag, guard cases that the rules of the interface specification exclude.

The sign-off command's draw on the release 1.1 sources (the same draw, since it comes from each expression's text) caught 29 of 30 and 17 of 20 control mutants, and its survivors were the four above. Two more draws (``--seed 2`` and ``--seed 3``) put mutants into the new logic, and every one of them there was caught (the last-lag flag, the maximum term, the lag-0 test, the candidate's valid flag and its reset value, the candidate lag, the reset value of PEAK_STATUS.LOCAL and the PEAK_MODE register) but one:

* ``valid_raw`` stuck at 1 (seed 2, number 27) survives, and no input can show it. Between passes the lag counter has wrapped from 511 to 0, so the raw stage always holds lag 0, and the run judge takes every value there as the start of a new run and never as a maximum. The next pass starts its first run at lag 0 afresh. In the first cycles of a pass the raw stage still holds lag 0 as well. We read accumulator windows after local passes, both below and above the last run's magnitude, and in a simulation with this mutant the list and PEAK_STATUS stayed the same as without it.
* Survivors of these extra draws in 1.0 logic are not followed up here.
