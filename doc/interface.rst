Oxlip-IME interface
===================

Oxlip-IME encrypts every 64-byte line written to LPDDR5X and decrypts every line
read back. This note gives what is seen at the ports of the block (``oxlip_ime``)
and of its partition (``ime_channel``), and the registers reached over the ring.
It is written so that a testbench can be built from it alone.

Conventions
-----------

Every interface is valid/ready. A transfer happens on a rising edge of its clock
at which both ``valid`` and ``ready`` are high. Once ``valid`` is raised, the
payload holds and ``valid`` stays high until the transfer. ``ready`` may depend
on ``valid`` but never on the payload, so a source can present a transfer and
wait. Every output of the block is driven from a register.

Bit 0 is the least significant bit. A line is 64 bytes, split into eight 64-bit
chunks. Chunk ``i`` holds bytes ``8i`` to ``8i+7``, byte ``8i`` in bits [7:0].
A 256-bit fabric beat ``b`` holds chunks ``4b`` to ``4b+3``, chunk ``4b`` in bits
[63:0]. A 128-bit partition beat ``b`` holds chunks ``2b`` and ``2b+1``, chunk
``2b`` in bits [63:0].

Line addresses count lines, not bytes. The full line address is 45 bits. Bits
[2:0] select the channel, and the channel-local line address is bits [44:3]
(42 bits). Within a channel, local bits [1:0] select one of four counters in a
counter word, bits [9:2] the counter-cache set and bits [41:10] the tag.

Encryption
----------

