Oxlip-IME specification
=======================

Oxlip-IME encrypts every 64-byte line that the application processor writes to
LPDDR5X and decrypts every line that it reads back. It sits between four 256-bit
fabric ports and eight 16-bit LPDDR5X-6400 channel controllers, on ASAP7 without
SLVT cells, with a core clock of 800 MHz.

The block (``oxlip_ime``) contains eight hardened copies of one channel
partition (``ime_channel``, instances ``u_chan0`` to ``u_chan7`` in channel
order) and a shared top. Each partition serves one channel. The top splits
fabric requests by channel, merges the read returns back onto the fabric ports,
and runs the register ring.

The ports, the registers and the outcome of every collision are given in
*Oxlip-IME interface*. The signals between the partition's units are given in
*Partition units*. The port budgets of the partition are derived in *Port
budgets*. This note gives the rest: how the design works, why it has the sizes
it has, and the rules that verification and integration need.

Design and data flow
--------------------

We use counter mode. Chunk ``i`` (0 to 7, 64 bits) of the line at full line
address ``A`` is XORed with ``PRINCE(K, {A[44:0], C[15:0], i[2:0]})``. ``K`` is
the 128-bit key of the request's key slot and ``C`` is the line's 16-bit
counter. Counters live in a reserved region of each channel and are cached in
the partition, four to a 64-bit counter word. A write bumps the counter and
encrypts with the new value. A read decrypts with the value the line holds.

A write travels as follows:

- The fabric port sends a command and two 256-bit data beats. The split decodes
  the channel from address bits [2:0] and queues the command for that
  partition. Each data beat moves whole to that partition's 256-to-128 gearbox,
  which passes it on as two 128-bit beats.
- The partition's intake looks up the counter, bumps it and issues the line to
  the two cipher cores, once all four data beats are held in the write-data
  FIFO.
- The cores produce one 128-bit keystream word per cycle for four cycles. Each
  word is XORed with its data beat and stored as ciphertext in the line store.
- Stored lines leave in order on ``ch_cmd`` and ``ch_wdat``. Writes are posted.

A read travels as follows:

- The intake looks up the counter and issues the line to the cores at once. The
  keystream is stored in a read slot of the line store, and only then does the
  read command leave on ``ch_cmd`` with the slot number as its tag.
- The controller returns four ciphertext beats with the tag. Each beat reads
  its keystream word, is XORed and leaves on ``rsp``.
- The top packs two 128-bit beats into one 256-bit fabric beat and sends it
  through the crossbar to the fabric port that sent the read.

Counter misses go to the controller on ``ch_meta`` (miss reads and dirty
evictions) and come back on ``ch_fill``. Keys and enables are written over the
16-bit register ring on ``ring_clk``, which reaches each partition through a
handshake bridge as ``cfg`` transfers and ``sts`` reads.

Throughput
~~~~~~~~~~

A partition takes at most one line every four cycles, a *slot*. Every stage runs
at that rate, so a partition moves 64 bytes per 5 ns, 12.8 GB/s, which is the
rate of one LPDDR5X-6400 x16 channel. Eight partitions give 102.4 GB/s. The rate
is reached on counter hits.

The rate holds for any mix of reads and writes, because a slot takes a line of
either kind. The block therefore needs two lines per cycle at its fabric ports
whatever the mix. With reads alone that is one 256-bit response beat per cycle
on every port, and with writes alone one 256-bit write beat per cycle on every
port, so both streams run the fabric ports at their full width and leave no
cycle to lose.

The figure is measured with a sustained workload of two reads to one write on a
warm counter cache, with each fabric port walking through the channels in turn,
so that every channel is loaded evenly. The testbench prints ``FIGURE gbps``
over a steady-state window of whole slots, and the limit is ``bench_gbps`` of at
least 102.4. The same walk with reads alone and with writes alone prints
``FIGURE gbps_read`` and ``FIGURE gbps_write``, with the limits
``bench_gbps_read`` and ``bench_gbps_write`` of at least 102.4. A read counts
when its second beat reaches the fabric pin, and a write when its second data
beat is taken. The fabric ports are in order, so random channel bits lose
throughput to head-of-line blocking (plan estimates: 0.59 of peak without
request queues, 0.74 and 0.81 with queues of two and four entries). The 2:1 run
with random channel bits prints ``FIGURE gbps_random`` for information.

Partition
---------

Units
~~~~~

============================  ================================================
unit (module)                 content
============================  ================================================
request intake                port register, counter cache (``u_tag_ram``,
(``ime_intake``)              ``u_ctr_ram``), counter bump, slot scheduler,
                              two miss registers, replay, flush, reset sweep
cipher cores                  two unrolled PRINCE cores, 12 rounds in four
(``prince_core``)             register stages of three rounds, one 64-bit
                              block per cycle each, never stalled
write path                    write-data FIFO of 14 beats, 64 write slots
(``ime_write_path``)          drained in order to ``ch_wdat``
read path                     64 read slots, return XOR, ``rsp``
(``ime_read_path``)
line store                    two 256x128 banks, producer skid, consumer port
(``ime_line_store``)
key slots                     ``KEY_SLOTS`` keys with enables, sticky status,
(``ime_key_slots``)           ``cfg`` and ``sts``
============================  ================================================

The instances, the slot schedule of the intake and every signal between the
units are in *Partition units*.

Pipeline
~~~~~~~~

A request is taken in the last cycle of a slot and enters the next slot. In the
slot it reads the tag and counter SRAMs (s0), checks the hit, selects the
counter and reads the key slot (s1), and issues its four line-store words to the
cores in s2 to s5. Core 0 takes the even chunk and core 1 the odd chunk of each
word. A write hit writes the bumped counter word back in s2, before the next
slot reads the SRAMs in its s0, so no bypass is needed between slots.

The cores never stall, so everything that a line needs must be ready before it
is issued. A write is therefore issued only when the FIFO holds all four of its
data beats, and a line is issued only when a slot of its kind is free in the
line store. A request that is blocked waits in the port register, and
``req_ready`` stays low meanwhile.

A miss allocates one of two miss registers and sends the victim's eviction (if
the victim is valid and dirty) and then the miss read on ``ch_meta``. The fill
is stored in the miss register, bumped if the request is a write, and the line
is replayed in a slot in which no new request is taken. Hits to other sets pass
a pending miss, with two limits. No request is taken while both miss registers
hold misses or a fill waits for its replay, so a read hit then waits for a
fill. A write waits while any write miss is pending, on any set, because write
data are used in command order. Any request to a set with a pending miss waits
until that miss has been replayed, because in a direct-mapped cache the victim
and the missed word share the set, and a write hit on the victim would
otherwise be lost when the replay overwrites the set.

Latency budgets
~~~~~~~~~~~~~~~

A latency of *n* cycles means that the result is registered on the *n*-th rising
edge of ``clk``, counting the edge on which the input is taken as the first.

Read request to keystream. A read that hits the counter cache, on a set with no
pending miss, with a read slot and a miss register free and no replay due, has
its last keystream word written into the line store within 13 cycles, counted
from the edge on which ``req_valid`` and ``req_ready`` are both high.

====================================================  ======  ==========
step                                                  cycles  total
====================================================  ======  ==========
port register                                         1       1
tag and counter read (s0), hit check (s1)             2       3
counter select, bump and key (s2), issue register     1       4
word 0 through the four cipher stages                 4       8
words 1 to 3, one per cycle behind it                 3       11
line-store write of word 3, direct                    1       12
skid wait under consumer traffic                      1       13
====================================================  ======  ==========

Without consumer traffic on the banks the last word is written in cycle 12. A
word that clashes with the consumer waits in the skid, and the consumer leaves
the skid word's bank free in the next cycle, so the wait is one cycle at most.
The consumer loses that cycle only when the port passes between a return and
the drain in mid-line and two consumer transfers in a row fall on one bank. In
the steady 2:1 stream both sides step through the banks alternately and the
consumer never yields. The bound is met with no reserve. The probe bench
measured 13 cycles at most on three seeds (``scripts/run_keystream_latency.sh``,
1,012 hits a seed, with hits behind pending misses and the skid in use). An
earlier skid rule let a word wait two cycles, and the probe then read 14. No
cycle is left for a fifth cipher stage, which the cipher does not need (its
worst stage has 74 ps of slack at the slow corner).

Write-data FIFO
~~~~~~~~~~~~~~~

The FIFO holds 14 beats of 128 bits. Beat ``w`` of a line is freed in the cycle
in which keystream word ``w`` uses it, and a dropped line frees its four beats
at once. The depth follows from the write rate:

- A write is issued only when its four beats are held at s0, so its beat 3 is
  taken at the latest in the cycle before s0. Word 3 leaves the cores in s10,
  and every beat is therefore held for at least 11 cycles.
- With writes alone the partition takes one beat per cycle and frees one per
  cycle, so it holds 11 beats when each line arrives just in time. The gearbox
  brings lines in as 256-bit halves, and some partitions get each line two
  cycles ahead of its slot. Those hold 13 beats.
- ``wdat_ready`` is registered from the next count, so it falls when the count
  reaches the depth even in a cycle in which a beat is freed. The depth must
  therefore exceed the largest count by one, which gives 14.

Before this, the FIFO held three lines and freed a line only when its word 3
left the cores. A line then held four entries for about 13 cycles, and writes
alone reached three slots in four. Freeing by beat is not enough on its own,
because the split's request queue must also let grants run ahead of the issues
(see *Top level*). The stream run gave these figures for writes alone, the last
row at commit 50acaa5 in ``build/bench`` and the others on trial copies of
commit b3b4ab0:

==============  ===========  ===========  ===========
FIFO beats      freed by     split queue  gbps_write
==============  ===========  ===========  ===========
12              line         2            76.8
12              line         4            76.8
12 to 16        beat         2            89.6
12 or 13        beat         4            92.16
14 to 16        beat         4            102.4
==============  ===========  ===========  ===========

