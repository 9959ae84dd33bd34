Partition units
===============

The partition ``ime_channel`` takes at most one line every four cycles, a
*slot*. This note fixes the units inside it and the signals between them, so
that each unit can be built and tested on its own. All signals are on ``clk``
and every flop has a synchronous, active-low reset from the partition's reset
synchronizer (``rst_n_sync``). Clock gates are ``clock_gate`` instances whose
enable is ORed with ``~rst_n_sync``.

Instances
---------

==================  ===================  ===========================================
instance            module               content
==================  ===================  ===========================================
``u_rst_sync``      ``reset_sync``       core reset synchronizer
``u_intake``        ``ime_intake``       port register, counter cache, slot
                                         scheduler, miss registers, flush
``u_key_slots``     ``ime_key_slots``    keys, enables, sticky status, ``cfg``
``u_core0``         ``prince_core``      even chunks (0, 2, 4, 6)
``u_core1``         ``prince_core``      odd chunks (1, 3, 5, 7)
``u_write_path``    ``ime_write_path``   write-data FIFO, write slots, drain
``u_read_path``     ``ime_read_path``    read slots, return XOR, ``rsp``
``u_line_store``    ``ime_line_store``   two banks, producer skid, consumer port
==================  ===================  ===========================================

Inside ``u_intake`` the SRAM wrappers are ``u_tag_ram`` (``sram_256x34``) and
``u_ctr_ram`` (``sram_256x64``). Inside ``u_line_store`` they are
``u_line_bank0`` and ``u_line_bank1`` (``sram_256x128``).

Cipher core
-----------

``prince_core`` has ``clk``, ``rst_n``, ``scan_en``, ``in_valid``,
``in_block[63:0]``, ``in_key[127:0]``, ``out_valid`` and ``out_block[63:0]``.
It holds four register stages of three S-layers each and never stalls. An input
applied in cycle ``t`` (driven from a register) leaves ``out_block`` from the
core's last register in cycle ``t+4``. Stage registers are clock-gated by the
stage's valid bit, and ``out_block`` is defined only while ``out_valid`` is high.

Slot schedule of the intake
---------------------------

``req_ready`` is high only in the last cycle of a slot (``s3``), and only when
the port register is empty, no flush or reset sweep is running, a miss register
will still be free after the slot in flight, and no replay is due. A request
taken there enters the next slot at ``s0`` unless it is blocked, and then waits
in the port register. It is blocked while:

- its set (local line bits [9:2]) matches a pending miss register,
- it is a write and no unclaimed full line is in the write-data FIFO
  (``wr_line_ready`` low),
- it is a write and no write slot is free, or a read and no read slot is free.

A slot, for the request in the port register:

=====  ==========================================================================
cycle  work
=====  ==========================================================================
s0     read ``u_tag_ram`` and ``u_ctr_ram`` at the set
s1     hit check (valid and tag equal)
s2     counter select and bump, key-slot read; issue word 0 is loaded
s3     issue word 0 on the ``iss_`` outputs; a write hit or a replay writes
       back the counter word and the tag; acceptance of the next request