Chunk ``i`` of the line at full line address ``A`` is XORed with
``PRINCE(K, {A[44:0], C[15:0], i[2:0]})``, where ``C`` is the line's 16-bit
counter and ``K`` the 128-bit key of the request's key slot. The 64-bit PRINCE
input is exactly that concatenation, ``A`` in bits [63:19], ``C`` in bits
[18:3] and ``i`` in bits [2:0]. The key is ``K = k0 || k1`` with ``k0`` in bits
[127:64], as in the PRINCE paper ("PRINCE - A Low-latency Block Cipher for
Pervasive Computing Applications", Section 2). The keystream chunk is XORed with
the 64-bit chunk value as a whole.

A write bumps the line's counter and encrypts with the new value. A read
decrypts with the counter that the line holds. The counter region is read
from DRAM as it stands, so software clears it before the first key is enabled.
A bump from 0xFFFF gives 0 and sets the sticky overflow status. A bump
whose result is 0xC000 or more sets the sticky warning status. If the warning
was clear, or is cleared in that cycle, the bump also captures the line address
and key id (``WARN_*``). Later warnings leave them alone.

Key slots
---------

Each partition holds ``KEY_SLOTS`` key slots (parameter, legal 4 to 15), each
with a 128-bit key and an enable bit. A request names a slot by its 4-bit key
id. The key id is *invalid* when it is ``KEY_SLOTS`` or more, or when the slot
is disabled at the time the request is looked up in the intake.

- A read with an invalid key id is performed at the channel as usual, and its
  four partition beats (two fabric beats) return with data 0 and ``err`` = 1.
- A write with an invalid key id is dropped: its data beats are taken and
  discarded, no counter is bumped and nothing reaches the channel.
- Either sets the sticky key-error status.

Keys are write-only. A core reset clears every key to 0 and every enable to 0.

Block ports (``oxlip_ime``)
---------------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======  =============================================
port               dir    width   meaning
=================  =====  ======  =============================================
``clk``            in     1       core clock, 1.25 ns
``rst_n``          in     1       core reset, active low, asynchronous assert
``ring_clk``       in     1       ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``     in     1       ring reset, active low, asynchronous assert
``scan_en``        in     1       scan shift enable
``test_mode``      in     1       test mode: reset synchronizers bypassed
``scan_in``        in     9       chain inputs; 0 to 7 ``clk``, 8 ``ring_clk``
``scan_out``       out    9       chain outputs
=================  =====  ======  =============================================

In functional use ``scan_en`` and ``test_mode`` are 0.

Fabric ports (``fab0_`` to ``fab3_``, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each fabric port ``P`` has three channels. ``fabP_`` below stands for
``fab0_`` to ``fab3_``.

=======================  =====  ======  ===========================================
port                     dir    width   meaning
=======================  =====  ======  ===========================================
``fabP_req_valid``       in     1       command valid
``fabP_req_ready``       out    1       command ready
``fabP_req_write``       in     1       1 write, 0 read
``fabP_req_addr``        in     45      full line address
``fabP_req_key``         in     4       key id
``fabP_req_id``          in     8       transaction id, returned with read data
``fabP_wdat_valid``      in     1       write beat valid
``fabP_wdat_ready``      out    1       write beat ready
``fabP_wdat_data``       in     256     write beat, two per line, beat 0 first
``fabP_rsp_valid``       out    1       read beat valid
``fabP_rsp_ready``       in     1       read beat ready
``fabP_rsp_data``        out    256     decrypted read beat
``fabP_rsp_id``          out    8       the read's transaction id
``fabP_rsp_beat``        out    1       beat index within the line
``fabP_rsp_err``         out    1       1 when the read's key id was invalid
=======================  =====  ======  ===========================================

- Write data comes in the order of the port's write commands, two beats per
  line. A beat is taken only after its write command has been taken, so data may
  be presented early, and ``fabP_wdat_ready`` stays low until then.
- Writes are posted: there is no write response.
- Every read returns two beats on the port that sent it, beat 0 before beat 1.
  Beats of different lines may interleave, and lines may return in any order.
  The transaction id is not interpreted, so ids may repeat.
- The channel of a request is ``fabP_req_addr[2:0]``. Requests of one port are
  taken in order. A port whose next request goes to a busy channel waits, which
  also holds its later requests to other channels.

Channel-controller ports (``ch0_`` to ``ch7_``, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channel ``C`` has the partition's ``ch_`` ports of the next section, wired
straight through under the names ``chC_cmd_valid``, ``chC_rdat_data`` and so on.

Ring ports (``ring_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  ======  ===========================================
port                  dir    width   meaning
====================  =====  ======  ===========================================
``ring_in_valid``     in     1       flit valid
``ring_in_ready``     out    1       flit ready
``ring_in_first``     in     1       first flit of a packet
``ring_in_data``      in     16      flit
``ring_out_valid``    out    1       flit valid
``ring_out_ready``    in     1       flit ready
``ring_out_first``    out    1       first flit of a packet
``ring_out_data``     out    16      flit
====================  =====  ======  ===========================================

Partition ports (``ime_channel``)
---------------------------------

The partition has the parameter ``KEY_SLOTS`` (4, set from the first cell count) and the ports below,
all on ``clk``.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ======  ==========================================
port              dir    width   meaning
================  =====  ======  ==========================================
``clk``           in     1       core clock
``rst_n``         in     1       core reset, active low
``scan_en``       in     1       scan shift enable
``test_mode``     in     1       test mode
``scan_in``       in     8       chain inputs
``scan_out``      out    8       chain outputs
================  =====  ======  ==========================================

Request side (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======  =============================================
port               dir    width   meaning
=================  =====  ======  =============================================
``req_valid``      in     1       command valid
``req_ready``      out    1       command ready
``req_write``      in     1       1 write, 0 read
``req_addr``       in     45      full line address (bits [2:0] are the channel)
``req_key``        in     4       key id
``req_id``         in     10      {fabric port[1:0], transaction id[7:0]}
``wdat_valid``     in     1       write beat valid
``wdat_ready``     out    1       write beat ready
``wdat_data``      in     128     write beat, four per line in command order
``rsp_valid``      out    1       read beat valid
``rsp_ready``      in     1       read beat ready
``rsp_data``       out    128     decrypted read beat
``rsp_id``         out    10      the read's ``req_id``
``rsp_beat``       out    2       beat index, 0 to 3
``rsp_err``        out    1       1 when the read's key id was invalid
=================  =====  ======  =============================================

- The partition takes at most one command every four cycles. ``req_ready`` is
  high in at most one cycle of four.
- A line's four ``rsp`` beats leave in order and are not interleaved with
  another line's. Lines may return in any order.

Configuration and status (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  ======  ==========================================
port                 dir    width   meaning
===================  =====  ======  ==========================================
``cfg_valid``        in     1       register write or ``STATUS`` mark valid
``cfg_ready``        out    1       transfer ready, low in reset
``cfg_addr``         in     5       register (partition registers below)
``cfg_data``         in     128     write data
``sts_overflow``     out    1       sticky: a counter wrapped
``sts_warning``      out    1       sticky: a counter reached 0xC000
``sts_key_error``    out    1       sticky: a request had an invalid key id
``sts_flush_busy``   out    1       a flush is running
``sts_flush_done``   out    1       sticky: the last flush completed
``sts_drop_count``   out    8       dropped fills and returns, saturating
``sts_warn_addr``    out    45      line address captured with the warning
``sts_warn_key``     out    4       key id captured with the warning
``sts_key_enable``   out    15      the enable bits
===================  =====  ======  ==========================================

Channel side (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  ==========================================
port                   dir    width   meaning
=====================  =====  ======  ==========================================
``ch_cmd_valid``       out    1       line command valid
``ch_cmd_ready``       in     1       line command ready
``ch_cmd_write``       out    1       1 write, 0 read
``ch_cmd_addr``        out    42      channel-local line address
``ch_cmd_tag``         out    6       line-store slot of the line
``ch_wdat_valid``      out    1       write beat valid
``ch_wdat_ready``      in     1       write beat ready
``ch_wdat_data``       out    128     ciphertext beat, four per write line
``ch_rdat_valid``      in     1       read beat valid
``ch_rdat_ready``      out    1       read beat ready
``ch_rdat_data``       in     128     ciphertext beat
``ch_rdat_tag``        in     6       the tag of the read command it answers
``ch_meta_valid``      out    1       counter-word access valid
``ch_meta_ready``      in     1       counter-word access ready
``ch_meta_write``      out    1       1 eviction (write), 0 miss (read)
``ch_meta_addr``       out    40      counter-word address (local line [41:2])
``ch_meta_tag``        out    1       miss register of a miss read
``ch_meta_data``       out    64      counter word of an eviction
``ch_fill_valid``      in     1       fill valid
``ch_fill_ready``      out    1       fill ready
``ch_fill_data``       in     64      counter word
``ch_fill_tag``        in     1       the miss tag it answers
``ch_sync_valid``      out    1       write barrier request
``ch_sync_ready``      in     1       write barrier complete
=====================  =====  ======  ==========================================

- ``ch_cmd`` carries commands in the order that lines commit in the intake.
  Write data on ``ch_wdat`` follows the order of the write commands, four beats
  per line, beat 0 first. A line's data beats never leave before its command.
- A read's four ``ch_rdat`` beats come in order, beat 0 first, with the
  command's tag on each, and are not interleaved with another line's. Reads may
  return in any order.
- A counter word holds counter ``s`` (local line bits [1:0] = ``s``) in bits
  [16s+15:16s].
- The counter region is addressed only through ``ch_meta`` and ``ch_fill``.
- ``ch_sync`` is a barrier. The partition raises ``ch_sync_valid`` during a
  flush, after its last eviction and its last write line have been taken. The
  controller raises ``ch_sync_ready`` once every write it took on ``ch_cmd``,
  ``ch_wdat`` and ``ch_meta`` before the barrier is in DRAM.
- A read line is judged as its first beat is taken on ``ch_rdat``. It is the
  answer only if its tag names a read whose ``ch_cmd`` transferred in an
  earlier cycle and that no line has answered yet. A fill is the answer only if
  its tag names a miss register whose miss read transferred on ``ch_meta`` in
  an earlier cycle and that holds no fill yet. Any other read line or fill is
  taken, dropped and counted in ``sts_drop_count``, once per line of four
  beats and once per fill.

Assumptions on the channel controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's channel model keeps these, and the design relies on them.

- Accesses to one address keep their order on each of the two ports: a line
  on ``ch_cmd`` with its data, and a counter word on ``ch_meta``. A read after
  a write to the same line returns the written data.
- The controller moves one 128-bit beat per cycle, read or write.
- The controller is reset with ``rst_n``. Nothing that it took before a core
  reset is answered after it.

Ring protocol
-------------

The ring carries packets of 16-bit flits. The first flit of a packet is the
header, marked by ``first``. Packets enter at ``ring_in``, pass the top's stop
and then the stops of channels 0 to 7, and leave at ``ring_out``. A stop takes a
request addressed to it and sends its response in its place. Any other packet
passes unchanged. A request addressed to no stop leaves unchanged at
``ring_out``.

Header flit:

=========  =====================================================
bits       field
=========  =====================================================
[15:14]    kind: 0 write request, 1 read request, 2 write
           response, 3 read response
[13:10]    stop: 0 to 7 channel, 8 top; 9 to 15 reach no stop
[9:0]      register
=========  =====================================================

- A write request is the header and its data flits, least significant first:
  eight for a key register, one for any other.
- A read request is the header alone.
- A write response is the header (kind 2, same stop and register) and a status
  flit. A read response is the header (kind 3), a status flit and a data flit.
- Status 0 is done. Status 1 is an error, given with nothing written when the
  register does not exist or is read-only, and given when the partition or the
  core domain is in reset (see Resets). Status 2 is an error on a read of a
  write-only register.
- A packet cut short by a new first flit is discarded by the stop that it
  addresses, with no response. Every other stop passes it as it came, so one
  addressed to no stop leaves ``ring_out`` cut short. The new flit starts a
  packet. A stop that leaves reset discards flits until it sees a first flit.
- The ring may hold several packets. A stop answers its requests in order.

Partition registers (stops 0 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ======  ======  =================================================
register        flits   access  content
==============  ======  ======  =================================================
0x000 - 0x00E   8       W       ``KEY[n]``, n = register; error for n >= KEY_SLOTS
0x010           1       RW      ``KEY_ENABLE``: bit n enables slot n. Bits at and
                                above ``KEY_SLOTS`` are ignored and read 0
0x011           1       W       ``CONTROL``: bit 0 starts a flush and is ignored
                                while one runs, bit 1 clears what the last
                                ``STATUS`` read returned (see below)
0x012           1       R       ``STATUS``: bit 0 overflow, bit 1 warning, bit 2
                                flush busy, bit 3 flush done, bit 4 key error,
                                bits [15:8] drop count. A read marks what it
                                returns for the next clear
0x013           1       R       ``WARN_ADDR0``: warning line address [15:0]
0x014           1       R       ``WARN_ADDR1``: [31:16]
0x015           1       R       ``WARN_ADDR2``: [44:32] in bits [12:0]
0x016           1       R       ``WARN_KEY``: key id in bits [3:0]
0x017           1       R       ``SLOTS``: ``KEY_SLOTS``
==============  ======  ======  =================================================

On ``cfg_addr`` the same registers are 0 to 14 (keys), 16 (enable) and 17
(control), and ``cfg_data`` holds the key, or the flit in bits [15:0]. A
transfer with ``cfg_addr`` 18 is the mark of a ``STATUS`` read, with
``cfg_data`` of no meaning. The ring returns the ``sts_`` outputs sampled at
the edge of that transfer, and the partition records those values as seen. The
ring makes no transfer with any other ``cfg_addr`` value or with a key at or
above ``KEY_SLOTS``, so the partition must not be given either. While
``cfg_valid`` is low, ``cfg_addr`` may hold any value.

A ``CONTROL`` write with bit 1 clears only what the last ``STATUS`` read of the
channel returned, and uses up that read:

- Overflow, key error and flush done clear if that read returned them as 1
  and no new such event has come since.
- The warning clears if that read returned it as 1, because any later write of
  a line at 0xC000 or above sets it again.
- The drop count is lowered by the count that the read returned, so drops
  since the read stay counted unless the count stood at 255 at some time
  between the read and the clear.
- Nothing clears if ``STATUS`` has not been read since the last clear.

A clear keeps ``WARN_ADDR0`` to ``WARN_ADDR2`` and ``WARN_KEY``, and a core reset
sets them to 0.

Top registers (stop 8)
~~~~~~~~~~~~~~~~~~~~~~

==========  ======  ======  ======================================================
register    flits   access  content
==========  ======  ======  ======================================================
0x000       1       R       ``SUMMARY``: bits [7:0] overflow of channel 0 to 7,
                            bits [15:8] warning of channel 0 to 7, as the
                            partitions' sticky bits stand
0x001       1       R       ``IDLE``: bit 0 is 1 while the split holds no request
                            and no write data and is owed no write beat
==========  ======  ======  ======================================================

Bits that the register tables do not name read 0 (``STATUS`` [7:5],
``WARN_ADDR2`` [15:13], ``WARN_KEY`` [15:4], ``IDLE`` [15:1] and the rest).

A write is posted once its data beats are taken at the fabric port, but it can
still wait in the split for its partition. A flush covers only the writes that
its partition has taken, so before a planned reset software stops its traffic
to the block, reads ``IDLE`` until bit 0 is 1, and only then starts the flush of
each channel. ``IDLE`` is sampled in the core domain when the ring's read is
performed, so a read that sees 1 after the traffic has stopped stays true.

Ordering and collisions
-----------------------

==========================================  =================================================
case                                        outcome
==========================================  =================================================
Same line, two fabric ports                 Taken in the order that the split grants them.
                                            Which port is first is free. After both, the
                                            line holds the later write, and a read returns
                                            either the data before or after a write it
                                            raced, consistent with that order.
Read after write, one port, same line       The read returns the written data.
Two lines on one counter word               Both keep their order. Each bumps its own
                                            counter. A later request to the same set waits
                                            while a miss on that set is pending.
Hit behind a pending miss, other set        Passes the miss, with two limits. No
                                            request is taken while both miss
                                            registers hold misses (a read hit then
                                            waits for a fill) or while a fill waits
                                            for its replay. A write waits while any
                                            write miss is pending, on any set,
                                            because write data are used in command
                                            order.
Any request to a set with a pending miss    Waits in the intake until the miss is replayed.
Miss with a dirty victim                    The victim's word leaves on ``ch_meta`` as a
                                            write before the miss read.
Ring write racing traffic                   A key or enable takes effect for requests
                                            looked up after the write. Which requests in
                                            flight see it is free, so software changes a
                                            slot only while no request uses it.
Flush                                       Requests are not taken while it runs. Every
                                            dirty counter word is written on ``ch_meta``,
                                            then ``ch_sync`` completes, then flush done.
                                            A write still held in the split when the
                                            flush starts waits until it ends and is not
                                            covered by it (see ``IDLE``).
==========================================  =================================================

Resets
------

==================  ==============================================================
reset               effect
==================  ==============================================================
``rst_n`` alone     Every core control register of the block and of the
                    eight partitions is reset. Data registers that are read
                    only with their valid are not (the partition's response
                    register keeps ``rsp_data``, ``rsp_id``, ``rsp_beat`` and
                    ``rsp_err`` unknown until its first beat). Keys and
                    enables clear. Outstanding reads, fills and write lines
                    are lost, which the controller shares. After the reset
                    ends the intake marks the 256 counter-cache sets invalid
                    before ``req_ready`` rises, which it does within 270
                    cycles after the partition's ``rst_n`` rises and within
                    300 cycles after the block's. A flush asked for during
                    the sweep runs after it, and ``req_ready`` then rises
                    once the flush is done. The ring keeps passing and
                    answering packets however long the reset lasts. A ring
                    access to a channel whose partition is in reset, or goes
                    into reset while the access waits, completes with status
                    1 during the reset, within a few ring cycles. Stop 8
                    answers the same way in the block's core reset.
``ring_rst_n``      Ring stops and the ring halves of the bridges are reset.
alone               ``ring_in_ready`` is low during the reset. Core-side state,
                    keys included, is kept. A write whose handshake was under way
                    completes in the core domain or not at all.
both                As each alone.
==================  ==============================================================

Minimum reset lengths: ``rst_n`` low for 8 ``clk`` cycles, and ``ring_rst_n``
low for 4 ``ring_clk`` cycles, in both modes. No port takes a transfer while the
logic behind it is in reset.

A register write that a core reset cuts is never performed after the reset.
A write performed just before the reset may still be answered with status 1,
or with 0 if its acknowledge was seen first. Either way the reset clears what
it wrote.