In the 14-beat trial the count never went above 13, and ``wdat_ready`` was
never low while the gearbox offered a beat.

Read beat to fabric. Without contention, a read beat taken on ``chC_rdat`` is
registered at ``fabP_rsp`` within 8 cycles. The bound assumes that the
controller sends the beats of a line in consecutive cycles, as the channel
model does. A gap between the two beats of a pair holds the first beat in the
pack register for as long as the gap lasts.

====================================================  ==========  =====
register                                              level       total
====================================================  ==========  =====
``ch_rdat`` input register (beat and tag)             partition   1
line-store read (the bank's own output register)      partition   2
XOR register, at the banks' pin edge                  partition   3
``rsp`` register, at the north edge                   partition   4
merge input register                                  top         5
pack register (each beat of a pair)                   top         6
crossbar arbitration and mux into the fabric output   top         7
register
====================================================  ==========  =====

Both partition beats of a pair are registered in the pack, and the pair leaves
in one fabric beat once the second has arrived. The first beat therefore takes
8 cycles, because it waits one cycle in the pack for the second, and the second
takes 7. The bound is met with no cycle in reserve (``+test=latency`` measures
8).

The keystream bank read into the 128-bit XOR is a macro-to-flop path, so the XOR
register is placed at the banks' pin edge and the ``rsp`` register carries the
beat north.

Memories
~~~~~~~~

Every SRAM sits behind a wrapper (``sram_256x34``, ``sram_256x64``,
``sram_256x128``). There are four macros per partition and 32 in all, none at
the top.

=================  ================  ===============  ==========  ==========
instance           macro             size (um)        area (um2)  power (mW)
=================  ================  ===============  ==========  ==========
``u_tag_ram``      fakeram7_256x34   8.93 x 42.00     375.1       2
``u_ctr_ram``      fakeram_256x64    16.72 x 42.00    702.2       3
``u_line_bank0``   fakeram_256x128   16.72 x 84.00    1,404.5     5
``u_line_bank1``   fakeram_256x128   16.72 x 84.00    1,404.5     5
total                                                 3,886.3     15
=================  ================  ===============  ==========  ==========

The tag RAM holds one tag word {valid, dirty, tag[31:0]} per set, and the
counter RAM holds the set's counter word of four 16-bit counters.

The cache is direct mapped with 256 sets. The channel-local line address
(42 bits) splits into counter select [1:0], set [9:2] and tag [41:10]. The
macro powers are the figures taken for IR analysis. The macros' Liberty views
are typical only, so any timing or power figure that rests on them is an
estimate.

Line store. A single-port 256x128 makes one access per cycle. Every buffered
word is written once and read once, so a line costs eight accesses, and one
line every four cycles needs two accesses per cycle. A keystream buffer serving
returns alone would halve the rate of a read stream, and a separate write-back
buffer would do the same for writes. We build the two macros as one store of
128 line slots (64 read slots for keystream, 64 write slots for ciphertext),
interleaved by word. Word ``w`` of a line lies in bank ``w[0]`` at entry
``{slot kind, slot[5:0], w[1]}``, where the slot kind is 1 for a write slot.
Each line's accesses alternate between the banks, so the producer (the cipher
output) and one consumer (a return or the drain) can each make one access per
cycle on opposite banks, and any mix of reads and writes runs at full rate.

Bank arbitration follows these rules:

- The consumer port is granted beat by beat. When a return and the drain can
  both transfer, they take turns line by line. A side that cannot transfer in a
  cycle (``rsp`` full, ``ch_wdat_ready`` low, no ``ch_rdat`` beat) gives the
  cycle to the other, so neither can hold the port while it is stalled. A
  controller that turns to reads in the middle of a write line therefore gets
  its returns served, and a read queued at the channel behind a write to the
  same line still completes.
- The consumer wins a clash with the producer. The producer's word goes to a
  one-word skid, which is written in the next cycle in which its bank is free.
  When the skid word and a new producer word need the same free bank, the skid
  word is written first and the new word takes the skid.
- If the skid is full and both producer words need the bank that the consumer
  wants, the consumer yields the cycle. No producer word is ever lost.
- A line's ``ch_cmd`` is queued only after all four of its words are in the
  banks, so no return or drain can read a word that is still in the skid.

Key ids
~~~~~~~

Each partition holds ``KEY_SLOTS`` key slots. A request names a slot by its
4-bit key id. The id is invalid when it is ``KEY_SLOTS`` or more, or when the
slot is disabled at the time the request reads it in s1. An invalid read is still
performed at the channel and returns data 0 with ``rsp_err`` = 1. An invalid
write is dropped with its data, bumps no counter and sends nothing to the
channel. Both set the sticky key-error status. A request with an invalid id
never misses and never takes a miss register.

Keys are write-only, and a core reset clears every key and enable. A key or
enable written over the ring takes effect for requests that read the slot after
the write, so software changes a slot only while no request uses it.

Counters
~~~~~~~~

A write bumps its line's counter by one, modulo 2\ :sup:`16`, and encrypts with
the new value.

- A bump from 0xFFFF gives 0 and sets the sticky overflow status. The wrapped
  counter repeats keystream under the same key, so the overflow report means
  that the line's data has already been exposed.
- A bump whose result is 0xC000 or more sets the sticky warning status. Only
  the bump that sets the bit captures its line address and key id in
  ``WARN_ADDR0`` to ``WARN_ADDR2`` and ``WARN_KEY``, and a bump in the cycle in
  which a clear removes the bit counts as setting it.
- Both are visible in the partition's ``STATUS`` register and in the top's
  ``SUMMARY`` register, which shows the partitions' bits as they stand.

A ``CONTROL`` clear removes only what the last ``STATUS`` read returned. The
ring's ``STATUS`` read is also a ``cfg`` transfer (address 18), at which the
key slots record the bits and the drop count that the ring returns, and the
next clear takes away only those (the rule per bit is in *Oxlip-IME
interface*, Partition registers). An overflow, key error or flush completion
that comes after software's read therefore stays reported until software has
read it. The warning is cleared once read even if it was set again since,
because the next write of any line at 0xC000 or above sets it again.

From the warning to the wrap there are 0x10000 - 0xC000 = 16,384 bumps. A
partition takes at most one line every four cycles, so 16,384 writes to one
line take at least 16,384 x 4 x 1.25 ns = 81.9 us. That is the time software has
to read the warning and move the line to a new key, and it runs from each
line's own crossing of 0xC000. A line that crosses while the warning is already
set is captured no earlier than its first write after the clear, so it is
reported late, with part of its time gone.

Software must keep these rules:

- Clear the counter region of each channel before the first key is enabled,
  because counters are read from DRAM as they stand.
- On a warning, re-encrypt the captured line, or the region it belongs to, under
  a new key before its counter reaches 0xFFFF. The status has no interrupt, so
  the polling interval plus the re-encryption time must stay below 81.9 us.
- Note that the threshold is absolute. A line moved to a new key at counter
  value ``c0`` can take 65,536 writes under that key before a value repeats, but
  its next warning comes at 0xC000 after the wrap, only ``c0 - 0xC000`` writes
  before the repeat. Software must track the counter value at which each line
  or region changed key and move it again before the counter returns to that
  value. For the same reason a line that wraps after such a move sets the
  overflow status although nothing repeats, and software tells the two cases
  apart from the same record.
- Never load again a key that was in use at an unplanned core reset. Dirty
  counters that were not flushed are lost, so the old counters in DRAM would
  repeat keystream under that key.
- Precede a planned core reset by a flush, started and checked over the ring
  (see Flush), with no fabric traffic from the start of the flush until the
  reset.

Flush
~~~~~

A flush is started by a ``CONTROL`` write (bit 0). It makes the counter region
in DRAM current, so that a planned reset loses nothing.

1. The intake stops taking requests and waits until no miss is pending and no
   line is being issued.
2. It reads every set and writes each valid dirty counter word on ``ch_meta``,
   clearing its dirty bit.
3. It waits until the write path holds, queues and drains no line
   (``dp_write_idle``).
4. It raises ``ch_sync_valid``. The controller completes the barrier once every
   write it took on ``ch_cmd``, ``ch_wdat`` and ``ch_meta`` before it is in DRAM.
5. On the ``ch_sync`` transfer the partition sets flush done and takes requests
   again.

``ch_meta`` has no write response and ``rst_n`` also resets the controllers, so
flush done must mean that the counters are in DRAM, not only that they have
left the partition. The barrier gives that.