s4     (next slot's s0) issue word 1
s5     issue word 2
s6     issue word 3
=====  ==========================================================================

The write-back in s3 lands before the next slot's read in s0, so no bypass is
needed between slots. A hit therefore reaches issue word 3 six cycles after the
edge that took it, and word 0 three cycles after.

Rules settled while the intake was built and model-checked:

- A write also waits while any write miss is pending, on any set, because the
  write-data FIFO gives out its lines in command order. So at most one write
  miss is pending, and a hit passes a pending miss on another set when the hit
  is a read or the miss is a read.
- A due replay takes the next s0. A request that is held in the port register
  (by a pending set, a missing write line or no free slot) and becomes free in
  that slot waits one more slot. Such a request is outside the latency bound,
  and a request that was never held never meets a replay, because
  ``req_ready`` is low in the s3 before every replay.
- A replay needs room as a request does (a read slot, or a write slot and a
  full FIFO line). Without it the slot stays empty.
- When both miss registers hold fills, miss register 0 replays first. A miss
  takes the lowest free register.
- A flush starts only when the port register, both miss registers and the
  issue are empty. A request taken in the cycle of ``flush_start`` is served
  before the walk. A new flush clears flush done.

A request whose key id is invalid never misses and never allocates a miss
register. A read is issued with counter 0 and ``iss_key_ok`` = 0. A write is
dropped with a one-cycle ``iss_drop`` pulse and no issue.

Misses and replay
-----------------

There are two miss registers. A miss in s1 allocates one with the request, and
queues on ``ch_meta`` first the eviction of the victim word (when the victim is
valid and dirty, with the counter word read in s1) and then the miss read with
the register's index as tag. The victim stays in the cache until the replay.

A fill is stored in the miss register that its tag names only when that
register's miss read was transferred on ``ch_meta`` (valid and ready) in an
earlier cycle and the register holds no fill yet. Loading the miss read into
the ``ch_meta`` output register is not enough. The counter is stored already
bumped when the request is a write. The next slot is then a replay: the intake
keeps ``req_ready`` low in the s3 before it, writes the tag (valid, dirty for a
write) and the counter word in s0, and issues the line from s2 as a hit. Any
other fill, for a free register or for a miss whose read is still offered or
not yet offered, is taken, dropped and counted once.

Flush and reset sweep
---------------------

After reset, the intake writes tag word 0 to all 256 sets, one a cycle, before
``req_ready`` can rise. A flush (from ``u_key_slots``) stops new requests, waits
until no miss is pending and no line is being issued, then reads every set and
writes each valid dirty word on ``ch_meta`` while it clears its dirty bit. It
then waits for ``dp_write_idle`` from the datapath, raises ``ch_sync_valid``,
and on the transfer sets flush done.

Issue interface (intake to datapath)
------------------------------------

Every output below is a register of ``u_intake``.

===================  ======  ===================================================
signal               width   meaning
===================  ======  ===================================================
``iss_valid``        1       high for four consecutive cycles per line
``iss_word``         2       0 to 3, the line-store word of this cycle
``iss_write``        1       1 write line, 0 read line
``iss_slot``         6       read or write slot of the line
``iss_key_ok``       1       0 when the key id was invalid (reads only)
``iss_key``          128     key of the line, held for its four cycles
``iss_block0``       64      PRINCE input of chunk 2w
``iss_block1``       64      PRINCE input of chunk 2w+1
``iss_addr``         42      channel-local line address
``iss_id``           10      the request's ``req_id``
``iss_drop``         1       pulse: the head write line of the FIFO is dropped
===================  ======  ===================================================

Datapath to intake:

=====================  ======  ===============================================
signal                 width   meaning
=====================  ======  ===============================================
``rd_slot_free``       1       a read slot is free
``rd_slot_next``       6       the read slot that the next read line will take
``wr_slot_free``       1       a write slot is free
``wr_slot_next``       6       the write slot that the next write line will take
``wr_line_ready``      1       the FIFO holds a full line that no issue or drop
                               has claimed yet
``dp_write_idle``      1       no write line is stored, queued or draining
=====================  ======  ===============================================

The datapath marks a slot busy, and claims a FIFO line, in the cycle of word 0
of its issue (or of ``iss_drop``). The intake samples these signals at least
one cycle later, because issues are at least four cycles apart.

Datapath
--------

- The cores take ``iss_block0`` and ``iss_block1`` with ``iss_key``. A side
  pipeline of four registers carries ``iss_valid``, ``iss_word``,
  ``iss_write``, ``iss_slot`` and ``iss_key_ok`` to the core outputs.
- At the core outputs a read word is the keystream ``{out_block of u_core1,
  out_block of u_core0}``. A write word is that XORed with the FIFO beat of the
  same index, read in that cycle. Either word goes to the line store's producer
  port at entry ``{write, slot, word[1]}`` of bank ``word[0]``.
- A line's ``ch_cmd`` is queued only once all four of its words are in the
  banks, so ``ch_cmd`` keeps the order of the issues.
- Write slots are used in order, as a ring of 64 lines, and drain in order to
  ``ch_wdat``. Read slots are freed in any order as their returns complete.
- The consumer port serves returns and the drain beat by beat. When both can
  transfer they take turns line by line. A side that cannot transfer in a cycle
  (``rsp`` full, ``ch_wdat_ready`` low, no ``ch_rdat`` beat) gives that cycle to
  the other, so neither can hold the port while stalled.
- The consumer wins a bank clash with the producer. The producer's word then
  waits in a one-word skid, which is written in a cycle when its bank is free.
  If the skid is full and both the skid word and the new word need the bank
  that the consumer wants, the consumer yields the cycle. No producer word is
  ever lost.
- A return reads word ``beat`` of slot ``ch_rdat_tag`` (registered at the
  input), XORs it in the next cycle and leaves on ``rsp``. A read issued with
  ``iss_key_ok`` = 0 returns data 0 with ``rsp_err`` = 1. Returns that answer
  no commanded slot are dropped whole (see the rules below).

Datapath rules settled while it was built:

- ``rd_slot_free`` and ``wr_slot_free`` are also low while the four-entry
  ``ch_cmd`` queue has no room, which is how a low ``ch_cmd_ready`` holds off
  the intake.
- ``ch_rdat`` beats enter a six-beat input queue with a registered ready. A
  controller that keeps sending a read line while the drain holds the port for
  a write line needs the head and four more beats of room, so four entries
  lost two cycles a write line and the block's 2:1 workload reached only
  90.5 GB/s. Six entries keep one line every four cycles. The ``rsp`` and
  ``ch_wdat`` output queues are four deep, with credits.
- A write slot is freed once its line's last beat has entered the ``ch_wdat``
  queue. With ``ch_wdat_ready`` held low, 65 write commands can therefore
  leave: one line in the queue and 64 in the write slots.
- A read slot takes one return line, and only after its ``ch_cmd`` has
  transferred. The line is judged as its first beat is taken on ``ch_rdat``,
  before it waits in the input queue: it is the answer only when its tag names
  a slot whose ``ch_cmd`` transferred in an earlier cycle and that no line has
  answered since. The verdict travels with the four beats through the queue.
  Any other line is dropped whole and counted once, so it never reads a
  keystream that is still being written. A line that came before its command
  is dropped even when the command transfers while the line waits in the
  queue.
- The consumer turn passes to the other side when its holder finishes a line.
  A new producer word may pass the word in the skid once, so a line's words can
  reach the banks out of order, and a line counts as stored only when none of
  its words is left in the skid.
- A write line drains only after its ``ch_cmd`` has been taken.
- The write-data FIFO holds 14 beats and frees each beat in the cycle in which
  its keystream word reads it. A dropped line frees its four beats when it
  reaches the head. ``wr_line_ready`` is formed from a count of the beats that
  no issue or drop has claimed, because the line at the head may be partly
  freed. Each beat is held for at least 11 cycles (beat 3 is taken before s0 and
  word 3 leaves the cores in s10). With writes alone the count stays at 11 or 13
  beats, depending on how early the gearbox brings the partition's lines.
  ``wdat_ready`` is registered from the next count and falls when all 14 are
  held, even in a cycle that frees a beat, so the fourteenth entry covers the
  round trip of the ready. A FIFO of three lines freed at word 3 held each line
  for about 13 cycles and took three writes in four slots (76.8 GB/s).
- ``iss_key_ok`` is stored in the read-slot table at allocation.

Status events
-------------

``u_intake`` and ``u_read_path`` report one-cycle events to ``u_key_slots``,
which keeps the sticky status and drives the ``sts_`` ports: counter overflow,
counter warning (with line address and key id), key error, dropped fill,
dropped return, flush busy and flush done. ``u_key_slots`` drives
``flush_start`` to the intake from a ``CONTROL`` write. A ``cfg`` transfer at
address 18 records the sticky bits and the drop count as read, for the next
clear (*Oxlip-IME interface*, Partition registers).
