Integration notes
=================

Oxlip-IME (``oxlip_ime``) is a hard block of about 800 x 380 um that encrypts
the lines between four 256-bit fabric ports and eight LPDDR5X-6400 channel
controllers. It contains eight copies of the channel partition ``ime_channel``
and runs on ``clk`` (800 MHz) with a 100 MHz register ring on ``ring_clk``. These
notes are for the owner of the chip's top level. The ports and registers are
specified in *Oxlip-IME interface*, and the design in *Oxlip-IME
specification*.

Views
-----

==========================  ===================  ==========================================
view                        levels               notes
==========================  ===================  ==========================================
GDS                         top and partition    the top's GDS has the partitions merged
LEF                         top and partition    abstract with pins, blockages and the M9
                                                 mesh
Liberty                     top and partition    slow (SS 0.63 V 100 C), typical and fast
                                                 (FF), each from extracted wires in a
                                                 session with one corner loaded
Verilog netlist             top and partition    with scan stitched
SPEF                        top and partition    extracted from the final layout
SDC                         top and partition    one per mode, ``func`` and ``shift``
technology set-up script    all                  builds the ASAP7 views without SLVT
Vt mix report               top and partition    instance count per Vt, zero SLVT
==========================  ===================  ==========================================

The Makefile builds every view from a clean checkout: ``make channel_final
channel_views`` for the partition (in ``build/ime_channel/views``) and ``make
top_handoff`` for the top (in ``build/oxlip_ime/views``, with the GDS in
``build/oxlip_ime/final.gds``). The SRAM macros have
typical Liberty views only, so the timing that rests on them is an estimate.

Pins
----

=======  =====  ========================================================================
edge     pins   content
=======  =====  ========================================================================
north    2,346  ``fab0_`` to ``fab3_`` from west to east (586 each), ``clk`` and
                ``rst_n`` at the middle
south    3,952  ``ch0_`` to ``ch7_`` from west to east (494 each), each group under its
                partition
west     60     ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``,
                ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
east     0
=======  =====  ========================================================================

The exact pin positions and layers are in the LEF. The block routes signals on
M1 to M7, with supply straps on M7 too, and carries its supply mesh on M8 and
M9, so no signal of the chip passes over it. The keep-out (45 x 45 um, centred at 319.7, 190.1 in block
coordinates) is reserved for the die's voltage and thermal monitor. It holds no
cells of the block, the block's signals cross it only on M7, and the M7 supply
straps and the M8 and M9 mesh pass over it.

Clocks and resets
-----------------

==============  ===============================================================
pin             requirement
==============  ===============================================================
``clk``         1.25 ns in ``func``, 10 ns in ``shift``. The Liberty view gives
                the insertion delay to balance the channel controllers and the
                fabric against.
``ring_clk``    10 ns in both modes, with no phase relation to ``clk``.
``rst_n``       Low for at least 8 ``clk`` cycles. Assertion and release may be
                asynchronous. It must be the core-domain reset of the fabric
                ends and of the channel controllers too.
``ring_rst_n``  Low for at least 4 ``ring_clk`` cycles, independent of
                ``rst_n``.
==============  ===============================================================

In ``test_mode`` the reset synchronizers are bypassed, so the tester must change
the reset pins away from clock edges. In functional use ``scan_en`` and
``test_mode`` are tied to 0.

After ``rst_n`` rises, the partitions take requests again after their counter
caches have been swept, within 300 cycles.

The constraints budget the chip's side of each port as follows (``func``, input
and output delay from the clock at the block's pin):

========================  ===========
ports                     budget
========================  ===========
``ch*``                   440 ps
``fab*``                  625 ps
``ring_in*``,             4.5 ns
``ring_out*``
========================  ===========

Channel controllers
-------------------

The block relies on the following, and the testbench's channel model keeps it:

- Accesses to one address keep their order on each of the two ports, a line on
  ``ch_cmd`` with its ``ch_wdat`` data, and a counter word on ``ch_meta``. A read
  after a write to the same line returns the written data.