A flush covers the writes that its partition has taken. A write that the split
granted but the partition has not yet taken (its command in the split's queue,
its data possibly already in the partition's write-data FIFO) waits through the
flush and is lost at the planned reset that follows, and a key that is loaded
again after that reset would repeat its keystream once the write is replayed
by software. The top's ``IDLE`` register therefore reports when the split holds
no request and no write data and is owed no beat. The planned reset is: stop
the traffic to the block, read ``IDLE`` until it is 1, flush every channel and
read flush done, then reset.

Top level
---------

==============================  ==================================================
unit (module)                   content
==============================  ==================================================
request split                   channel decode from line address [2:0], a request
(``fabric_split``)              queue of four entries per partition, a
                                4-to-1 round-robin arbiter per partition, and a
                                256-to-128 gearbox per partition
read merge (``read_merge``)     a 128-to-256 pack and one 256-bit pair register
                                per partition, then an 8-to-4 crossbar of
                                256-bit beats, oldest pair first and then
                                round-robin per fabric port, beat by beat
register ring (``reg_ring``)    nine ring stops (``ring_stop``), one for the top
                                and one per partition, each with its own
                                handshake bridge (``ring_bridge``)
reset and test                  ``reset_sync`` for ``rst_n`` and for
                                ``ring_rst_n``, ``clock_gate`` wrappers
==============================  ==================================================

Split. A port's requests are taken in order, so a port whose next request goes
to a busy partition waits. The partition's ``req_id`` is the fabric port number
and the transaction id, ``{port[1:0], id[7:0]}``. Write data is described
below.

Merge. The pack holds the even beat of a pair and joins it with the odd beat
into one 256-bit fabric beat. The crossbar sends each fabric beat to the port in
``rsp_id[9:8]``. Per-line arbitration would carry only 64 bytes per three cycles
per port, so the crossbar arbitrates beat by beat and lines may interleave on
``fabP_rsp``.

Write data. A port whose writes walk the channels sends each partition the two
beats of a line in consecutive cycles and then moves on to the next partition,
so the port must take one 256-bit beat per cycle while each partition needs only
one line every four cycles. The 256-to-128 conversion is therefore made at each
partition's input, where the rate is low, and not at each port, where it would
hold the port to one beat every two cycles (51.2 GB/s for the block). A beat
takes these steps:

1. The port's beat register takes the beat in a cycle in which the port owes
   beats and its spare entry is empty. ``fabP_wdat_ready`` is formed from
   registers alone (the spare entry's state and the count of beats owed), so it
   never depends on the payload or on the partitions.
2. The beat moves whole to the gearbox of the partition at the head of the
   port's destination FIFO. It moves only while that partition's source FIFO
   has this port at its head and the gearbox's beat entry is empty or empties in
   the same cycle.
3. The gearbox puts the low half into the partition's ``wdat`` register and the
   high half into its half register, which follows into ``wdat`` in the next
   cycle. The beat entry is free again in the cycle that it splits.

The order rules are these:

- Each port's data goes to the partitions in the order of the port's write
  commands (the destination FIFO), and each partition takes data in the order in
  which it granted write commands (the source FIFO). Both FIFOs are pushed in
  the cycle of the grant, so each write has one grant time that orders it both
  among its port's writes and among its partition's writes. The oldest write
  whose data is not yet sent heads both of its FIFOs, so no cycle of waits can
  form between ports and partitions.
- A partition's source FIFO moves on after the second beat of a line, so the two
  beats of one line reach the gearbox back to back in the order beat 0, beat 1,
  and the partition sees its four 128-bit beats in the order of its write
  commands on ``req``, as its write-data FIFO requires.
- A beat is taken only after its write command, and a port owes at most twelve
  beats (six lines: the command register and its spare entry, and the four
  entries of the destination FIFO).
- A core reset clears every register of the path, and the ports owe nothing
  after it. ``fabP_wdat_ready`` is low during the reset.

The depths follow from the rates and from the round trip of each ready:

==========================  ==============  ================================================
queue                       depth           reason
==========================  ==============  ================================================
port beat register          2 beats         the ready is registered, so a beat offered in the
                                            cycle in which the spare fills must still be
                                            taken; one spare entry covers that cycle, and the
                                            main entry passes one beat per cycle
gearbox                     1 beat, 1 half  beat 0 enters at cycle t, splits at t+1 and frees
                                            the entry for beat 1, which splits at t+3. The
                                            next line's beat 0 may enter at t+3 or t+4 and
                                            keeps ``wdat`` busy; entering at t+4 also lets
                                            its beat 1 follow directly. A partition takes
                                            one line every four cycles
partition ``wdat``          1 half          registered ahead of the partition's pins, read
register                                    every cycle while ``wdat_ready`` is high
destination FIFO, per port  4 lines         at one line every two cycles, four entries let a
                                            port's data trail its grants by up to six cycles
                                            without holding its commands
source FIFO, per partition  4 lines         at one line every four cycles, four entries let
                                            data reach the gearbox up to twelve cycles after
                                            its grant without holding the partition's grants
request queue, per          4 commands      the intake takes a request only in s3 with its
partition                                   port register empty, and a write's beats leave
                                            the port only after its grant into the queue.
                                            Two entries kept the grants too close to the
                                            issues, and the gearboxes ran dry (89.6 GB/s for
                                            writes alone). Two skid stages in a row let a
                                            write be granted up to four slots ahead
==========================  ==============  ================================================

Read returns. With reads alone every fabric port must carry a response beat in
every cycle, since the four ports together have exactly the eight partitions'
rate. A cycle in which a port is idle while a beat for it waits behind a beat
for another port is lost for good. The partitions share one slot grid, so their
packs complete pairs in the same cycles, and two or more of them often offer a
pair to one port at once. Each partition's path through the merge is:

- the merge input register, two entries deep, whose spare entry alone forms
  ``rsp_ready``
- the pack, which holds the even beat and joins the odd beat to it
- the pair register, which takes the pack's pair when that pair loses its port
- the crossbar into the fabric port's output register

A partition offers one pair per cycle, the waiting pair if there is one and
otherwise the pack's own, so its pairs leave in order. When the pack's pair
wins at once it goes straight to the crossbar and the pair register is passed
by, so the read-beat bound above is unchanged. Each port grants the oldest pair
on offer (cycles waited, counted to 3), and round robin decides among pairs of
equal age.

The pair register is one pair deep for these reasons:

- A partition completes a pair every two cycles, and no pair completes in the
  cycle between. A pair that loses therefore meets only other waiting pairs in
  the next cycle, and the oldest-first rule lets it leave before younger ones.
- Without the register the losing pair would hold the pack, the beats behind
  it would fill the input register's spare entry, and ``rsp_ready`` would fall
  for a cycle. The partition's rsp and its channel both run at exactly one beat
  per cycle, so that cycle would never be made up.
- With the register the pack is free in the same cycle and takes the next beat.
  The waiting pair has two cycles to leave, up to the completion of the
  partition's next pair, which then takes the register in its place. Only a
  pair that waits longer holds the pack, and ``rsp_ready`` then falls as before.

The top bench's stream run reaches 102.4 GB/s with reads alone (``build/bench``
at commit 4614968), and the top-logic bench's ``merge_full_rate`` case checks
the rule directly: every partition returns back to back from the same cycle, two
partitions serve each port in each line time with the pairing drawn afresh for
every line, and every port must take a beat in every cycle from its first beat
to its last. The pair registers add 2,144 flops (268 per partition) and take the
top from 52,397 synthesized cells at commit b3b4ab0 to 58,463 at commit 4614968,
on the same partition views (``build/oxlip_ime/reports/synth_results.rpt``). The
word is held inverted, because the library's flops have an inverting output only
and the complement then reaches the crossbar without an inverter per bit.

Ring. Packets enter at ``ring_in``, pass the top's stop and the stops of
channels 0 to 7, and leave at ``ring_out``. Each stop has a bridge whose ring
half collects a request and whose core half performs it on ``cfg`` (or reads
``sts``). The bridge is a four-phase handshake:

1. The ring half reads the core domain's state (``alive``, a level from the
   core half, through a two-flop synchronizer). If the core domain is in reset,
   the ring half answers with status 1 and raises no request.
2. Otherwise it raises ``req``. The stop has loaded the held request (write
   flag, register, data) from the packet.
3. The core half sees the synchronized ``req`` and performs the access when
   ``cfg_ready`` is high. A write is a ``cfg`` transfer, and so is a read of
   ``STATUS`` (see Counters). It loads the held read data and raises ``ack``.
4. The ring half sees the synchronized ``ack``, answers with status 0 and the
   read data and drops ``req``. The core half then drops ``ack``.

If the ring half sees ``alive`` low while it waits for ``ack``, it drops ``req``
and answers with status 1 at once, so a stop, which holds its input while it
waits, holds the ring for a few ring cycles at most whatever the core domain
does. ``alive`` is low in a core reset and for 31 ``clk`` cycles after the core
half leaves it (38.75 ns), longer than the three ring cycles (30 ns) that the
ring half needs to see it through the synchronizer and act. After that it stays
low until the core half has seen ``req`` low. The core half therefore never
takes a request that was raised before the reset, and a write that the reset
cuts is not performed after it.

The held request and response registers have no reset. The held response loads
at the edge that raises ``ack``, and the ring half reads it only once it sees
``ack``. The held request loads only at a local header or data flit outside the
ring reset, because the core half can still take it in the ``clk`` cycles after
a ring reset has dropped ``req``, and it then takes the fields that were raised.
A reset of one side therefore never changes data that the other side may be
sampling.

Rules settled while the top was built:

- ``fabP_rsp_err`` is the OR of the ``err`` bits of the two partition beats in
  the fabric beat.
- The ring decodes the register before it checks the core domain. A read of a
  write-only register (a key or ``CONTROL``) gives status 2 even while the
  partition is in reset. A read or write of ``KEY[n]`` with n at or above
  ``KEY_SLOTS``, of 0x00F or of 0x018 and above, and any write to stop 8 give
  status 1. An error read response still has its data flit, which is 0.
- After a complete request, flits are discarded until the next first flit.
  Responses pass every stop, and a stop holds its input while it answers.
- A one-flit write carries zeros in ``cfg_data[127:16]``.
- The ring's own copy of ``KEY_SLOTS`` is a constant of ``oxlip_ime`` that
  equals the partition's, since the partition is placed without overrides.

Protocol models
---------------

The counter cache's messages with the controller and the intake pipeline are
model-checked in Murphi before the intake's RTL (``counter_protocol`` and
``intake_pipeline``). They check that a read always decrypts with the counter
its line was written with, and check ownership, order and deadlock. What they
found, what they leave out and what had to be decided while writing them are in
*Protocol models*.

Clocking
--------

=============  =======  ==========================================================
clock          period   reaches
=============  =======  ==========================================================
``clk``        1.25 ns  every register of the top but the ring, every partition
``ring_clk``   10 ns    ring stops and the ring halves of the bridges only,
                        asynchronous to ``clk``
=============  =======  ==========================================================

``clk`` is the LPDDR5X-6400 command clock. It enters at the middle of the north
edge and reaches the eight partitions' clock pins and the band's taps through a
designed trunk. Each partition has its own tree from its ``clk`` pin. The SRAM
clock pins hang on the register tree, not on a separate macro tree, so that
hold into and out of the macros stays small. The macros need about 50 ps of
hold at every corner.

``ring_clk`` enters on the west edge and runs along the north end of the
partition row to the nine stops. Each partition is single clock.

