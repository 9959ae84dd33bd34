Design review
=============

The plan was reviewed before design work by working concrete cases through it
(area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards). Each
finding below has its failing case, the fix now in *Oxlip-IME specification*
and *Oxlip-IME interface*, and the run or check that covers it. A second pass
over the fixed plan found R1 to R4. We keep the table as the record: a later
change to the architecture gets the same review before work on it starts, and
its findings are added here. A covering run that does not exist yet is marked
"planned", and the mark is removed when the run lands. Rows V1 to V10 were
found by the verification and layout runs after the plan was fixed, and are
reviewed the same way. Rows W1 to W8 come from the review of the write path
at one beat per cycle per port, which was made after RTL freeze because a
stream of writes alone reached only 51.2 GB/s. Rows W9 to W12 were found by
the runs of the closure after it. Rows C1 to C6 come from the review of the
release 1.1 plan for the clock distribution and the hold padding, made before
the work on it, and rows X1 to X9 from a second review of the plan as written
into the specification and of its first layouts. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 32 16

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1 Write data used at a fixed cycle
     - Port 0 writes W1 to a missing channel and W2 to a hitting one, and W2's
       keystream leaves the cores while its data is queued behind W1's.
     - serious
     - Write-data FIFO of 14 beats per partition, filled in command order.
       A write is issued only when its whole line is held.
     - +test=stalls
   * - O2 Returns starve the drain
     - W(X) is stored, a read stream follows with R(X) in it, and the channel
       holds R(X) behind W(X) for as long as the reads last.
     - serious
     - Write commands leave in commit order. Returns and the drain share the
       consumer port in turns (see R3).
     - +test=collide
   * - O3 Per-line return arbitration too slow
     - A port held for a line carries 64 B per three cycles, which leaves no
       margin for the 2:1 throughput run.
     - serious
     - 256-bit beats arbitrated one by one, with id and beat index on every
       beat. Lines may interleave on ``fabP_rsp``.
     - +test=workload, +test=merge
   * - O4 Skid overrun on a second phase change
     - After one clash the skid stays full, and an odd gap in the returns
       brings a second clash with nowhere to put the word.
     - minor
     - The skid empties when the consumer is idle. When it is full and both
       producer words need the consumer's bank, the consumer yields.
     - +test=stalls
   * - O5 Head-of-line blocking at the fabric ports
     - Random channel bits sustain about 1.40 of the 2.0 lines per cycle.
     - minor
     - As B2.
     - +test=random
   * - L1 Ring port without ready or framing
     - A ring reset inside a nine-flit key write leaves a key flit to be read as
       a header, which writes a random register.
     - serious
     - Ready on both ring ports, low in reset, and a first-flit marker. A stop
       leaving reset discards flits until a first flit.
     - +test=ring_reset
   * - L2 Transfers across a core reset
     - After a reset an old fill is taken as a new miss's, an old return as a
       new read's data, and a half-sent line shifts later lines.
     - serious
     - ``rst_n`` also resets the fabric ends and the controllers. Fills carry a
       miss tag, and a fill or return with no outstanding tag is dropped and
       counted.
     - +test=core_reset
   * - L3 Dirty counters lost at a core reset
     - W1 bumps L to c+1, a reset drops the dirty counter, and W2 bumps c to
       c+1 again under the same key.
     - serious
     - A core reset clears every key and enable. A key in use is never loaded
       again after an unplanned reset, and a planned reset follows a flush.
     - +test=keys, +test=flush
   * - L4 Write data pulled with no buffer
     - As O1, seen when the fabric drops ``wdat_valid`` between two beats.
     - serious
     - As O1.
     - +test=stalls
   * - L5 Resets behind clock gates
     - Busy flags behind a gate enabled by allocate and return see no edge in
       reset and stay busy.
     - serious
     - The synchronized reset is ORed into every gate's enable. The minimum
       length covers the synchronizers and two gated edges.
     - +test=core_reset, +test=ring_reset, +test=both_resets
   * - L6 Ring write after an error report
     - A short core reset lets the bridge's core half leave reset, still see
       the request and perform the write that was reported as failed.
     - minor
     - The bridge decides the error before it raises the request, and waits for
       the acknowledge once it has.
     - +test=core_reset
   * - L7 Beat index on ``ch_rdat``
     - Out-of-order or interleaved return beats break the bank alternation and
       the top's pack.
     - minor
     - A line's four beats come in order, not interleaved with another line's.
       Asserted in the channel model and the partition.
     - +test=random
   * - B1 North band too thin
     - About 3,400 bus wires against 3,099 raw M4 and M6 tracks in 85 um.
     - serious
     - Band of 130 um (4,739 raw tracks), partitions 68 x 206 um, die
       700 x 350 um.
     - top global route (no overflow, 30% of the band-middle tracks; run
       record *Top placement and global route*)
   * - B2 Random-address throughput
     - Four in-order ports with random channel bits reach 0.59 of peak.
     - serious
     - Request queues of at least two entries per partition (0.74 of peak).
       102.4 GB/s is measured with ports walking the channels, and the random
       figure is reported beside it.
     - +test=workload, +test=random
   * - B3 Write data after its keystream
     - As O1, from the gearbox's side when one port writes to two channels.
     - serious
     - As O1.
     - +test=stalls
   * - B4 Hit behind a miss over the bound
     - In a blocking intake a hit one slot behind a miss waits tens of cycles
       for the fill.
     - serious
     - Two miss registers. Hits to other sets pass a pending miss, a request is
       taken only while a miss register is free, and a replay takes a slot with
       no new request.
     - keystream latency probe (hits behind a pending miss), Murphi model
       intake_pipeline
   * - B5 Merge stage order
     - Packing after the crossbar gives 51.2 GB/s for the block.
     - serious
     - Pack per partition, then a 256-bit crossbar. The read-beat budget is four
       partition and three top registers.
     - +test=latency, +test=workload
   * - B6 Keep-out column wider than a channel
     - The column between ``u_chan2`` and ``u_chan3`` is 55 um for most of its
       height.
     - minor
     - None needed. Its width is fixed by the keep-out's position, so it is not
       a plain channel, and it holds ring stops and repeaters.
     - floorplan check script
   * - B7 Top estimate low
     - Flops and muxes give about 18,000 synthesized cells, and repeaters may
       bring the placed top to about 30,000.
     - minor
     - None. The top is reported as it comes, and ``KEY_SLOTS`` sets the
       partition size.
     - cell count at first synthesis (run record *First cell count and
       KEY_SLOTS*), top placement (44,816 synthesized cells)
   * - B8 Spare cycle in the wrong step
     - Three rounds take about 966 of 1,059 ps on LVT and 1,185 ps on RVT, while
       the SRAM step fits in two cycles.
     - minor
     - SRAM step of two cycles and the spare cycle kept at the cipher. Round
       logic on LVT, the RVT share from the rest.
     - placed timing of the cipher stages at the slow corner (+74 ps with RVT
       and LVT, +96 ps on RVT alone), planned: Vt mix report
   * - R1 Flush done before DRAM
     - Flush done is reported while counter words are still in the controller,
       and the planned reset that follows also resets the controller.
     - serious
     - Barrier port ``ch_sync``. A flush blocks requests, writes every dirty
       word, waits for the write path to drain, completes the barrier and only
       then reports done.
     - Murphi model counter_protocol (variant ``SKIP_SYNC`` gives the
       counterexample), +test=flush
   * - R2 Write hit on the victim lost
     - During a miss a write hits the victim, and the replay overwrites the set
       with the victim's old counter word.
     - serious
     - Any request to a set with a pending miss waits until the miss is
       replayed. The 13-cycle bound now applies to hits on sets with no
       pending miss.
     - Murphi models counter_protocol and intake_pipeline (variant
       ``WAIT_ON_WORD`` gives the counterexample), +test=collide
   * - R3 Consumer port held for a line
     - The drain holds the port for a line while the controller has turned to
       reads mid-line, and neither side moves.
     - serious
     - The port is granted beat by beat, in turns line by line only when both
       sides can transfer. The consumer then yields when it wants the bank of
       the skid word, so a skid word waits one cycle at most and the 13-cycle
       bound holds.
     - +test=stalls, keystream latency probe, datapath unit bench (controller
       that holds a direction for a line)
   * - R4 Overflow reported after reuse
     - The overflow report comes only after the wrapped counter has repeated
       keystream.
     - serious
     - Sticky warning at a bump to 0xC000 or more, with line address and key id
       captured, which leaves at least 81.9 us before the wrap. The overflow
       report stays.
     - +test=keys
   * - V1 Keystream one cycle late
     - A read hit whose last keystream word waited two cycles in the skid
       reached the banks in cycle 14 (25 of 1,012 hits in the probe).
     - serious
     - The consumer yields when it wants the skid word's bank, so the wait is
       one cycle at most. The issue register of the intake is counted in the
       budget table.
     - keystream latency probe (13 cycles at most on three seeds)
   * - V2 Control outputs unknown after reset
     - ``chC_cmd_write`` and ``ring_out_first`` stay unknown after reset until
       the first command or flit, since their registers had no reset.
     - minor
     - Both registers are reset.
     - four-state simulation (``make four_state``)
   * - V3 Replay and a held request in one slot
     - A request held in the port register by a stall can become free in the
       slot that s3 kept for a due replay.
     - minor
     - The replay takes the slot and the held request waits one more, outside
       the latency bound. A request that was never held cannot meet a replay.
     - Murphi model intake_pipeline
   * - V4 Sustained throughput below target
     - The 2:1 workload moves 90.5 GB/s, because ``ch_rdat_ready`` drops for two
       cycles a write line while the drain holds the consumer port and the
       controller goes on with a read line.
     - serious
     - The ``ch_rdat`` input queue holds six beats instead of four.
     - +test=workload (102.400 GB/s), datapath unit bench ``line_stream``
   * - V5 Stray return reads an unwritten keystream
     - A return whose tag names a read slot that is allocated but not yet
       commanded reads the banks before the keystream is there.
     - minor
     - A slot takes returns only after its command has left.
     - datapath unit bench ``unknown`` (assertion ``read_only_stored0``)
   * - V6 Raw reset past its synchronizer
     - Synthesis built the test bypass of ``reset_sync`` as an OA222 with the
       consensus term, which reads the raw pin reset, so ``ring_rst_n`` reached
       2,312 pins past its synchronizer in func with ``test_mode`` at 0.
     - minor
     - The bypass is an instantiated AND-OR cell, which has no such term.
     - sign-off crossings at the top (9 of 9)
   * - V7 Partition outputs driven from inside
     - Timing-driven placement pulled the output port buffers to their
       registers, up to 192 um from the pins, so the partition's ``ch_*``
       outputs had 0.385 ns of slew at the top against 0.32.
     - minor
     - The port buffers go in after the last global placement, at the pins.
     - sign-off electrical at the top, runs/ime_channel_signoff
   * - V8 Partition views without wires
     - The view sessions never read their extraction back, so the top timed
       ``clk`` to ``wdat_ready`` at 382 ps against 634 ps flat, and flat
       timing failed by 123.7 ps across the boundary.
     - serious
     - Every view session, and the partition's hold check and final report,
       read the extraction through a SPEF.
     - ``make flat_timing``, runs/flat_timing
   * - V9 Scan enable tree never repaired
     - Repair passes over nets that case analysis holds constant, so the top's
       ``scan_en`` leaves had up to 0.347 ns of slew against 0.32.
     - minor
     - The tree is repaired with the case analysis lifted.
     - sign-off electrical at the top
   * - V10 Supply stacks along whole straps
     - The top joined its M6 straps and the partitions' M6 pins to the M8 mesh
       with direct stacks. M6 and M8 run the same way, so each stack spread
       V6 cuts 34 nm apart (45 needed) and one M7 pad along the whole strap
       (0.64 um allowed), in 179 of 262 DRC windows, and fed only one
       partition strap in four.
     - serious
     - Vertical M7 straps cross M6 and M8, with a via array at each crossing.
     - sign-off drc and ir at the top, runs/top_supply_drc
   * - W1 Reads alone lose cycles at the merge
     - All partitions complete their 256-bit pairs in the same cycles, so when
       two partitions offer a pair to one port the loser holds its merge
       input register and its ``rsp`` stalls. Reads alone reach 102.4 GB/s
       only when port p starts its walk at channel 2p; from channels p, 3p or
       all from channel 0 they read 51.2, 81.9 and 40.96 GB/s.
     - serious
     - A pair register per partition takes a pair that lost its port and is
       bypassed otherwise; each port grants the oldest pair. Reads alone reach
       102.4 GB/s from every start offset tried.
     - +test=stream with ``+stream_offset`` 0 to 3 (run 43), top-logic unit
       bench ``merge_full_rate``
   * - W2 Write-data FIFO too small for writes alone
     - A write is issued only when its four beats are held, and its line is
       freed only when its last keystream word leaves, so each line holds the
       three-line FIFO for about 13 cycles and three writes fit in four slots.
       Writes alone read 76.8 GB/s once the split takes one beat per cycle.
     - serious
     - The FIFO holds 14 beats and frees each beat with its keystream word,
       and the split holds four requests per partition (the derivation is in
       *Oxlip-IME specification*, Write-data FIFO). Writes alone reach
       102.4 GB/s.
     - +test=stream (``gbps_write``)
   * - W3 Flush done with posted writes still in the split
     - W1 is taken by channel 0, a flush starts, and W2 to channel 0 was
       already granted at the top. W2 waits through the flush, flush done is
       reported, and the planned reset loses W2.
     - serious
     - The top's ``IDLE`` register (stop 8, 0x001) reports a split with no
       request, no write data and no beat owed. The planned reset stops the
       traffic and reads ``IDLE`` before the flushes.
     - +test=flush, top-logic unit bench ``ring_errors_and_framing``
   * - W4 Split queues derived from the wrong bound
     - With each port's data trailing its command by six cycles, two request
       queue entries per partition leave too little time for the data, and
       the source FIFO can never hold more than one write more than the
       queue.
     - minor
     - Four request entries per partition, from the write-path trial of W2,
       where two entries held writes alone at 89.6 GB/s.
     - +test=stream
   * - W5 Top size not budgeted
     - The new gearboxes add about 3,100 registers, and the fixes of W1 and
       W2 more. The top synthesized to 62,820 cells (44,842 before), against
       the sign-off's bar of 60,000 cells (40,000 planned).
     - minor
     - The skid stage and the merge's pair registers hold their words
       inverted, which removes the inverter behind each flop's inverting
       output: 59,698 cells at the size check. The figure is otherwise
       reported as it comes, as the plan says for the top.
     - sign-off size at the top
   * - W6 Write-data ready read as the spare entry alone
     - A beat offered before its command would transfer at the pin and be
       dropped, shifting every later line of the port.
     - minor
     - ``fabP_wdat_ready`` is formed from the spare entry's state and the
       count of beats owed, both registers.
     - +test=stalls (data offered before its command)
   * - W7 Read-beat bound with a gap between beats
     - The first beat of a pair waits in the pack register for the second, so
       a controller gap of two cycles between them gives 9 cycles.
     - minor
     - The bound is stated for beats in consecutive cycles, as the channel
       model sends them.
     - +test=latency
   * - W8 Gearbox entry cycle misstated
     - A beat 0 that enters at t+3 cannot split until t+5, because the half
       register is busy at t+4, so its beat 1 cannot follow directly.
     - minor
     - The row gives t+3 or t+4, with t+4 the entry that also lets beat 1
       follow.
     - top-logic unit bench ``write_stream_full_rate``
   * - W9 Reset of data registers overstated
     - The partition's four-state run shows ``rsp_beat`` and ``rsp_err``
       unknown after reset until the first read beat, because the output
       register of the read path has no reset, while the interface said that
       every core register is reset.
     - minor
     - The register is read only with ``rsp_valid``, which is reset, so the
       RTL stays. The interface, the specification and the integration notes
       now state that data registers read only with their valid are not
       reset.
     - ``make four_state_channel`` (every valid, ready and ``sts_`` output
       known after reset)
   * - W10 Channel input budget without the top's clock
     - The partition's ``ch`` inputs took 440 ps plus 40 ps of wire, counted
       from the mean clock arrival, but the block counts them from the band's
       mean arrival, which the partitions' registers lead. The top missed
       setup by 8.0 ps on ``ch3_rdat_tag[1]`` while the partition met the same
       pin by 84.9 ps (run 44).
     - serious
     - The partition's channel inputs take 580 ps (*Partition timing
       budgets*). The top then met setup by 13.5 ps on the same layouts.
     - sign-off slack at the top
   * - W11 Router shapes on M1 beside cell pins
     - The partition routed from M1, and a patch beside the pin of an
       ``XOR2x2`` broke the kit's V0 width rule (run 44).
     - minor
     - The partition routes from M2, as the top does, and leaves M1 to the
       cells and rails.
     - sign-off drc of the partition
   * - W12 Flat timing against another port reference
     - The flat check took the port budgets from the mean clock arrival over
       every register, the partitions' included, which the tree clocks ahead
       of the band's, while the top's sign-off takes the top's own registers.
       It missed setup by 36.3 ps and hold by 0.3 ps on two fabric ports
       that the top's sign-off passes (run 45).
     - minor
     - The flat check takes the reference over the top's own registers and
       names it in an item of its own; a bad input without
       ``at_mean_arrival`` fails that item.
     - ``make flat_timing FLAT_VIEWS=final`` (run 51, 32 of 32)
   * - C1 Early fabric input registers bounded by the sign-off
     - The sign-off holds every port register within 62.5 ps of the mean
       arrival at every corner. Release 1.0's worst fabric input end needed
       some 60 ps at FF, which at the tree's FF to SS ratio of about 0.55
       would take 90 to 120 ps of advance at SS.
     - serious
     - The advance stays within the bound less the band's own spread, and
       the pads that remain count in the hold-buffer aim.
     - sign-off clocks at every corner (planned, the 1.1 ``make signoff``);
       fabric hold group before repair in run 63
   * - C2 Hold margins taken from the partition's own correlation
     - Flat timing reads hold inside a partition 4 to 6 ps worse than the
       partition's own timing, and a 10 ps margin at the top's clock stage
       left hold at -6.7 ps at FF.
     - serious
     - The margins stay at release 1.0's: 10 ps in the partition with its
       pads after routing, 15 ps at the top's clock stage.
     - flat timing of the 1.1 layouts (runs 64 and 67, 32 of 32 each)
   * - C3 Aims resting on an older partition view
     - With the partitions' pins at 300 ps and 355 to 421 ps of partition
       insertion, the partitions' registers would come 5 to 70 ps after a
       band at 650 ps and lose hold on the 4,240 pins into them.
     - serious
     - The partitions' registers and the band stay level: the trunk is
       fitted to the rebuilt partition's views, within 10 ps at SS and FF.
     - trunk reports of run 63 (clock stage, global route, hold round,
       final); see X1
   * - C4 New partition views move the top's size across its bar
     - The top synthesizes against the partition's view, and past layouts
       moved its count by 331 and 382 cells, with release 1.0 313 cells
       under the bar.
     - medium
     - The top's plan is its measured 60,000 synthesized cells (locked).
     - sign-off size of run 65 (59,617 cells against the bar of 90,000)
   * - C5 Early fabric registers move the port budgets' reference
     - The budgets count from the mean over the top's own clk registers, of
       which the fabric input registers are 13.7%, so their advance moves
       the mean and the fabric outputs lose that much setup.
     - medium
     - The advance is derived with the shift of the mean included and held
       within the fabric outputs' setup slack.
     - sign-off setup of run 65 (+19.2 ps at SS) and flat timing of run 67
   * - C6 Reordered chains and the lengths that the shift run reads
     - The scan shift simulation takes each chain's length from the report
       written when the chains are stitched.
     - low
     - The reordering keeps every chain's length, head and tail.
     - scan shift simulation of both levels on the final netlists of runs
       58 and 63 (10 of 10 and 11 of 11)
   * - X1 Partitions and band not level at every corner
     - The first trunk added a pin cell only past an 18 ps lag, balanced the
       taps at SS alone with 25 ps steps, and was never measured after the
       clock stage. Routed, the partitions' registers came 13 to 14 ps
       before the band's mean at SS, TT and FF, and taps with five to seven
       delay cells drifted 10 to 15 ps early from SS to FF.
     - serious
     - Every pin has a driver of its own. Each tap is balanced over SS and
       FF together, in steps of a BUFx4 and a BUFx2, with cells added or
       taken away, on estimated wires and then twice on the route stage's
       extraction, and the final stage reports every partition against the
       band's mean on the final extraction. Level at SS, not yet at FF (see
       the open items).
     - ``final_trunk.rpt`` of run 63; the per-partition figures stand in
       the release 1.1 record
   * - X2 Trunk fitted to placement estimates
     - The half stage read 93 ps at the clock stage and 123 to 129 ps
       routed, so the pins' 300 ps aim was met only on the estimate.
     - medium
     - The taps are balanced again on the route stage's extraction (the
       global routes are measured only: balanced on them, the taps came
       out 12 ps early at FF).
     - trunk reports of run 63
   * - X3 Partition insertion read at zero slew
     - The view's tables are indexed by the clk pin's slew, and the pins
       driven straight from a pair node saw 45 to 59 ps, which adds 7 to
       15 ps to the insertion read at index 0.
     - medium
     - The insertion is interpolated at each pin's slew, and every pin has
       the same driver beside it, so the slews are equal.
     - trunk reports of run 63
   * - X4 Fabric advance not the one planned
     - The fabric taps were fed over 185 to 238 um of half-node wire through
       a BUFx4, which read 30 ps slower routed, so the advance came out 6
       to 15 ps at SS, and the eco and final stages picked the budgets'
       reference before reading the extraction.
     - medium
     - The fabric taps have feeds of their own at the half nodes, two on
       each, and aim 15 ps at SS and 10 ps at FF ahead of the partitions'
       mean. The eco and final stages read the constraints again after the
       extraction.
     - trunk and hold reports of run 63
   * - X5 Gate-enable bound from a wrong release 1.0 figure
     - In release 1.0 15 of the 16 fabric gates were LVT already, and the
       swap of every RVT gate had no stated need.
     - minor
     - Only the gates on a fabric tap are swapped. The tree builder leaves
       them as synthesized, and an RVT gate there missed its enable setup
       by 40 ps in a clock-stage trial.
     - sign-off setup on the fabric gates (planned, 1.1 ``make signoff``)
   * - X6 Hold-group figures of the plan
     - The plan quoted a trial's fabric group (2,233 ends) for release 1.0
       (1,190 ends, mean -23.2 ps), stated no hold-buffer aim, and left out
       the ch inputs into the partitions and the register-to-register group.
     - minor
     - The specification quotes release 1.0's own groups and the aims of at
       most 3,000 hold buffers in a partition and 12,000 at the top.
     - hold groups of runs 58 and 63
   * - X7 Partition budget reasons of the release 1.0 tree
     - The ch inputs' extra 100 ps is explained by the partitions leading
       the band by up to 93 ps, which the level tree no longer does.
     - minor
     - The budgets note gives the 1.1 reason (the derate on a port path
       without common-path credit); the budget itself stays.
     - *Partition timing budgets*, and sign-off setup of runs 59 and 65
   * - X8 Trunk node heights as constants
     - The heights of the pair, half and centre nodes were fixed numbers.
     - minor
     - They are taken from the partitions' pins and the die.
     - ``flow/oxlip_ime/clock_trunk.tcl``
   * - X9 Numbers that did not follow
     - The stage sum, the delay cell's delay, the count of fabric registers,
       the partition's cell count on a gated path, the SRAM lead at FF and
       the reason for the top's margin were misstated.
     - minor
     - Corrected in the specification from the runs' reports.
     - run 63 reports