- The controller moves at most one 128-bit beat per cycle, read or write, and
  the four beats of a read line come in order without another line's between
  them.
- The controller is reset with ``rst_n`` and answers nothing that it took before
  a core reset.
- ``ch_sync`` is a write barrier. When ``ch_sync_valid`` is high, the controller
  raises ``ch_sync_ready`` only once every write that it took on ``ch_cmd``,
  ``ch_wdat`` and ``ch_meta`` before the barrier is in DRAM.
- ``ch_meta_addr`` is a counter-word address (local line bits [41:2]). The
  controller maps it into the channel's reserved counter region, which needs
  8 bytes for every 256 bytes of protected memory (1/32).

Software rules
--------------

The register map is in *Oxlip-IME interface* (sections Partition registers and
Top registers). Stops 0 to 7 are the channels and stop 8 is the top.

Start-up:

1. Clear the counter region of every channel by a path that writes DRAM
   directly, before the first key is enabled. The engine reads counters as they
   stand.
2. Write ``KEY[n]`` for the slots in use, then ``KEY_ENABLE``, on every stop.

Counter warning. The status has no interrupt, so software polls ``SUMMARY``
(bits [15:8] warning, [7:0] overflow). Writes to one line can reach the wrap
81.9 us after the warning at the earliest, and the polling interval plus the
handling must stay below that.

1. Read ``STATUS``, ``WARN_ADDR0`` to ``WARN_ADDR2`` and ``WARN_KEY`` of the
   channel.
2. Re-encrypt the line, or the region it belongs to, under a new key (read it
   with the old key id, write it with the new one).
3. Write ``CONTROL`` bit 1 to clear the sticky status. Only the first warning
   is captured, so a line that crossed the threshold meanwhile is captured at
   its next write after the clear.

The threshold is absolute, not per key. A line moved to a new key at counter
``c0`` must be moved again before its counter returns to ``c0``, and its next
warning comes only ``c0 - 0xC000`` writes before that. Software keeps a record
of the counter at each move, and also uses it to recognise an overflow that
follows a move, which repeats nothing. Any other overflow means that keystream
was repeated on that channel.

Planned core reset:

1. Stop fabric traffic and wait for the outstanding reads.
2. On every channel stop, read ``STATUS``, clear it (``CONTROL`` bit 1) and start
   a flush (``CONTROL`` bit 0).
3. Poll ``STATUS`` until flush done is set and flush busy is clear on every
   channel.
4. Assert ``rst_n``. Keys may be loaded again after it.

Unplanned core reset. Every key that was loaded at the time must never be loaded
again, because dirty counters were lost. Write new keys into every slot before
enabling it, also because a key write cut by the reset may have been performed
after it.

Ring reset. Core state and keys are kept. A request that got no response is
sent again, which is safe because every register write is idempotent.

Power
-----

The block's supply is the M9 mesh, with M8 below it. The M9 straps are 1.6 um
wide and run north to south, VDD and VSS alternating every 10.8 um (VDD at
x = 22.68 + 21.6 k, VSS at x = 11.88 + 21.6 k). We assume that the chip feeds
the mesh from bumps on a regular grid, to be confirmed by the chip's package
plan:

- each rail has a bump every 43.2 um in x and y, VDD from (22.68, 21.6) and
  VSS from (33.48, 43.2), so the two rails form a checkerboard;
- each bump lands on an M9 strap of its rail, and its 16 um pad is taken as
  three feed points 6 um apart along the strap.

That gives 162 VDD and 144 VSS bumps. ``scripts/bump_sources.py`` writes these
feed points for the sign-off's IR analysis. The block's static IR limit of
2.5% at the top is analysed from them, and 0.5% is kept inside each partition,
fed at its M6 supply pins, 3.0% per rail in all. A sparser bump grid raises
the top's drop.