Clock distribution
~~~~~~~~~~~~~~~~~~

The partitions' registers and the band's registers are kept level at SS and
at FF, because every path between them and every port budget counts on it.
The trunk's delay to a partition's ``clk`` pin must therefore equal the band's
mean arrival less the partition's insertion delay, within 10 ps at SS and at
FF. The partition is built first and the top's trunk is fitted to its timing
views. Arrivals below are the middle of early and late, as the sign-off
counts them, unless they are called late.

**Partition tree.** The tree is built of LVT buffers (BUFx8 to BUFx24) from a
BUFx24 root, and each leaf takes up to 64 sinks within 60 um. Each clock gate
is moved to the median place of the registers that it drives before the tree
is built, since global placement left some gates up to 95 um from theirs.
That leaves six cells between the ``clk`` pin and a gated register (root, two
levels, a leaf, the gate and a leaf below it), where release 1.0 had eight RVT
cells with leaves of 20 to 30 sinks. Each SRAM clock pin gets its own buffer,
fed from the net one level above the nearest ungated leaf, so that the SRAMs
lead the registers by 17 to 21 ps at SS and 8 to 10 ps at FF, which halves
the ends into the SRAMs that need padding for the 50 ps hold of their views.
The aim is the latest register at most 350 ps after the ``clk`` pin at SS.

**Trunk.** The top's trunk is a tree of LVT buffers on M6 and M7, at twice the
layers' width and spacing (rule ``clock_trunk``). The script finds the pins
and the band's sinks by query and places each node from them:

==============  ====================================  ==================================
node            place                                 drives
==============  ====================================  ==================================
root (BUFx24)   under the ``clk`` pin                 the centre node, about 70 um away
centre          midway between the halves, in the     the two half nodes, about 200 um
(BUFx24)        middle of the band's height           each
half (BUFx24)   midway between its two pairs, 22 um   its two pair nodes, about 100 um
                above the partitions' pins            each, and two fabric tap feeds
pair (BUFx24)   midway between its partitions' pins,  two pin drivers and two column
                6 um above them                       tap feeds
pin driver      at the mean reach of the pairs from   one partition's ``clk`` pin
(BUFx12)        their pins, above its pin
tap feed        beside the node that feeds it         a tap, over the band
(BUFx12)
tap (BUFx24)    at the middle of its sinks            a local tree
==============  ====================================  ==================================

There are eight column taps, one for each partition's column, which take the
band's sinks nearest to that column in x, and four fabric taps, one for each
fabric port's input registers. Every node of a level drives the same loads, so
the levels' delays match. A BUFx24 stage with 100 to 200 um of doubled M6
behind it takes about 35 ps of cell and 40 to 80 ps of wire at SS, and the
wire part stays the same at FF. Five stages to a partition pin (root, centre,
half, pair, pin driver) gave about 270 ps at SS and 180 ps at FF on the clock
stage's estimate, and 300 to 330 ps late at SS on the routes. The partition's
view insertion at the pins' slew is about 235 ps at SS and 153 ps at FF (the
middle of its earliest and latest register), so the partitions' registers and
the band sit near 510 ps at SS and 340 ps at FF.

Measured on the final extraction of run 63 (middle of early and late, ps):

==========================================  ===========  ===========
stage                                       SS           FF
==========================================  ===========  ===========
pin to root                                 7.0          3.8
root cell, and its wire to the centre       28.7, 7.7    16.1, 7.5
centre cell                                 32.5         19.8
centre to half, wire                        72.4, 85.4   70.6, 83.4
half cell (west, east)                      61.1, 63.9   33.9, 35.0
half to pair, wire                          15.0 to 18   15.0 to 18
pair cell                                   40 to 42     24 to 25
pair to partition pin, wire and driver      35 to 36     23 to 24
partition pins                              303.6–315.6  216.9–227.8
==========================================  ===========  ===========

The wire from the centre to each half is nearly all of the difference
between the corners, as derived, but it came 13 ps longer on the east, where
the router took it with many M7 jogs through the band's buses, and the
partitions' pins came 322.7 to 335.4 ps after the block's pin on the late
side at SS, over the aim of 300 ps.

**Band taps and local trees.** The tree builder makes the local trees below
the taps, of the partition's cells and clustering, and leaves the trunk as it
is. A local tree comes out shorter than the partition's own tree, so delay
cells go in ahead of each tap's feed until its registers' mean meets the
partitions' mean. The cells are BUFx4 (about 25 ps at SS and 12 ps at FF) and
BUFx2 (about 17 and 8 ps), and a tap takes the count that leaves the smaller
error over SS and FF together. Because a cell's delay halves from SS to FF
while the partitions' path, half of it wire, falls by a third, a tap with
several cells that is right at SS comes early at FF, and whole cells can only
split that error. The taps are balanced on the clock stage's estimate and
then in two rounds on the route stage's extraction. The global routes are
only measured, because balanced on them the taps followed an estimate that
put the trunk's west half 25 ps slower than its extraction. The final stage
writes every partition against the band's mean on the final extraction
(``final_trunk.rpt``). The aims are the partitions' pins at most
300 ps after the block's ``clk`` pin and the band and the partitions'
registers at most 650 ps, late, at SS.

**Fabric input registers.** The registers that a fabric port's inputs reach
first (the command and beat skid registers of each port, 2,576 behind 16
clock gates and 32 ungated) take their clock from a fabric tap of the port's
own. They may come earlier than the band's mean, which shortens their hold
window at FF, where their minimum input delay of 0 ps made them the second
hold group of release 1.0 (1,190 ends at the clock stage, mean -23.2 ps,
worst -52.6 ps). The advance is bounded three ways:

