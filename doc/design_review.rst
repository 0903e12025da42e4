=========================
Shanxi-RLM design review
=========================

These are the findings of the design review, made on the plan against the requirements before design work began. Each comes with a concrete failing case. The first table holds the findings on the plan (DR1 to DR11), and the second the cases of a later review of the corrected plan (R1 to R5). The last five sections hold the reviews of the release 1.1 change, of the 1.25 GHz grade, of release 1.3, of the release 1.4 respin and of the release 1.5 reset edges. Every row has been settled in the specification and the interface specification. The last column names the testbench run or the flow or sign-off check that covers it. Every covering run and check named in the first two tables passed in the release 1.0 run of commit 4a4ec42 (``runs/release_1_0.rst``).

Testbench runs: ``workload`` (sustained stream and a full snapshot), ``latency`` (50 randomized resets, skews of 0 and 4 words, random clock phases), ``resets`` (each reset alone and together, at its minimum length, from a random start state), ``reset_sweep`` (each reset at its minimum length at every step of a clock-domain transfer, and asserted mid-stream at random phases) and ``link_errors`` (lock loss, underflow, drops during capture, a moved multiblock boundary and the lane-side overflow threshold), plus short runs for single cases.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR1
     - Beat 1 reached the output register 5 cycles after release, exactly at the limit, and a check on ``dpd_mb_start`` alone would have reported 4.
     - serious
     - Beat 0 goes from the read register straight to the mid-die register and beat 1 through the split register, so they arrive in 3 and 4 cycles. Latency is specified and measured per beat.
     - ``latency``, both beats over 50 resets
   * - DR2
     - A lane writer that stops on its own full flag sees eight words at four words of skew while the reader still waits for the latest lane. It drops a word, so lanes mix sample times, or flags a false overflow at every link-up.
     - serious
     - The writer never stops on its own flag. Overflow that drops the link is judged on the core side with the exact read pointer. The lane-side status counts only after release and is a diagnostic. Its copy of the read pointer is up to three words late, so it is set only at a late fill of eleven, which only a certain overwrite gives.
     - ``latency`` at skews 0 and 4 words, with no core-side overflow and every beat checked against the model
   * - DR3
     - With the give-up at seven words plus the phase and quantization terms, the release window that works after every reset shrank to about 2 core cycles at four words of skew.
     - serious
     - Give-up moved to eight unread words seen by the core, and skew defined at the pins with phases included. The window is re-derived at 1.81 words (5.2 core cycles) with every term, and RBD is chosen in its middle. A 16-entry buffer was not taken, because the requirements fix eight entries.
     - ``latency`` as DR2, and the specification's derivation
   * - DR4
     - Gated capture and correlator flops have synchronous resets, but their gates are closed while idle. A reset from a random state never reaches them, and stale valid bits write into the accumulators at START.
     - serious
     - Both gate enables include the core reset, and the minimum reset length covers the gate latency and two gated edges.
     - ``resets`` from a random start state with the engine idle, then a checked snapshot
   * - DR5
     - A core reset alone after an AHB write left the request pending against a cleared acknowledge, so the core replayed the write (a START that firmware never issued). An ``hresetn`` alone invented an access from the held registers.
     - serious
     - The handshake returns to agreement after a reset of either side. An access that reaches the core in reset ends with ERROR, and one withdrawn by ``hresetn`` finishes in the core without a response.
     - ``resets``, a reset of each side in each cycle of a bridge transfer and an access in the first cycle after each reset; ``reset_sweep``, ``hresetn`` at each ``hclk`` cycle of a register write and the core reset with a read in flight
   * - DR6
     - ``lane_rst_n3`` alone in mid-traffic reset the write pointer while the core still read it, so for one cycle the core saw three words and sent an eight-word-old lane 3 word with ``dpd_valid`` high. A core reset alone showed the mirror case.
     - serious
     - Each buffer stops at once on either reset and clears its pointers through the handshake of R2, so both pointers restart together.
     - ``resets``, each lane reset and the core reset alone in mid-traffic, every beat checked against the model; ``reset_sweep``, each reset at every core-cycle step of one buffer reset handshake
   * - DR7
     - After release lane 3 loses block lock. The other lanes fill, lane 3 relocks a multiblock later, and the reader pairs words about 384 samples apart with ``dpd_valid`` high and no error.
     - serious
     - Loss of lock, overflow or an empty lane at a read drops the link. The stream stops, all buffers are flushed, status and interrupt are raised, and the next SYSREF edge releases again.
     - ``link_errors``, lock loss after release, then re-release with the same latency
   * - DR8
     - The ``core_clk`` port registers lie at both ends of the die. An 80 ps tree leaves the SYSREF flop about 79 ps from the mean, over the 47 ps that sign-off allows for port registers.
     - serious
     - The 131 port registers get a target of 30 ps from their mean at SS and FF. The planned tree met it without a branch of their own (6.9 ps at SS and 6.3 ps at FF from the port registers' own mean in the release 1.0 run; 4.3 and 10.0 ps from the mean of all ``core_clk`` flops, which is where the port budgets count from, by the corrected clock check of commit c578891), so none was built.
     - Sign-off clock check, and the project's port-skew script
   * - DR9
     - In shift mode the test clock reaches both ends of each crossing, so synchronizer D pins get same-clock hold checks that miss by about 110 ps at FF, and hold repair would load the Gray buses.
     - medium
     - The shift constraints state that these D pins are not captured while ``scan_en`` is 1, with commented exceptions that a structural check proves on the layout.
     - Shift-mode sign-off slack, ``make check-shift-false-paths``, the scan shift simulation, and the Gray bus script after repair
   * - DR10
     - Static IR drop was planned at TT, but the requirements set every target at SS, where 3% is 18.9 mV and the memories draw more.
     - medium
     - The locked limits set the power corner to SS, with 4 mW per capture memory and 2 mW per regfile.
     - Sign-off IR drop
   * - DR11
     - The plan counted 14 memory clock pins and put the memory pins on a short edge. Each regfile has ``rclk`` and ``wclk`` (20 sinks), and all pins are on the long west edge.
     - low
     - Plan corrected. Tree and hold plans count 20 memory sinks.
     - Clock tree report and the project's insertion script


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The reader read whenever every lane had a word. The first word left at a fixed time, but each later word was read when it became visible, which moves by a core cycle with the clock phases. The latency of word 500 differed between resets.
     - serious
     - Reads happen only on the strobes of a rational pacer started at the release instant, so word n is read ceil(53,125 n / 18,432) edges after release, whatever the skew and phases.
     - ``latency``, output time of word 500 over resets and skews
   * - R2
     - The buffer reset was asserted asynchronously in both domains, so a lane reset reached running core logic with no synchronizer and could leave it partly reset.
     - serious
     - Each side has its own synchronized request, stops at once, and keeps its pointer frozen until it sees the other side's request. Both pointers are then cleared and the buffer starts empty.
     - ``resets``, a lane reset alone in mid-traffic, with no valid beat carrying wrong data and a clean link drop; ``reset_sweep``, lane and core resets at every step of the handshake and overlapping in both orders
   * - R3
     - A link drop in the middle of a capture was not handled. The capture resumed on the re-released link and joined samples from before and after the drop into one snapshot, reported as done.
     - serious
     - A drop at any time during a capture aborts the sequence with ABORTED and the ABORT interrupt and no DONE. The next START begins afresh at beat 0.
     - ``link_errors``, a drop at half capture, then a new START
   * - R4
     - A memory-window read during a run took the single port of a capture memory, or the read port of a regfile, that the correlator uses every cycle. The result or the read data was wrong.
     - medium
     - A window write, or any window access while BUSY, ends with ERROR and never reaches the memories. Registers stay accessible.
     - Short run with a window access in every phase
   * - R5
     - The address-phase register was reset by the synchronized ``hresetn``, which ends two cycles after the pin. An address phase in the first cycle after ``hresetn`` rose, with ``hready`` high from another slave, was lost.
     - medium
     - That register takes the raw ``hresetn`` as a synchronous reset (it is timed on ``hclk``), so the first address phase is always captured. Its data phase holds ``hreadyout`` low until the internal reset has ended, then serves it.
     - ``resets``, ``hresetn`` with ``hready`` held high by another slave in the first cycle after reset


Review of the release 1.1 change
================================

The peak list of local maxima changes the peak unit and the register block of the released layout, so the plan of the change went through the same review before its RTL was written. Every finding was folded into the plan, and the specification and the interface specification give the result. The runs named in the last column are those of the release 1.1 run (``runs/eco_local_peaks.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The mode bit was planned on the correlator's gated clock. The gate is shut while idle and during capture, so a write at idle was lost, and a copy taken at the first gated edge, about 2,950 cycles into a 4,096-sample sequence, took a write made during capture into the running sequence.
     - serious
     - PEAK_MODE and its copy taken at START are in the register block on the ungated ``core_clk``. Only the peak pipeline flops run on the gated branch.
     - ``registers``, PEAK_MODE written in every phase of a sequence reads back at once and applies from the next START, and ``short``, PEAK_MODE cleared during a pass leaves that pass's rule
   * - E2
     - New flops hung on existing leaf buffers. Twenty SDFHx1 clock pins add about 14 fF and delay a leaf by about 10 ps at FF, which took the released hold margin into the peak unit below zero on a path that the ECO would not repair.
     - serious
     - The new flops get leaf buffers of their own at the level of the existing leaves, placed after the new cells. Every endpoint is timed again, and any endpoint whose clock moved may get hold repair, counted in the ECO's goals.
     - The ECO's sign-off slack at FF in both modes and ``make eco-checks`` (clock targets) on the ECO layout (``runs/eco_local_peaks.rst``)
   * - E3
     - A valid bit in PEAK_LAG[31] changed a 1.0 read (0x00000105 became 0x80000105), and clearing only the valid bits at the start of the pass left old lags in entries 1 to 3 after a one-entry local list.
     - medium
     - The valid bits and the sampled mode go into the new read-only PEAK_STATUS, and PEAK_LAG and PEAK_MAG keep their fields. The pass clears the entries with their valid bits, and an invalid entry reads 0.
     - Every run (PEAK_STATUS and the list against the model after each sequence, 1.0 reads with LOCAL = 0), and ``short``, a four-entry list followed by a one-entry local list whose entries 1 to 3 read 0
   * - E4
     - The plateau rule M[k] > M[k − 1] and M[k] ≥ M[k + 1] listed lag 10 of 3, 8, 8, 9, 2, a flat step on a rising slope, so one reflection took two entries. A flat start followed by a rise listed lag 0.
     - medium
     - A maximum is a run of equal values with lower neighbours on both sides, listed at its lowest lag. The pass keeps a rising flag and the first lag of the current run.
     - ``short``, the step 3, 8, 8, 9, 2, a plateau with a flat step on its falling side, and a flat start with flat steps on a rising profile
   * - E5
     - The mode was planned in CTRL beside LINK_EN. Link software that rewrites CTRL whole after a link drop cleared it, and no register showed which rule had made the list, so four adjacent lags could be taken for four reflections.
     - medium
     - The mode has its own sequence register, PEAK_MODE, and PEAK_STATUS shows the value sampled at the last START.
     - ``registers``, whole CTRL writes leave PEAK_MODE alone, and PEAK_STATUS.LOCAL after every sequence
   * - E6
     - The core chains hold 806 and 804 flops and are handed off with plain outputs. An odd number of added flops inverts a chain's ``scan_out``.
     - low
     - Each chain gains an even number of flops, so every ``scan_out`` keeps the polarity of the integration notes' chain table.
     - The scan shift simulation of the ECO layout (``make eco-checks``), with 2, 24 and 94 flops added to chains 2, 3 and 4


Review of the 1.25 GHz grade
============================

The 1.25 GHz grade is a new layout of the 1.1 function with ``core_clk`` at 800 ps, so its plan went through the same review. The review found one serious and three medium faults, and each was folded into the plan. It also found that the plan had judged the SYSREF and DPD port paths by their slack at FF. The plan now judges them at SS after placement, like every other path (specification, section "Timing at 800 ps"). The runs named in the last column are those of the grade's sign-off configuration and of the project's checks on the grade's layout, and each passed in the release 1.2 run of commit 914ac54 (``runs/release_1_2.rst``). The first layout pass of the grade is recorded in ``runs/grade_1250_first_pass.rst`` and its closure in ``runs/grade_1250_closure.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - Sign-off gives the bench a rounded core period (0.941 ns for 941.18 ps). A lane period taken from the lane clock alone is then 187.5 ppm off the pacer, so the link drops about every 3,800 words and the 183,000-word workload fails. At the grade, 2.712 ns against 0.800 ns is 248 ppm off. The four-state and random-start scripts passed a fixed 0.941 ns and no define, so on the grade's netlist the pacer would read 313 M words/s against lanes at 368.64 M, and the buffers would overflow.
     - serious
     - The bench derives the lane period from the core period it is given and the grade's pacer constants (lane period = core period × C / W). The four-state and random-start scripts take the period and the defines from the design file of the build they simulate.
     - Every bench run at both grades (the workload, the latency run and every stream run without a drop), and the four-state and random-start runs on the grade's layout
   * - G2
     - The reset sweep stepped 18 core periods. At 800 ps that spans 14.4 ns, short of the 15.75 ns buffer reset handshake, so the last steps of the handshake were never hit and the run still passed.
     - medium
     - Bench counts that stand for a time are derived from time. The sweep's steps span the whole handshake at the bench's periods, which takes 22 steps (17.6 ns) at 800 ps and 18 at 941 ps.
     - ``reset_sweep`` at both grades, which prints the number and span of the steps it covers
   * - G3
     - At 1.25 GHz the block draws 17.6% more current, so 1.1's grid would give about 3.0% on VSS. The top's own drop to the M9 pins grows with the same current, while the integration notes leave the top only 0.44% on VSS. A grade signed off at 2.9% would leave the cells about 3.4% below the supply.
     - medium
     - The limit stays 3% per rail, with the memories at 4.71 and 2.36 mW. The grade's grid is designed to no more than 1.1's drop (2.56% on VSS, 1.90% on VDD), and the integration notes give the grade's supply current so that the top can check its share.
     - Sign-off IR drop on the grade's layout, against the 3% limit and against 1.1's drop. The first pass, on 1.1's grid, read 2.96% on VSS and 2.22% on VDD (``runs/grade_1250_first_pass.rst``). The grade's grid of release 1.2 read 1.48% on VSS and 1.15% on VDD (``runs/release_1_2.rst``), and ``make drop-estimate`` with the memories at 4.71 and 2.36 mW read 0.97% and 1.12% on the same grid (``runs/grade_1250_closure.rst``)
   * - G4
     - Both grades read ID 0x524C4D02, but RBD counts cycles of different length. With D = 8,000 ps the 1.0625 GHz rule gives 26, below the grade's window of 27.06 to 33.74, and a rule for 800 ps gives 31, above the 1.0625 GHz bound of 28.68. Firmware cannot tell which rule applies.
     - medium
     - The grade reads 0x524C4D12, set by the grade setting, and the interface keys the RBD rule to ID[7:4].
     - ``registers`` at the grade reads the grade's ID, and ``latency`` at the grade sets RBD by the grade's rule


Review of release 1.3, a lane clock that stops
==============================================

Release 1.3 changes the link of both released layouts, so its plan went through the same review before its RTL was written. The review found two serious and two medium faults (L1 to L4), and each was folded into the plan. Working the cases through the RTL while writing it found six more (L5 to L10), and the specification and the interface specification give the result of all ten. One fix goes beyond the plan: the boundary right after a lane gains multiblock lock is never tagged before release (L5), so without a stop a release instant within one multiblock of the last lane's lock can fail where 1.1 would release. We chose it because no other mechanism of the plan's size sees a stop during the lock search, and the specification states it as a change. The runs named in the last column are those of the two 1.3 sign-off configurations and of the project's checks on their layouts, in the release 1.3 run (``runs/release_1_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - Lane 1 at offset 0: the pilot check of block 31 runs at edge P+3 and its count-0 block reaches the buffer at P+5. A stop that starts after P and before P+5 (5 of 32 lane periods) still writes a tagged word after the restart, either a shifted block (33-word stop: block 1 of m+2, one word off) or block 0 of m+1 32k words late. The stop drops the link, the next SYSREF releases, and 32 words go out one or two blocks off, or word 0 carries samples 32 words old with nothing to flag it.
     - serious
     - After a stop the core-side reader discards the first tagged word of that lane and holds only a later one, confirmed by a pilot check made wholly after the restart.
     - The stops that end each ``link_errors`` run at both grades, which start in each of the 32 lane periods of a multiblock on every lane while waiting and with the link up, and ``make lane-stop-seeds`` and ``make g1250-lane-stop-seeds``
   * - L2
     - Tagging only confirmed boundaries at all times drops the link on one missed pilot: at the next count 0 ``head_tag`` reads 1011 and DROP_CAUSE 0x10000. The 1.1 runs fail: one missing pilot on lane 2 (link must stay up), a moved boundary (must show lane 2's multiblock lock alone), two missing pilots on all lanes (``dpd_mb_start`` missing on that multiblock).
     - serious
     - The confirmed-tag rule applies only until the lane side sees the link up. After release the tag is the plain count-0 tag.
     - Every 1.1 ``link_errors`` case unchanged at both grades
   * - L3
     - The stop watch fires by edge a+7 after the last pointer change, while the latest lane's next strobe comes no earlier than a+8.9 (a+10.3 at 800 ps). The stop therefore precedes the underflow, and the stopped-clock case, which expected DROP_CAUSE[2] for lane 2, fails at both grades. A drop on the edge after a strobe would show underflow on all four lanes.
     - medium
     - At a stop drop DROP_CAUSE records the stop and lock bits only, as at a buffer reset request. The stopped-clock case expects lane 2's stop bit, and the specification says the stop comes first.
     - ``link_errors`` stopped-clock case at both grades
   * - L4
     - The bench picks the RBD rule by the exact ID (0x524C4D02 or 0x524C4D12). With 0x524C4D03 it logs "names no grade", uses RBD 0, below the window, and every release fails. Firmware written to the interface's table would do the same. The ID lives in the grade package that the grade setting creates.
     - medium
     - The interface states that firmware picks the RBD rule by ID[7:4] and ignores [3:0]. The bench decodes the same way, and the 1.3 patch sets revision 3 in the grade package after the grade setting is applied.
     - ``registers`` reads 0x524C4D03 and 0x524C4D13, and ``latency`` at both grades takes RBD from the decoded grade
   * - L5
     - Lane 2 is in the second multiblock of its lock search, and its clock stops for 34 words at count 24 to 31, before the lock edge. The pilot blocks 27 to 31 wait in the receiver pipeline, so the lock decision after the restart is made on blocks from before the stop, and the lock's own count-0 block is confirmed and held with the data after it 34 words off. The core cannot see this stop, because the lane wrote nothing before it. With the plan's mechanism the release then streamed lane 2 34 words off with ``dpd_valid`` high, in every seed of a directed run at both grades.
     - serious
     - The boundary right after the lock is never tagged before release (``have_first`` now means that a pilot check has passed since the lock). A lane is released from its second boundary after the lock. Without a stop this is seen only by firmware that leaves LINK_EN set across a relock, as one more RELEASE_FAIL.
     - ``lock_stops`` at both grades (``make lane-stop-lock-stops`` and ``make g1250-lane-stop-lock-stops``), which stops every lane at counts 24 to 31 of both multiblocks of its lock search. ``make signoff`` runs it for both 1.3 configurations, and ``make lane-stop-lock-stops-bad`` and ``make g1250-lane-stop-lock-stops-bad`` require it to stream wrong words with this fix taken out (specification, verification of the change)
   * - L6
     - A watch timed from the lock or from the end of a buffer reset fires every time. The first write comes two lane periods after ``mb_lock`` rises, and ``mb_lock`` and the pointer cross on different synchronizers up to 850 ps apart, so the first move can come 7 core cycles (8 at 800 ps) after the lock is seen, and up to 12 (14) after a core reset. The lane would be marked stopped and lose its first boundary at every lock.
     - serious
     - The watch starts at the first move of the synchronized pointer after the lock or the buffer reset.
     - Every bench run that releases the link at both grades (``latency``, ``resets``, ``reset_sweep``, ``workload``)
   * - L7
     - The review's gap figures mix two spreads. With the 850 ps delay bound taken as the spread between the bits of a pointer, a one-word stop can read as a gap of 4 core cycles at 941 ps, as a running lane does, and goes unseen.
     - medium
     - The threshold is derived with the 850 ps bound for a running lane and with the Gray bus spread for a stop. A one-word stop is seen while the bits of a bus arrive within 719 ps of each other at 941 ps and 625 ps at 800 ps, so the Gray bus limit of 200 ps is what makes every stop visible, and the Gray bus check runs on both 1.3 layouts.
     - ``make check-gray-buses`` on both 1.3 layouts, and stops of one word in ``link_errors`` at both grades
   * - L8
     - A lane that holds its tagged word stops for one word, and the single cycle of the stall falls on the release instant. The give-up pop is off at that edge, the lanes read ready, and the link comes up on a lane whose later words are shifted.
     - medium
     - The drop and the give-up use the stop mark, which is set with the stall and held until the first tagged word after the restart has been discarded, not the one-cycle stall.
     - The countdown stops of ``link_errors`` at both grades, which expect RELEASE_FAIL or a drop with the stop or underflow bit
   * - L9
     - The stop precedes the underflow only if T\ :sub:`w` + m > GAP, where m is the margin of RBD above the window's lower bound. With RBD at the lower edge of the window the underflow can come first and DROP_CAUSE shows the underflow.
     - low
     - None in the logic. The link still drops before the fourth word after the restart, the first wrong one. The specification gives the condition, and the bench sets RBD by the rule.
     - Specification, drop timing
   * - L10
     - A stop inside the buffer reset handshake, before the lane's first write after ``core_rst_n`` rises, is not watched, since the watch starts at the first move. It does harm only if it also falls in the five lane periods around a boundary.
     - low
     - The interface requires each lane clock to run through every reset and for three lane cycles after ``core_rst_n`` rises.
     - Interface, rules for the top. The testbench keeps the lane clocks running through every reset


Review of release 1.4, the respin base
======================================

Release 1.4 lays the 1.3 function out afresh at both grades with spare cells and a metal-programmable ID, so its plan went through the same review. The review found three serious and seven minor faults (S1 to S10), and each was folded into the plan. Building the two layouts found three more (S11 to S13), and reading the release run found one that stays open (S14). The runs named in the last column are those of the two respin sign-off configurations and of the project's checks on their layouts (``runs/release_1_4.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The ID wrapper holds a TIEHI and a TIELO for each bit, one of them unloaded. Synthesis removes a cell that drives nothing, so the netlist keeps 8 lone ties and a metal-only ID change has no twin to move a net to. Equivalence and an ID read both still pass.
     - serious
     - The 16 cells and the bit nets carry ``dont_touch`` in the RTL, which synthesis keeps, and in the layout from the spare stage on.
     - The ID tie rules of the floorplan and scan check on both final databases, and ``make respin-check-id-twins`` and ``make g1250-respin-check-id-twins``, which move each bit's net to its twin on a copy of the final netlist and must fail without the twins
   * - S2
     - The capture row's four pin channels (y 0 to 84 um) hold taps and the write-data hold cells, up to 45 um from the nearest north-strip cluster and 83 um at the channel floor, so the 40 um rule fails there.
     - serious
     - Two clusters in each capture pin channel, at a third and two thirds of the memories' height. Taps and fill do not count for the rule.
     - The spare rules of the floorplan and scan check on both final databases (farthest cell 31.9 um at 941 ps, 31.3 um at 800 ps)
   * - S3
     - The floorplan and scan check reads only the placed database in CI. The 800 ps layout's spares and ties are never checked, and cells that the tree, repair and the timing ECO add or move are never held to the rules.
     - serious
     - The check runs in ``make signoff`` on both respin final databases, with its damaged case.
     - ``make respin-check-final-floorplan`` and ``make g1250-respin-check-final-floorplan`` with their ``-bad`` cases in ``make signoff``
   * - S4
     - A 2-bit register with load enable and synchronous reset, as this design builds them, takes 7 of a cluster's 12 gates, leaving 5 for the fix.
     - minor
     - The mix is sized from the cells that the 1.1 and 1.3 changes added, mapped onto the spare kinds, with 25 gates a cluster and more inverters, NAND and AOI/OAI cells.
     - The mapping of both changes onto the spare kinds (``scripts/spare_mapping.py``, specification, spare cells)
   * - S5
     - The design's flop type is SDFH after the scan swap but DFFHQN in synthesis. A DFFHQN spare cannot join a chain, and an SDFH spare with a tied clock stops the stitcher.
     - minor
     - Spare flops are ``SDFHx1``, inserted after the chains are stitched and left out of the chain count by name. A fix flop joins a chain of its domain in metal, two at a time, so each chain stays even.
     - The spare and chain rules of the floorplan and scan check, and scan shift through every chain on both layouts
   * - S6
     - A fix flop wired to a released leaf net adds a sink where the worst hold slack is +4.0 ps at 941 ps and +5.0 ps at 800 ps. The mix has no clock buffer or hold cell.
     - minor
     - One clock buffer of the tree's smallest size and one hold delay cell a cluster. A fix drives its flops from the cluster's clock buffer, whose input joins the nearest leaf.
     - Release 1.5 timing, planned
   * - S7
     - Taking 1.1's pins from the 1.1 final DEF puts the 1.0 layout and the 1.1 ECO into CI, which is at 19 of its 20 minutes.
     - minor
     - The release pin script places pins by the first placement, so it cannot give 1.1's pins for a new netlist. A pin table written once from the 1.1 final DEF (``flow/pins_release_1_1.def``, by ``flow/pin_table.py``) is committed, and the frozen table holds pins, pin order and outline against that DEF.
     - Sign-off frozen items on both layouts, and the CI time
   * - S8
     - The new ``make signoff``, two release bars and the unchanged 195-minute five-configuration run take over five hours together.
     - minor
     - ``make layouts-release-1-3`` rebuilds the five earlier final DEFs and compares their sha256 without sign-off. The five-configuration run stays as ``make signoff-release-1-3``.
     - ``make layouts-release-1-3`` on the release commit
   * - S9
     - "The top sees only the ID" is wrong for a new layout: views, insertion and port arrivals change.
     - minor
     - The plan and the integration notes say that the top re-times with the 1.4 views.
     - Views and their read-back on both respin layouts
   * - S10
     - The tie fanout rule binds nothing, since neither limits file nor the Liberty sets a fanout limit.
     - minor
     - Five ties a cluster for its 76 inputs, and the spare check holds each tie to 16 inputs.
     - The tie rule of the floorplan and scan check, with its damaged case
   * - S11
     - With each twin placed beside its loaded cell and left to the detailed placement, legalization moved two twins of the 800 ps layout 2.27 um from their loaded cells, over the 2 um of the plan.
     - minor
     - The spare stage lines the 16 ID cells up in one free row stretch at the centre of the bit nets' loads and fixes them there, each twin 0.16 um from its loaded cell.
     - The ID tie rules of the floorplan and scan check on both final databases
   * - S12
     - A grid point 0.9 um inside the 2 um clearance of the westmost capture memory's halo was dropped, which left the west band's south-east corner 40.1 um from the nearest point.
     - minor
     - A point near a halo moves by up to 2.5 um to keep the clearance before it is dropped.
     - The reach rule of the spare stage and of the floorplan and scan check
   * - S13
     - Timing-driven placement put a buffer of its own on ``core_rst_n`` of the 800 ps layout before the port buffers went in, so the port buffering passed the port over, and the incremental placement then took that buffer out. The port met logic with no buffer, and the sign-off's port buffer item failed.
     - minor
     - The spare stage gives every port but the clocks whose net has a load other than one buffer a kept port buffer. At 941 ps it finds none and leaves the database as it was.
     - The sign-off's electrical check, port buffers, on both layouts
   * - S14
     - At 800 ps the flow builds the ``scan_en`` tree of buffers itself and keeps it from repair. In the 1.4 layout timing-driven placement had put a hold cell (``HB1xp67``) on the net below the port buffer, and the tree builder takes out only BUF and INV cells, so it stopped there. Its tree of 206 buffers drives 2,880 of the 9,524 SE pins, and the other 6,612 hang below the hold cell on buffers that placement built and repair may change, as in releases 1.0 and 1.1.
     - minor
     - None in release 1.4, whose sign-off passed the layout with the worst SE slew at 209 ps at SS against 320 ps and whose shift false-path proof passed on all 396 pins. In release 1.5 the cells that the tree builder takes out are a setting, and the 800 ps respin settings add the hold cells (``HB*``), so the tree takes every SE pin. The earlier configurations keep BUF and INV.
     - The tree report of the 800 ps layout's global placement and sign-off electrical in the release 1.5 run (``runs/release_1_5.rst``)


Review of release 1.5, reset edges
==================================

A register that takes a reset's fall one edge later than its neighbours was found to end a read OKAY with the data of the access before it, and the same question was then put to every register of the design whose reset branch holds or copies state, or whose load enable holds a reset term (B1 to B3). Reading the rows of the link drop for a lane reset found one more statement that the design does not hold (B4), the crossing entry of the raw resets and the clock gates give two more, and the first release run's views check found the last (B7). The runs named in the last column are the reset edge benches (``make reset-edges`` and ``make reset-edges-bad``) and the two respin sign-off configurations in the release 1.5 run (``runs/release_1_5.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - A read is in flight with no answer yet when ``core_rst_n`` falls, and the acknowledge takes the fall one core edge before the error flag. It copies the request at that edge, the flag then sees the acknowledge high and stays 0, and the read ends OKAY with the data of the previous access. With the read data taking the fall and the error flag not, an access answered at that edge ends OKAY with stale bits.
     - serious
     - The error flag in reset is set for a request that ``answered`` does not show, a register without reset that follows the answer. The read data loads with the answer alone.
     - ``make reset-edges``, core reset: 936 edges, 0 misses. The 1.4 sources miss 3,744 times (``make reset-edges-bad``)
   * - B2
     - ``hresetn`` falls just before the edge at which a request leaves. The request level misses the fall and rises, while some bits of the held address and direction take it and hold the previous transfer's, so the core performs an access with the fields of no transfer, or repeats the previous write.
     - serious
     - The held fields are taken on ``req_take``, the slave's request condition without the synchronized reset, whose terms all come from registers that hold their value up to the edge.
     - ``make reset-edges``, host reset: 207 edges, 0 misses. The 1.4 sources miss 4,224 times
   * - B3
     - A lane reset falls just before a lane edge that writes a word. The write pointer's changing bit misses it and shows the word, while entry bits take it and are not written, so the core reads a word that was never written, a mix of two words or a stale word before the link drops.
     - medium
     - The pointers and entries hold on ``lane_req`` and ``lane_req_q`` together, so all take the request at one edge, and the release keeps its edge.
     - ``make reset-edges``, lane reset: 1,512 edges at fills of 0 to 7, 0 misses. The 1.4 sources miss 21,816 times
   * - B4
     - A lane reset can drop the link at core edge 3 on the lock bits, before the buffer reset request arrives, and the two lock bits cross in synchronizer stages of their own. DROP_CAUSE can then show one lock-lost bit of the lane, where the interface promised both.
     - minor
     - None in the design, whose behaviour is kept. The interface now gives one or both bits for a drop by the lock bits and both for a drop by the request.
     - Reading of the RTL. The testbench changes both bits at one lane edge and cannot show it
   * - B5
     - The crossing entry of the raw resets named no destination and gave a reason that held only for registers with a constant reset value.
     - minor
     - The entry names the 109 registers that the search finds at both grades, and its reason covers each kind. A register left off the list fails the crossing check, which a copy of the configuration without ``u_bridge.core_error`` showed.
     - Sign-off crossings on both layouts
   * - B6
     - The enables of the two clock gates take the core reset asynchronously, so the gate's latch can close on a changing enable at the first edge and give a short first pulse.
     - minor
     - None. Both gates stay open for the rest of the reset, every register behind them has a constant reset value and is reset at the edges after, and no output reads them before the release.
     - Reading of the RTL; listed in the crossing entry's reason
   * - B7
     - The 800 ps timing view read the hold slack of ``sysref`` 6.0 ps above the layout at SS, over the views check's 5 ps, and the 941 ps view the same group 3.6 ps off. The input's driving cell took 27.1 ps into the model's lumped pin capacitance and 19.8 ps into the routed net, which ran 118 um from the pin to a buffer that placement's repair put on the port. The spare stage's port rule passes a port whose one load is a buffer, wherever it lies.
     - medium
     - The tree stage puts a kept buffer at the pin of every input but the clocks and the constant test ports whose farthest load lies beyond 30 um, after the trees are built and before timing repair (specification, release 1.5), 15 at each grade. The ``sysref`` pin now loads the top with 0.6 fF in the slow view, where it had 17.0 fF.
     - The views check on both layouts (``sysref`` within 1.9 ps, every group within 2.4 ps), the final floorplan check with its damaged case, and the clock check (core skew 77.0 ps at 800 ps)