- The sign-off holds every register on a port path within 5% of the period
  (62.5 ps) of the mean arrival at every corner. The mean moves with the
  advance, by the fabric registers' share of the top's clk registers (2,608 of
  19,094, 13.7%). The band's other port registers reach up to 42 ps after the
  mean at SS (the merge's output registers). An advance X therefore needs
  0.86 X + 42 <= 62.5 for the late side and leaves the fabric registers'
  own spread on the early side, so at most about 20 ps at SS.
- Every port budget counts from the mean, so the fabric outputs lose 0.14 X
  of setup (about 2 ps for X = 15 ps), which their slack covers.
- The fabric input paths themselves lose X of setup, and the fabric ports'
  clock gates check their enables, which come from the pins 625 ps into the
  period through about 250 ps of logic and wire, against the gate's own clock,
  which leads its registers by some 200 ps. Release 1.0 met the gate
  ``u_split.g_port[0].u_beat.u_main_gate`` by 13.9 ps.

The advance is set at 15 ps at SS and 10 ps at FF, ahead of the partitions'
mean. The tree builder leaves the gates on a tap as synthesized, and an RVT
gate there missed its enable setup by 40 ps in a trial, so the fabric taps'
RVT gates are swapped for their LVT twins, whose setup time is 30 ps shorter.
The ends that the advance leaves under the margin are padded and count in the
hold-buffer aims below. Their minimum input delay stays 0 ps.

**Scan order.** Once the tree stands, the scan chains of both levels are
ordered again by clock branch, so that the registers under one clock gate or
leaf buffer follow each other (``flow/lib/scan_order.tcl``). The number of
chains, their lengths, heads and tails, and the top's chains through the
partitions stay as stitched, so the chain report that the scan shift
simulation reads stays true. The SI wire grows by about a fifth.

**Hold margins and aims.** The flow's hold margins stay at release 1.0's: 10
ps in the partition with its pads after routing, because flat timing reads
hold inside a partition 4 to 6 ps worse than the partition's own timing, and
15 ps at the top's clock stage, because 10 ps there was seen to leave -6.7 ps
at FF. The route stage pads only the ends under its margin, as the hold round
does. The aims are at most 3,000 hold buffers in a partition and 12,000 at the
top, and block power at TT on the 2:1 workload below release 1.0's 310.74 mW.

The two domains meet only inside the ring bridges. Each bridge passes three
signals through two-flop synchronizers (``sync_bit``): the request, the
acknowledge, and the core half's ``alive`` level. All data crosses held, as
described under Ring. Status is read through the same handshake, so no status
bit crosses on its own.

Resets
------

Both resets are active low, asserted asynchronously at the pin and released
through a two-stage synchronizer per domain. Inside, resets are synchronous,
because no ASAP7 scan flop has an asynchronous reset. The synchronizer stages
are the only flops with an asynchronous clear, so they are left out of the scan
chains. The held request registers of the ring stops and the held response
registers of the bridges have no reset, as the data registers that are read
only with their valid have none.

The core reset passes two synchronizers in series, one at the top and one in
each partition. The synchronized reset is ORed into every clock gate's enable,
so a gated register sees clock edges during reset.

=================  ==========================================================
reset              clears
=================  ==========================================================
``rst_n`` alone    Every core control register of the top (split queues,
                   gearboxes, merge, core halves of the bridges) and of the
                   partitions. Data registers read only with their valid
                   keep their value. Keys and enables clear. Outstanding reads,
                   fills and write lines are lost, and the channel controllers
                   lose theirs with them. Ring stops keep running, and a ring
                   access to a partition in reset, or cut by the reset,
                   completes with status 1 during it (see Ring).
``ring_rst_n``     The ring stops and the ring halves of the bridges.
alone              ``ring_in_ready`` is low. Core state, keys included, is
                   kept. The held request fields have no reset and load only
                   outside the ring reset, so a write whose handshake was
                   under way is performed in the core domain as it was
                   raised, or not at all.
both               As each alone.
=================  ==========================================================

No port takes a transfer while the logic behind it is in reset. ``req_ready``,
``wdat_ready``, ``ch_rdat_ready``, ``ch_fill_ready`` and ``cfg_ready`` are low
in the partition's reset, the fabric ready outputs are low in the top's core
reset, and ``ring_in_ready`` is low in the ring reset. A ring stop that leaves
reset discards flits until it sees a first flit.

Minimum lengths. The lengths below hold in both modes and are counted in cycles
of the mode's clock.

- ``rst_n`` low for 8 ``clk`` cycles. The pulse is sized to hold on its own,
  without counting on the stretch that the synchronizers add at release: two
  cycles for the top synchronizer, two for the partition synchronizer, two edges
  of every gated clock, and two cycles of margin. Two gated edges are needed
  because the first edge after an asynchronous assertion can be lost (the gate
  latches its enable in the low phase, and the reset can arrive inside a flop's
  setup window). In ``test_mode`` the synchronizers are bypassed and the pulse
  reaches the registers as it is, so the same count holds.
- ``ring_rst_n`` low for 4 ``ring_clk`` cycles: two for the ring synchronizer
  and two edges of every gated ring clock. The core half of a bridge sees the
  dropped request within three ``clk`` cycles, far inside that time.

Reset sweep. After the core reset ends, the intake writes tag word 0 to all 256
sets, one a cycle, before ``req_ready`` can rise. Counted from the rising edge
of the block's ``rst_n``, the partition's ``req_ready`` can rise after about
2 + 2 + 256 cycles and the next slot boundary, about 264 cycles, inside the 300
that the interface allows there. From the partition's own ``rst_n`` it is two
cycles less, inside the 270 allowed at that pin. The sweep is not a reset, so
``cfg`` writes are taken during it.

Modes
-----

==========  =========================  ==================================================
mode        clocks                     settings
==========  =========================  ==================================================
``func``    ``clk`` 1.25 ns,           ``scan_en`` = 0, ``test_mode`` = 0
            ``ring_clk`` 10 ns
``shift``   both 10 ns                 ``scan_en`` = 1, ``test_mode`` = 1
==========  =========================  ==================================================

In ``test_mode`` the reset synchronizers are bypassed, so the reset pins drive
the registers directly. ``scan_en`` drives the test enable of every clock gate,
so every gate is open during shift. Full scan and clock gating are used
throughout, and clock gates are ICG cells behind the ``clock_gate`` wrapper.

Scan chains never mix ``clk`` and ``ring_clk`` registers.

=======  ============  ==============================================================
chain    clock         path
=======  ============  ==============================================================
0 to 7   ``clk``       top segment ``c``, then chain ``c`` of ``u_chan0`` to
                       ``u_chan7`` in order, back to ``scan_out[c]`` on the west edge
8        ``ring_clk``  the ring stops and the ring halves of the bridges
=======  ============  ==============================================================

A partition has eight chains of its own, balanced by flop count.

Floorplan
---------

Partition size. The first numbers come from an estimate of 3,400 um2 of cells
per partition (about 24,000 instances) and the 3,886 um2 of macros above. At 52%
utilization, counting cells and macros over the core, a partition needs
(3,400 + 3,886) / 0.52 = 14,012 um2. The width is set by the line store: two
16.72 um banks, a logic column of 32.56 um between them, and 1 um at each outer
edge give 68 um. The height is then 14,012 / 68 = 206 um. The first synthesis
replaces the cell estimate. The current synthesis gives 4,512 um2 of cells
plus 586 um2 for the scan flops at ``KEY_SLOTS`` = 4, so the partition is
79.9 x 235.4 um (core 75.6 x 231.1 um at 51.4%, the plan's shape kept). The
die then grows to 799.6 x 380.2 um (2.10:1) with the same margins, the
keep-out centred at (319.7, 190.1). The table below keeps the plan's first numbers, and *Top
floorplan* gives the rule and the figures of the current partition.

Die. The partitions sit in one row along the south edge, ``u_chan0`` at the
west. Plain channels between partitions are 12 um. The keep-out (45 x 45 um) is
centred at 40% of the width on the midline, and it falls between ``u_chan2`` and
``u_chan3``, so those two are separated by a column 55 um wide (5 um gap, 45 um
keep-out, 5 um gap). The column's width is fixed by the keep-out's position, so
it is not a plain channel. The row then takes 8 x 68 + 6 x 12 + 55 = 671 um. A
130 um band along the north edge holds the split and the merge, and a 10 um
strip between the row and the band carries the ring. With 4 um at the south
edge this gives a die of 700 x 350 um (2:1).

=======================  ===================  ===========================================
item                     x (um)               y (um)
=======================  ===================  ===========================================
die                      0 to 700             0 to 350
west margin              0 to 24.5            4 to 220
``u_chan0`` to           24.5, 104.5, 184.5   4 to 210 (each 68 x 206)
``u_chan2`` (west edge)
keep-out column          252.5 to 307.5       4 to 210
keep-out                 257.5 to 302.5       152.5 to 197.5 (centre 280, 175)
``u_chan3`` to           307.5, 387.5,        4 to 210
``u_chan7`` (west edge)  467.5, 547.5, 627.5
east margin              695.5 to 700         4 to 220
ring strip               0 to 700             210 to 220
north band               0 to 700             220 to 350
=======================  ===================  ===========================================

The floorplan script snaps these positions to the row and track grid.

Keep-out. A placement blockage and M1 to M6 routing blockages cover it, so only
M7 signals and the M7 supply straps cross it and the M8 and M9 power mesh
passes over it. It lies below
the band, so the crossbar never has to route around it. M7 is vertical, so
anything that crosses the column east to west (the ring, scan hops) goes above
or below the keep-out, where the column holds the ring stops of ``u_chan2`` and
``u_chan3`` and repeaters.

West margin. It holds the ring pins, the ring reset synchronizer, the top's
ring stop with its bridge, the stop of ``u_chan0``, and the scan and test logic.

Ring stops. Each partition's stop and bridge sit at the north end of the
channel on its west side (``u_chan0`` in the west margin, ``u_chan2`` and
``u_chan3`` in the keep-out column), next to the partition's ``cfg`` and ``sts``
pins. The 128-bit ``cfg`` bus therefore stays local, and only the 19-wire ring
runs along the strip.

Band. About 3,400 bus wires cross the middle of the band. Each fabric port's
request and write data (about 318 bits) runs the width of the band to the eight
request queues, which sit above their partitions (4 x 318 = 1,272 wires). Each
partition's packed return bus (about 267 bits) runs the width to the four port
crossbars under the fabric pins (8 x 267 = 2,136 wires). The horizontal signal
layers of the top are M2, M4 and M6, and we count only M4 (48 nm pitch) and M6
(64 nm pitch) for buses. Over 130 um they give 2,708 + 2,031 = 4,739 raw tracks,
so the buses take about 72% before the top's M6 straps. An 85 um band would give
about 3,100 raw tracks, fewer than the wires. The global route's congestion map
confirms the count.

Pins. The fabric pins are on the north edge above the band, port 0 at the west,
with ``clk`` and ``rst_n`` at the middle. The channel pins are on the south edge,
each channel's group directly below its partition. The ring, scan and test pins
are on the west edge. No pins are on the east edge. The pin counts by edge are
in *Integration notes*.

Partition. Data flows north to south. The ``req``, ``wdat``, ``rsp``, ``cfg``,
``sts``, clock, reset and scan pins are on the north edge, and the ``ch_`` pins on
the south edge. The macros are placed as follows (partition coordinates, origin
at the south-west corner):

=================  ===========  ===============  ===============  =================
instance           orientation  x (um)           y (um)           pin edge
=================  ===========  ===============  ===============  =================
``u_line_bank0``   MY           1.00 to 17.72    4.0 to 88.0      east
``u_line_bank1``   R0           50.28 to 67.00   4.0 to 88.0      west
``u_tag_ram``      MY           1.00 to 9.93     160.0 to 202.0   east
``u_ctr_ram``      R0           50.28 to 67.00   160.0 to 202.0   west
=================  ===========  ===============  ===============  =================

The macros have their pins on one long edge. The two banks face the logic column
between them (one mirrored), which holds the return input registers, the XOR
register and the drain. The tag and counter SRAMs face the intake column at the
north. The cipher cores, the key slots and the write-data FIFO fill the middle
(y 88 to 160). The 1 um strips beside the macros take a placement blockage. The
``ch_`` pins spread over the whole south edge and reach the logic column over
the banks on M5 and M6, which the macros leave free.

Power grid
----------

In a partition the grid is M1 and M2 rails under the rows, with M5 vertical and
M6 horizontal straps. The macros' supply pins are M4 strips, reached from the M5
straps. The partition's supply pins are its M6 straps.

At the top, M5 and M6 straps cover the top's own cells (band, strip, margins,
channels and column). The top's M6 straps follow the rows of the partitions'
M6 straps. Vertical M7 straps, 0.544 um wide, one pair every 10.8 um, cross
both and the M8 mesh over the whole die, and M8 and M9 carry the mesh, with
1.6 um straps at 21.6 um. M6 and M8 run the same way, so they are joined only
through M7. A direct stack between them would spread V6 cuts and one wide M7
pad along the whole strap, which breaks the kit's V6 spacing and M7 width
rules. The M7 straps take under 12% of the M7 tracks, and the top's signals
use under 2% of them.

Static IR drop is shared out between the levels, because their drops add:

========================================  =====
level                                     limit
========================================  =====
partition, from its M6 supply pins        0.5%
top, from the bump points on M9           2.5%
together, per rail                        3.0%
========================================  =====

For IR analysis a 256x128 macro draws 5 mW, a 256x64 3 mW and a 256x34 2 mW,
15 mW per partition and 120 mW for the block. Logic power comes from the
activity of the throughput run. The bump positions are an integration
assumption, stated in *Integration notes*.

Layers
------

==========  ================  ==================================================
level       signals           power
==========  ================  ==================================================
partition   M2 to M6          M1, M2 rails, M5, M6 straps, supply pins on M6
top         M2 to M7          M5, M6, M7 straps, M8, M9 mesh
==========  ================  ==================================================

The top crosses partitions only on M7, which is vertical. M1 holds only the
cells' own shapes and the rails: a router wire or patch on M1 beside a cell
pin breaks the kit's rule that a V0 cut be exactly as wide as its M1, which
the partition's first routing from M1 did once in the 39 windows that the
sign-off's DRC drew (run 44).

Technology set-up
-----------------

A set-up script builds the platform views from the installed ASAP7 kit without
any SLVT view, so synthesis, clock tree, repair, hold fixing and ECOs cannot
pick SLVT. Only RVT and LVT cells are used, and every level must have zero SLVT
instances and at least 30% RVT instances. A scripted stage moves cells with
positive slack to RVT until the share is met.

Three PRINCE rounds take about 966 ps of the 1,059 ps stage on LVT and about
1,185 ps on RVT (plan estimates at the slow corner). The round logic is
therefore expected to be LVT, and the RVT share comes from the flops, FIFOs,
tables, key slots and clock tree outside the rounds. Placed timing of the cipher
stages and the Vt mix report of each level check both.

Targets are at SS 0.63 V 100 C with 5% OCV, hold also at FF, with 35 ps setup
and 10 ps hold uncertainty.

Size plan
---------

=====================  ===========================  =========================  ==================
level                  plan                         locked ``cells``           sign-off bar
=====================  ===========================  =========================  ==================
partition              about 24,000 instances       48,000 synthesized cells   72,000 cells
top                    60,000 synthesized cells     60,000 synthesized cells   90,000 cells
=====================  ===========================  =========================  ==================

The cipher cores are about half of a partition and the write-data FIFO about
1,800 flops. ``KEY_SLOTS`` moves the partition size most (128 key flops, an
enable and a share of the key mux per slot). It is planned at 8, legal from 4
to 15, and set at the first synthesis to the value that comes nearest to 24,000
placed instances per partition. The first synthesis and placement gave 27,995
synthesized cells and 32,862 placed instances at 8 slots, and 27,439 and 31,921
at 4 (run record *First cell count and KEY_SLOTS*), so ``KEY_SLOTS`` is 4. Every
value in the legal range places well above 24,000, because the write-data FIFO,
the 64-entry read-slot table and the two key pipelines of the cores are larger
than the plan's estimate.

The top was first estimated at about 18,000 synthesized cells, with repeaters
on the long band buses bringing it to about 30,000 placed. It synthesizes to
about 60,000 cells (59,749 in run 45), because the write path takes one 256-bit
beat per cycle on every port (a two-beat register per port, and a gearbox and a
four-command request queue per partition) and the merge holds a two-entry
input, a pack and a pair register per partition, all 128 to 256 bits wide. The
top's plan is therefore its measured 60,000 synthesized cells. The top is
synthesized against the partition's timing view, so each new partition layout
moves its count by some 300 to 400 cells. Nothing is added to or taken from
the logic to meet the plan.

Verification
------------

We verify the block at two levels. The top testbench (``oxlip_ime_tb``)
drives ``oxlip_ime`` at its pins with four fabric masters, one channel
controller model per channel and a ring master. It compares every read beat at
a fabric port with the reference model, decrypts every write line that reaches
a channel and matches it with the write it came from, and checks every eviction
against the model's counters. A run passes when it ends in ``BENCH PASS``, and
its watchdog fails a run that hangs. The partition's own testbench
(``ime_channel_tb``) drives one ``ime_channel`` at its pins. The four-state run
and the scan shift are own checks, described in *Own checks*.

The testbench prints the throughput figures and does not judge them. A figure
under 102.4 GB/s prints a line that says so, the run still passes, and the
sign-off judges the figure against its goal.

Test rules
~~~~~~~~~~

The results of the bench rows come from run 76, the whole sign-off of both
levels, which runs every run of both benches. A figure in the last-result
column comes from run 75, which ran both benches on the same RTL. The rows of
the own checks (the four-state runs, the scan shifts and the keystream probe)
come from the same run 76, ``make signoff`` on a clean checkout of commit
8dd33e7 with an empty ``build/``, whose own checks ran on its layouts. The
stream offsets below and the damaged copies of the RTL that each check was
seen to fail on come from earlier commits, as their paragraphs say. A top run
is ``+test=NAME`` of the top testbench.

.. list-table::
   :header-rows: 1
   :widths: 18 14 48 20

   * - rule
     - level and run
     - what is checked
     - last result
   * - ``rst_n`` alone in mid-traffic
     - top, ``core_reset``
     - An 8-cycle pulse while random traffic on every channel has a fill, a
       read return and a write line open at once. Afterwards ``KEY_ENABLE``
       reads 0 on every channel, ``STATUS`` matches the model, and traffic
       with new keys passes every data check.
     - pass, run 76
   * - ``ring_rst_n`` alone in mid-traffic
     - top, ``ring_reset``
     - A 4-cycle pulse after each of the nine flits of a key write to channel
       5, with fabric traffic to the other channels started just before the
       first pulse, and once with a ``STATUS`` read queued to every stop. The
       key is then written again and used, and ``STATUS`` of every channel
       matches the model. The outcome of each cut key write is not checked.
     - pass, run 76
   * - access in the first cycle after ``rst_n`` ends
     - top, ``core_reset``
     - Reads to all eight channels and one write are queued at the release,
       so every port offers its first request in the first ``clk`` cycle
       after it. The first command must reach each channel within 300 cycles
       of the release. The keys are cleared, so the reads must return ``err``
       with data 0 and the write must be dropped.
     - pass, run 76 (278 cycles on channel 1 in run 75)
   * - access in the first cycle after ``ring_rst_n`` ends
     - top, ``ring_reset``
     - A ``SLOTS`` read offered in the first ``ring_clk`` cycle after the
       release must return ``KEY_SLOTS``.
     - pass, run 76
   * - ``rst_n`` alone in mid-traffic and an access in the first cycle after
       it, at the partition's pins
     - partition, ``core_reset``
     - Six pulses of 8 to 13 cycles, each starting 0 to 5 cycles after a
       cycle in which a fill, a read return and a write line are open at
       once. Two register writes, two reads and a write are offered during
       each pulse. The first request must be taken within 270 cycles of the
       release, the register writes after the release and no later than that
       request, and the status pins must then match the model. Further
       8-cycle pulses fall in each of the four cycles of a slot of a
       full-rate read stream, 100 cycles into the set sweep, and once with a
       key write offered during the pulse. The traffic after the last one
       must pass every data check.
     - pass, run 76
   * - each reset alone at its minimum length
     - top, ``core_reset`` and ``ring_reset``
     - Every ``rst_n`` pulse of ``core_reset`` lasts 8 ``clk`` cycles, except
       the 1,100-cycle pulses of the long core resets. Every ``ring_rst_n``
       pulse of ``ring_reset`` lasts 4 ``ring_clk`` cycles. The other reset
       stays high, except in the held-request steps of ``ring_reset``, in
       which a core reset ends just before the ring reset acts.
     - pass, run 76
   * - both resets together at their minimum lengths
     - top, ``both_resets``
     - Both fall in one ``clk`` cycle, 300 cycles into random traffic with
       the channel models in three direction modes, ``rst_n`` for 8 ``clk`` cycles and
       ``ring_rst_n`` for 4 ``ring_clk`` cycles. Keys are loaded again and new
       traffic passes every data check. Every run also starts with both resets
       together at their minimum lengths.
     - pass, run 76
   * - resets from a random start state
     - top, ``both_resets`` (``+verilator+rand+reset+2``)
     - Every register, memory and testbench variable starts random, and the
       start-up applies both resets together at their minimum lengths. Each
       reset alone from a random start is not run, because a random start
       leaves both domains unknown.
     - pass for both together, run 76
   * - ``rst_n`` in each cycle of a transfer between the clocks
     - top, ``core_reset``
     - An 8-cycle pulse starts 0 to 200 ``clk`` cycles after the last flit of
       a ``KEY_ENABLE`` write of 0003 to channel 1, in steps of 8 cycles (one
       ``ring_clk`` cycle, at one phase) and in single cycles across each
       change of the write's status. The status must be done or error, and
       ``KEY_ENABLE`` must read 0 after every step, because the reset clears
       the enables and a cut write is not performed after it. Single cycles
       away from a change of status are not run.
     - pass, run 76 (33 steps in run 75)
   * - ``ring_rst_n`` in each cycle of a transfer between the clocks
     - top, ``ring_reset``
     - A 4-cycle pulse starts 0 to 9 ``ring_clk`` cycles after the last flit
       of a ``KEY_ENABLE`` write to channel 0, one step per ring cycle.
       ``KEY_ENABLE`` must then read the old or the new value, and the sweep
       must hold both outcomes.
     - pass, run 76 (write performed from 4 cycles on in run 75)
   * - request held through a ring reset
     - top, ``ring_reset``, and the assertion ``held_request_stable`` of
       ``rtl/ring_bridge.sv`` in every top run
     - A one-flit ``KEY_ENABLE`` write of 000F to channel 0 raises its
       request, and a core reset falls then and ends, after its
       synchronizer, 1 to 6 ``clk`` cycles before the edge at which the ring
       reset acts, so the bridge's core half is out of reset when the request
       drops. ``KEY_ENABLE`` must then read 0 or 000F. The assertion fails
       when a held request field (write flag, register number, data) differs
       from its value one or two ``clk`` edges before, at an edge at which the
       core half's synchronized request is high, once both resets have been
       seen.
     - pass, run 76 (write performed at none of the six leads in run 75)
   * - both resets together in each cycle of a transfer between the clocks
     - top, ``both_resets``
     - Both pulses start together 0 to 9 ``ring_clk`` cycles after the last
       flit of a ``KEY_ENABLE`` write to channel 0, one step per ring cycle,
       each write with a value other than the one before. ``KEY_ENABLE`` must
       then read 0 or the value of this write, and the next ring access must
       be answered.
     - pass, run 76 (write performed in none of the 10 steps in run 75)
   * - resets at minimum length and from a random start, at the partition's
       pins
     - partition, every run and ``min_reset`` (``+verilator+rand+reset+2``)
     - Every run starts with an 8-cycle ``rst_n`` pulse. In ``min_reset``
       every register, memory and testbench variable starts random, and a
       second 8-cycle pulse falls 200 to 203 cycles into random traffic, with
       the controller model finishing each write line before any read beat
       and a read offered during the pulse. The traffic after it must pass
       every data check. The partition has one clock, so the rule on
       transfers between the clocks is for the top alone.
     - pass, run 76
   * - no port takes a transfer in reset, at the block's pins
     - top, every run
     - From the third ``clk`` edge of a core reset on, ``fabP_req_ready``,
       ``fabP_wdat_ready``, ``chC_rdat_ready`` and ``chC_fill_ready`` must be
       low. From the second ``ring_clk`` edge of a ring reset on,
       ``ring_in_ready`` must be low. The first edges are not judged, because
       the reset reaches the registers through the synchronizers, and in a
       run from a random start the partitions' registers can clear one edge
       after the top's.
     - pass, run 76
   * - no port takes a transfer in reset, at the partition's pins
       (``req_ready``, ``wdat_ready``, ``ch_rdat_ready``, ``ch_fill_ready``,
       ``cfg_ready``)
     - partition, every run
     - From the second ``clk`` edge of a reset to the second edge after its
       release, all five must be low, and ``req_ready`` must stay low for
       256 edges after the release. The first edge of a reset is not judged.
     - pass, run 76
   * - same line from two fabric ports
     - top, ``collide``
     - All four ports write and read one line of channel 1 in four rounds.
       Every read must return a version no older than the line held when the
       read was taken and no older than its own port's earlier write. The
       read after the traffic must return the last write that reached the
       channel. The order is judged against the order in which writes reach
       the channel, not against the split's grants.
     - pass, run 76
   * - read after write, one port, same line
     - top, ``collide``
     - Port 3 writes and reads one line of every channel (write, read, write,
       write, read, with two keys), and port 1 issues a write and a read of
       one line inside a read stream on channel 5. A read fails when it
       returns before its port's earlier write reached the channel or returns
       an older version. The pair inside the stream must finish within 300
       cycles.
     - pass, run 76 (87 cycles in run 75)
   * - two lines on one counter word
     - top, ``collide``
     - Two ports write and read the four lines of one counter word of channel
       2. Every write line must match its own line's counter plus one, so each
       write bumps its own counter.
     - pass, run 76
   * - hit behind a pending miss, other set
     - top, ``collide``
     - With a fill latency of 250 cycles on channel 6, four reads to other
       sets, one of them behind a write to its line, must finish before the
       missing read.
     - pass, run 76
   * - any request to a set with a pending miss
     - top, ``collide``
     - A write and a read to the set of a pending miss on channel 7 must
       finish after the miss. ``ch_meta`` must carry exactly the eviction of
       the dirty victim, the miss read and the victim's word read again, and
       the three lines then read back their data.
     - pass, run 76
   * - miss with a dirty victim
     - top, ``collide``
     - Four sets of channel 3 take two tags each, written and then read.
       ``ch_meta`` must carry exactly the expected sequence for each set, with
       each dirty victim's eviction before the miss read that replaces it and
       no eviction of a clean victim.
     - pass, run 76
   * - ring write racing traffic
     - top, ``keys``
     - Key 2 of channel 2 is written and enabled while 160 reads and writes
       on slots 0 and 1 of that channel run, and later disabled under the
       same traffic. Requests on slot 2 offered after each response must
       decrypt with the new key, and once the slot is disabled they must
       return ``err`` with data 0 and drop the write. Which requests in flight
       see a change is free, so no request uses slot 2 during a change and
       that part is not checked.
     - pass, run 76
   * - flush
     - top, ``flush``
     - Twelve dirty lines per channel are flushed. At each ``ch_sync``
       transfer every counter in the model's DRAM must equal the model's
       counter, and flush done must not come before that transfer. A read
       offered to each channel after its flush started must not reach
       ``ch_cmd`` before the transfer. A second flush with nothing dirty must
       send nothing on ``ch_meta``, and after a planned reset every line in
       DRAM must decrypt with its counter in DRAM.
     - pass, run 76
   * - ``IDLE`` while writes wait at the top
     - top, ``keys``
     - A write to channel 6 is offered while the flush of channel 6 is held
       open by undurable evictions, and port 1 sends the beats of a write
       1,200 cycles after its command. Bit 0 of ``IDLE`` must read 0 while the
       write waits for the flush and while the beats are owed, and 1 after
       each write has reached the channel and once the traffic of the run has
       drained. The run fails if the flush has ended, or the beats have been
       sent, before the read is answered. Reads of 0x002 and 0x3FF at stop 8
       and writes to ``SUMMARY``, ``IDLE`` and 0x3FF must give status 1. A
       ``SUMMARY`` read queued behind a refused stop 8 access must be answered
       within stop 8's idle round trip and 6 ring cycles, because the stop
       refuses the access without its bridge.
     - pass, run 76
   * - planned reset with writes held at the top
     - top, ``flush``
     - A flush of channel 5 is held open by an eviction that stays undurable
       for 1,500 cycles, and each port offers two writes to channel 5 while
       it runs, which must not end before every command has been offered.
       ``IDLE`` is then read until bit 0 is 1, within 4,000 cycles. Then the
       status of every channel is cleared, its flush is started over the ring
       and flush done is polled. Each of the eight writes must have reached ``ch_wdat``
       no later than the ``ch_sync`` transfer of channel 5, and the last
       counter of its line on ``ch_meta`` before that transfer must be the
       one the line was encrypted with.
     - pass, run 76 (``IDLE`` read 0 eight times in run 75)
   * - fill or read return whose tag names no outstanding request
     - top, ``keys``
     - A fill and a four-beat return injected on channel 4, and 64 returns to
       a read slot whose command has not left on channel 0, must be dropped
       and counted in ``STATUS`` (saturating at 255). The read that holds the
       slot must still complete.
     - pass, run 76
   * - return line before its command, at the partition's pins
     - partition, ``stray``
     - Amid reads and write misses, the controller model holds a read's
       command, sends a line with that read's tag and takes the command 0 to
       4 cycles after the line's first beat is taken (with 0, in the same
       cycle). Of the 20 lines, half go into an empty ``ch_rdat`` queue and
       half behind the beats of a read that waits on a stalled ``rsp``. Each
       line must be dropped and counted once, and the read must be answered
       from its own return.
     - pass, run 76 (the lines held 17 read slots in run 75)
   * - fill before its miss read is taken, at the partition's pins
     - partition, ``stray``
     - In 12 rounds, fills of tag 0 and 1 are sent while a miss read is
       offered on ``ch_meta`` and not taken, in half of the rounds after a
       dirty eviction and in half with a second miss read queued behind. The
       drop count must rise by 2, the miss read must still be offered, and
       the read must complete once it is taken. In 4 more rounds a fill of
       tag 1 is sent while miss read 1 is offered and miss 0 waits for its
       own fill, and the count must rise by 1.
     - pass, run 76
   * - overflow kept through a status clear
     - top, ``keys``
     - On channel 5, with every key slot enabled, a write that takes a
       line's counter to 0xC000 sets the warning, and ``STATUS`` (0002) and
       ``WARN_ADDR0`` are read. Another line then wraps and the warning line
       is written again before ``CONTROL`` bit 1 is written. ``STATUS`` must
       then read 0001, ``SUMMARY`` must have bit 5 set and bit 13 clear, and
       ``WARN_*`` must keep the first capture. A second read and clear must
       leave 0000. On channel 4 a key error after the read must stay through
       the clear while the warning that was read goes. On channel 0 a
       ``STATUS`` read amid 64 stray returns must return a count inside the
       burst, and the clear must leave exactly the drops made after it. In
       every top run the status model clears only what the last ``STATUS``
       read returned.
     - pass, run 76
   * - status clear at the partition's pins
     - partition, ``counters``
     - A ``STATUS`` read mark (a ``cfg`` transfer at address 18) comes before
       every clear of the ``keys`` and ``counters`` runs but the one tested
       without it, and the ``sts_`` pins at the mark's edge must match the
       model. After a read of the warning
       alone, a wrap and a second warning before the clear, the overflow and
       the capture must stay and the warning must go, and the next warning is
       captured again. A clear with no read since the last one must remove
       nothing, and a key error or a flush completion after the read must
       stay. The drop count must fall by the 3 drops read and keep the 2 made
       after the read. In every run a sticky pin may fall only at a clear that
       may remove it.
     - pass, run 76
   * - packet cut short by a new first flit
     - top, ``ring_reset``
     - A key write to stop 5 is cut after three data flits by a ``SLOTS``
       read. The cut write must get no response and the read must return
       ``KEY_SLOTS``. Packets to stops 9 and 12 must leave at ``ring_out``
       unchanged.
     - pass, run 76
   * - ring access cut by a long core reset
     - top, ``core_reset``
     - A ``KEY[0]`` write to stop 0, 1 or 2 is cut by a 1,100-cycle ``rst_n``
       pulse that falls while the bridge's request is up, 9 to 14 ring cycles
       after the header on stop 0 and two cycles later for each stop further
       on. The write must be answered with status 0 or 1 during the reset,
       within the round trip of an idle read of the same stop plus three ring
       cycles. A one-flit ``KEY_ENABLE`` write of 0003 to stop 0, cut in the
       same way 3 to 5 ring cycles after its header, must leave ``KEY_ENABLE``
       at 0.
     - pass, run 76 (every answer within 20 ring cycles of the reset's fall,
       against a bound of 28, in run 75)
   * - ring access to a partition in reset
     - top, ``core_reset``
     - In each long core reset of the row above, a ``KEY_ENABLE`` write and a
       ``STATUS`` read to channel 3, sent 16 cycles into the reset, and a
       ``SUMMARY`` read of the top, sent 100 cycles in, must complete with
       status 1 before the reset ends, the ``SUMMARY`` read within the round
       trip of an idle read of stop 8.
     - pass, run 76
   * - collisions at the partition's pins
     - partition, ``collide``
     - The partition takes requests in order, so every read beat must equal
       the reference model's data at the time the read was taken, and every
       write line its expected ciphertext. One line is written and read six
       times with two keys, and four lines of one counter word are written
       and read. Four sets take two tags each, and ``ch_meta`` must carry
       exactly the expected sequence for each. With a fill latency of 250
       cycles, four reads to other sets, one of them behind a write to its
       line, must finish while the miss is still pending, and after a write
       and a read to the set of a pending miss no line command may leave
       until the miss is filled, with ``ch_meta`` carrying exactly the
       victim's eviction, the miss read and the victim's word read again. A
       write and a read of one line are placed inside a stream of 120 reads,
       and two misses are answered newest first in eight rounds.
     - pass, run 76
   * - four-state run after reset, top
     - own check, ``make four_state``
     - The block's RTL runs from unknown in the four-state simulator, both
       resets at their minimum lengths, then 1,197 ``clk`` and 147
       ``ring_clk`` cycles with one write and one read. No control output of
       the block may be unknown once reset has acted.
     - pass, run 76
   * - four-state run after reset, partition
     - own check, ``make four_state_channel``
     - The partition's RTL runs from unknown, ``rst_n`` for 8 cycles, then a
       key over ``cfg_``, one write and one read against a small controller
       model, 992 ``clk`` cycles in all. Every valid, ready and ``sts_``
       output must be known from the end of reset on, and a payload while its
       valid is high. The write line and the read data are checked.
     - pass, run 76 (``rsp_beat`` and ``rsp_err`` unknown while ``rsp_valid``
       is low, as the reset rule allows)
   * - scan shift, partition chains
     - own check, ``make scan_shift``
     - Each of the eight chains of the partition's final netlist (1,040 or
       1,041 flops, 8,326 in all) must show its pattern and the complement
       after its stitched length.
     - pass, run 76
   * - scan shift, top chains 0 to 8
     - own check, ``make scan_shift_top``
     - Chains 0 to 7 of the top's final netlist, with the partition's final
       netlist in all eight instances, must show their pattern and the
       complement after the top segment plus the eight partition chains
       (10,713 to 10,722 flops), and chain 8 after the ring chain (1,903).
     - pass, run 76
   * - read request to keystream, at most 13 cycles
     - partition, keystream probe (``scripts/run_keystream_latency.sh``)
     - Every read hit of the probe, about 1,050 a seed, from the edge that
       takes the request to the edge that writes the last keystream word.
     - 13 on seeds 1 to 3, run 76
   * - read beat to fabric, at most 8 cycles
     - top, ``latency``
     - One read at a time on each of the 32 pairs of channel and port, each
       once before and once after a write to its line. The cycles from the
       ``chC_rdat`` transfer of partition beats 0 and 2 to the fabric
       transfer of beats 0 and 1 must not exceed 8.
     - 8, run 75
   * - throughput, two reads to one write
     - top, ``workload``
     - ``FIGURE gbps`` over a window of 2,000 cycles that starts on a slot
       boundary, with each port walking the channels from channel 2p on 16
       warm lines per channel. The run fails when a port runs out of requests
       inside the window.
     - 102.502 GB/s, run 75 (window 4,040.6 to 6,540.6 ns)
   * - throughput, reads alone
     - top, ``stream``
     - ``FIGURE gbps_read`` over the same walk and window with reads only.
       Each phase warms its own lines.
     - 102.400 GB/s, run 75
   * - throughput, writes alone
     - top, ``stream``
     - ``FIGURE gbps_write`` over the same walk and window with writes only.
     - 102.400 GB/s, run 75

The 2:1 walk with random channel bits (``random``) gave 77.517 GB/s in run 75.
It has no bound.

The ``stream`` run takes ``+stream_offset=K``, with which port p starts its
walk at channel K times p (2 by default). At commit c9d5bf9 the figures were
these, with the logs in ``build/stream_offset``:

=========  =================  ==================
K          reads alone        writes alone
=========  =================  ==================
0          40.960 GB/s        76.800 GB/s
1          51.200 GB/s        76.800 GB/s
2          102.400 GB/s       76.800 GB/s
3          81.894 GB/s        76.800 GB/s
=========  =================  ==================

Reads alone reached 102.4 GB/s only at the default walk then. The
writes-alone figure at that commit is 76.800 GB/s for every K, against the
51.200 GB/s of commit bc09059 in the table above. On the final RTL (run 43,
the RTL of commit 6122e50) the ``stream`` run gave 102.400 GB/s reads alone
and 102.400 GB/s writes alone for each of K = 0, 1, 2 and 3, with
``BENCH PASS`` in every run.

The checks added to the ``stream``, ``ring_reset``, ``both_resets``, ``flush``
and ``keys`` runs for this table were each seen to fail on a damaged copy of
the RTL. The rows from ``IDLE`` tied to 1 on are from the testbench of commit
c9d5bf9, with their logs in ``build/damage_idle``:

======================  ============================================  ==================================
run                     damage                                        failure
======================  ============================================  ==================================
``stream``, reads       bit 0 of ``rsp_data`` inverted                first read beat matches no version
``stream``, writes      bit 0 of ``ch_wdat_data`` inverted            first write line matches no write,
                                                                      after the read phase passed
``ring_reset``          the ring half's request not cleared by the    a ring read inside the sweep is
                        ring reset                                    never answered
``both_resets``         bit 1 of the enables kept through a core      the first sweep step reads 0002
                        reset                                         after a write of 0001
``flush``               ``req_ready`` no longer held low in a flush   channel 0 sends a line command
                                                                      during its flush
``keys``                a ``KEY_ENABLE`` write lost whenever the key  a slot 2 write passes after the
                        id being looked up is odd                     slot was disabled
``keys``                ``IDLE`` tied to 1                            ``IDLE`` reads 1 while the write
                                                                      waits for the flush of channel 6
``keys``                ``IDLE`` blind to owed beats and to the       ``IDLE`` reads 1 while port 1 owes
                        split's destination and source FIFOs          the beats of a taken write
``keys``                ``IDLE`` tied to 0                            ``IDLE`` reads 0000 with the
                                                                      traffic drained
``keys``                stop 8 answers a read of 0x002                status 0 where 1 is expected
``keys``                stop 8 takes a write to ``IDLE``              status 0 where 1 is expected
``flush``               ``IDLE`` tied to 1                            a held write reaches channel 5
                                                                      117 cycles after its flush done
``flush``               ``IDLE`` tied to 0                            ``IDLE`` still 0 after 4,000 cycles
======================  ============================================  ==================================

Removing only the owed-beat count from ``IDLE`` did not fail the ``keys``
run, because the split's destination and source FIFOs also hold a write whose
beats are owed. The counter part of the planned-reset check was not seen to
fail on its own. On ``IDLE`` tied to 1 the held writes fail its data part
first, and the barrier check at each ``ch_sync`` transfer compares every DRAM
counter with the model before the planned-reset check runs. The conditions
that make the ``IDLE`` reads meaningful (the flush still running, the beats
still owed) were seen to fail on testbench copies that wait 4,000 cycles
before the read or send the beats at once. A copy with the 1,500-cycle
durable delays of these two checks cut to 20 cycles still passed, so each
flush stays open long enough without them.

The core reset sweep's check of ``KEY_ENABLE``, the long core resets, the held
request, the overflow kept through a clear, the partition's clear rules and
the ``stray`` run were each seen to fail on the RTL of commit 58e4f59, as
*Ring, status and drop defects* in the run records shows.

Not covered yet:

- Each reset alone from a random start is not run.
- The core reset sweep runs single cycles only across each change of the
  write's status.
- The first two ``clk`` edges of a core reset and the first ``ring_clk`` edge
  of a ring reset are not judged at the ready outputs.
- The four-state run of the partition covers one write and one read, with
  no flush, no back-pressure and no random start.
- The scan shifts run without delays, so they show the order and length of
  each chain but not its timing, which the shift constraints cover.
- Bits 15 to 1 of ``IDLE`` are not judged, because the interface gives no
  value for them.

Read-hit bound at the partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 13-cycle keystream bound is inside the partition, so the partition bench
checks what it implies at the pins. Edges are counted as in Latency budgets,
from the edge that takes the read on ``req``. We take a controller at its least
latency: ``ch_cmd_ready`` is held high, and beat 0 of a read is registered on
the edge that takes its command.

==================================================  ======  ==========
step                                                cycles  edge
==================================================  ======  ==========
last keystream word in the line store (bound)       13      13
``ch_cmd`` queue entry, once all four words are in  1       14
``ch_cmd`` output register                          1       15
controller takes ``ch_cmd`` and registers beat 0    1       16
``ch_rdat`` input register                          1       17
line-store read                                     1       18
XOR register                                        1       19
``rsp`` register                                    1       20
==================================================  ======  ==========

The first ``rsp`` beat of a read hit is therefore registered within 20
cycles, and it leaves on the next edge when ``rsp_ready`` is high. Without a
skid wait the keystream is in on edge 12, the command is taken on edge 15 and
the beat is registered on edge 19.

The bound covers a read hit on a set with no pending miss, a free read slot,
a miss register free and no replay due, as the keystream bound does. The return
path adds the condition that the consumer port is free for the return, because
a drain line or another return that holds the port delays it by up to a line. The bench therefore checks the
bound in two parts:

- lone read hits, with nothing else on the consumer port, must have their first
  beat registered within 20 cycles, and on exactly edge 19, since no skid wait
  can occur (run ``+test=latency``);
- every read hit of a full-rate 2:1 stream, in which the consumer port is busy
  and the skid is in use, must have its command taken within 16 cycles (runs
  ``+test=latency`` and ``+test=yield``). A word that waited two cycles in the
  skid would move the command to edge 17.

On the bench of commit 5abe72b (folder ``build/so_bench3``) the lone reads
measured 19 cycles (``FIGURE read_hit_cycles``), and the stream reached the
command bound of 16 cycles (``FIGURE read_command_cycles``).
