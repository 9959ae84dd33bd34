Integration notes
=================

Oxlip-IME (``oxlip_ime``) is a hard block of 799.632 x 380.160 um that
encrypts the lines between four 256-bit fabric ports and eight LPDDR5X-6400
channel controllers. It contains eight copies of the channel partition
``ime_channel`` (``u_chan0`` to ``u_chan7``, west to east along the south
edge) and runs on ``clk`` (800 MHz) with a 100 MHz register ring on
``ring_clk``. These notes are for the owner of the chip's top level. The ports
and registers are specified in *Oxlip-IME interface*, and the design in
*Oxlip-IME specification*.

Both levels are signed off at commit 8dd33e7 by run 76, ``make signoff`` on a
clean checkout with an empty ``build/`` (*Ring, status and drop defects* in
the run records). Its RTL mends the ring handshake across resets, the status
clear and the drop rules of release 1.0 (commit b67c7f0, *Release 1.0* in the
run records), and its layouts carry the designed clock trunk. The views of
these layouts are those of run 78 (``make handoff``, 30 files with a checked
manifest). Every figure below names the run that made it. Figures of runs 45
to 55 are release 1.0's and were not measured again on the new layouts unless
a later run is named.

Views
-----

``make handoff`` builds both levels to GDS and writes the views into
``build/handoff/ime_channel`` and ``build/handoff/oxlip_ime``. On a checkout
whose ``build/`` is empty it runs the whole flow, the partition first.

=================  ====================================  ============================================
view               files (each level)                    made from
=================  ====================================  ============================================
GDS                ``LEVEL.gds``                         the final DEF, streamed with the cell
                                                         layouts. The top's has the partition's
                                                         layout merged into its eight copies.
LEF abstract       ``LEVEL.lef``                         the final database: signal pins, supply
                                                         pins (partition M6, top M9) and
                                                         obstructions over every layer in use. The
                                                         top's has the keep-out opened.
Liberty            ``LEVEL_SS.lib``, ``_TT``, ``_FF``    the final database and its extraction, one
                                                         session per corner with only that corner
                                                         loaded, from the ``func`` constraints
                                                         without ``set_driving_cell``
netlist            ``LEVEL.v``                           logic only, scan stitched
netlist for LVS    ``LEVEL_physical.v``                  every instance, taps, fill and decap
                                                         included, with supply pins
SPEF               ``LEVEL_SS.spef``, ``_TT``, ``_FF``   the final layout's extraction (see below)
SDC                ``LEVEL_func.sdc``, ``LEVEL_shift``   the constraints of each mode
technology         ``setup_platform.sh``,                the script that builds the set-up without
                   ``platform_views.txt``                SLVT from the installed ASAP7 kit, and the
                                                         list of its output with checksums
Vt mix             ``vt_mix_LEVEL.txt``                  the final DEF
manifest           ``build/handoff/manifest.txt``        every file above with size and sha256, the
                                                         commit and the run
=================  ====================================  ============================================

The manifest script checks the hand-off before it writes anything. It fails on
a missing or empty view, a LEF without its supply pins, obstructions or
signal pins, a Liberty file whose library is not named for its level and
corner, an SLVT file in the set-up's list, a top GDS whose partition cell is
empty or placed other than eight times, and a file that no view names. The
bad-input test (``make handoff_bad_input``) shows each of these failing on a
damaged copy.

Points the views do not show by themselves:

- The flow extracts with one RC rule set, the kit's only one. The three SPEF
  files of a level are therefore the same extraction: the top's are one file
  copied, and the partition's were extracted again in each corner's view
  session and agree except for rounding in the last digit and the numbering
  of a few internal nodes. Corners differ in cell delay only, not in wire
  RC.
- The SRAM macros have typical Liberty views only. Every timing, power and IR
  figure that includes them is an estimate. The partition's constraints
  derate their cell delays by 10% (early 0.90, late 1.10) at every corner.
- The SDC files read the sign-off tool's SDC procedures (``source
  /opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which gives the register
  whose clock arrives nearest the mean as the reference pin of every port
  delay. The chip's flow needs that file or a reference pin of its own.
- The final DEFs of run 46 equal those of run 45 byte for byte, and both
  levels' GDS files are streamed from them with the same cell layouts. A GDS
  file carries the date of its writing, so its checksum differs from one
  build to the next.

Pins
----

Every port budget is the chip's share of the cycle at the block's pin, counted
from the mean clock arrival at the top level's own registers, those outside
the partitions. The minimum delay
is 0 at every port, so each side meets hold with its own paths.

=======  =====  =====  ======================================  =========  ==========
edge     pins   layer  content                                 ``func``   ``shift``
=======  =====  =====  ======================================  =========  ==========
north    2,346  M5     ``fab0_`` to ``fab3_`` west to east     625 ps     2 ns
                       (586 each), ``clk`` and ``rst_n`` at
                       the middle
south    3,952  M5     ``ch0_`` to ``ch7_`` west to east (494  440 ps     2 ns
                       each), each group under its partition
west     60     M4     ``ring_in_*``, ``ring_out_*``,          4.5 ns     2 ns
                       ``ring_clk``, ``ring_rst_n``
                       ``scan_in[8:0]``, ``scan_out[8:0]``,    see below  2 ns
                       ``scan_en``, ``test_mode``
east     0
=======  =====  =====  ======================================  =========  ==========

The resets have no input delay. Their assertion is bounded by one core period
(1.25 ns) from the pin to the clear pins of the two synchronizers, with no
hold check. In ``func`` the scan outputs are false paths and ``scan_in[7:0]``
take the fabric budget, ``scan_in[8]`` the ring budget.

The partition's own pins are for the hard macro and need nothing from the
chip: 567 on its north edge and 494 ``ch_`` pins on its south edge, all on M5,
with its supply pins on M6.

Supply and bumps
----------------

The block's supply pins are its M9 straps, 1.6 um wide and running north to
south over the whole height. VDD and VSS alternate every 10.8 um (VDD centred
at x = 22.68 + 21.6 k, VSS at x = 11.88 + 21.6 k). M8 below carries the other
direction of the mesh. No signal of the chip may pass over the block.

We assume that the chip feeds the mesh from bumps on a regular grid. The
package plan must confirm it, because the IR figures below rest on it:

- each rail has a bump every 43.2 um in x and y, VDD from (22.68, 21.6) and
  VSS from (33.48, 43.2), so the two rails form a checkerboard (162 VDD and
  144 VSS bumps);
- each bump lands on an M9 strap of its rail, and its 16 um pad is taken as
  three feed points 6 um apart along the strap.

``scripts/bump_sources.py`` writes these feed points for the sign-off's IR
analysis. A sparser grid raises the top's drop.

Keep-out
--------

The keep-out is reserved for the die's voltage and thermal monitor. It is
45 x 45 um, from (297.180, 167.580) to (342.180, 212.580) in block
coordinates (centre 319.68, 190.08). The block places no cell in it and has
placement and M1 to M6 routing blockages over it. The floorplan check of run
45 found no cell and no wire, patch or via on M1 to M6 inside it.

Crossing rule: the block's signals cross the keep-out only on M7, the M7
supply straps (0.544 um, a VDD and VSS pair every 10.8 um) cross it, and the
M8 and M9 mesh passes over it. The chip's monitor and its wiring must stay on
M1 to M6 inside the keep-out. The top's LEF opens exactly that window on M1 to
M6 and on the threshold-voltage layers, and keeps M7 to M9 obstructed over
it. How the chip's wires reach the monitor is not settled here, because every
layer around the window belongs to the block.

Clocks
------

==============  ================  ====================================================
clock           period            source and reach
==============  ================  ====================================================
``clk``         1.25 ns (func),   north edge middle. The top's tree feeds the band
                10 ns (shift)     and the eight partition ``clk`` pins, and each
                                  partition has its own tree.
``ring_clk``    10 ns             west edge, along the ring strip to the nine stops.
                                  No phase relation to ``clk``.
==============  ================  ====================================================

Both modes use 35 ps of setup and 10 ps of hold uncertainty and 5% OCV
(early 0.95, late 1.05 on cells and nets). The chip adds its own uncertainty
for jitter outside the block.

Insertion delay from each level's clock pin to its registers, as its Liberty
view gives it (rising edge, 0 ps input transition, in ps, views of run 46,
read by ``scripts/clock_insertion.py``):

============  ======  ==================  ==================  ==================
level         clock   SS min to max       TT min to max       FF min to max
============  ======  ==================  ==================  ==================
top           clk     745.6 to 848.9      532.2 to 603.5      408.7 to 462.7
top           ring    618.0 to 648.0      448.9 to 470.2      349.8 to 366.5
partition     clk     354.8 to 421.4      253.1 to 300.0      194.3 to 229.9
============  ======  ==================  ==================  ==================

The top's figures include the partitions' own trees. The chip must balance
the clocks of the fabric ends and the channel controllers against the top's
``clk`` figures (about 797 ps at SS, 568 ps at TT and 436 ps at FF in the
middle of the range), and the ring's master against the ``ring_clk``
figures. The port budgets above assume that balance.

The top balances its partitions' ``clk`` pins against the insertion delay of
the partition's view. Arrival of the rising edge at the eight ``clk`` pins on
the final top layout, with the 5% derates, in ps (``make
partition_clock_arrival``, run 46):

======  ===============  ===============  ======================
corner  early            late             spread of late arrival
======  ===============  ===============  ======================
SS      376.1 to 394.2   422.7 to 443.4   20.7
TT      268.1 to 282.5   301.3 to 318.1   16.8
FF      205.8 to 218.4   231.3 to 245.9   14.6
======  ===============  ===============  ======================

A partition's registers therefore clock ahead of the band's mean arrival,
which the partition's channel inputs budget for (*Partition timing budgets*).

Flat timing across both levels (run 51, on run 45's sign-off views, with
each partition copy's parasitics) met setup by +15.0 ps at SS and hold by
+4.2 ps at FF over all paths, and setup by +58.4 ps and hold by +8.3 ps on
the paths across a partition's pins. Its port budgets count from the
register nearest the mean clock arrival over the top's own registers (19,094
on ``clk``), as the top's sign-off takes them with each partition as a
macro. Over every register, the partitions' included, that mean lands
inside ``u_chan0`` and moves every top port's reference earlier: run 45's
flat timing read -36.3 ps of setup on ``fab3_rsp_data[10]`` and -0.3 ps of
hold on ``fab3_req_addr[9]`` that way, both paths of the top alone.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer per domain. The core reset passes a second
synchronizer in each partition.

==============  ==============  ========================================================
pin             shortest pulse  a reset of this domain alone
==============  ==============  ========================================================
``rst_n``       8 ``clk``       clears every core control register of the top and of
                cycles          the partitions, keys and enables included. Data
                                registers read only with their valid are not cleared.
                                Outstanding reads, fills and write lines are lost. The
                                ring keeps passing and answering packets however long
                                the reset lasts. An access to a channel in reset, or
                                one that the reset cuts, gets status 1 within a few
                                ring cycles, and a cut write is not performed after
                                the reset.
``ring_rst_n``  4 ``ring_clk``  clears the ring stops and the ring halves of the
                cycles          bridges. Core state and keys are kept, and a write whose
                                handshake was under way is performed in the core domain
                                or not at all.
==============  ==============  ========================================================

``rst_n`` must also reset the fabric ends and the channel controllers, which
must answer nothing that they took before a core reset. In ``test_mode`` the
synchronizers are bypassed, so the pulse reaches the registers as it is and
the tester must change the reset pins away from clock edges.

At power-up both resets are held low until the supplies are stable and both
clocks have run for at least the pulse lengths above. They may then be
released in either order, because a ring access to a core in reset completes
with status 1. After ``rst_n`` rises the partitions sweep their counter
caches and take requests again within 300 cycles (278 in the bench run of run
45). Software then clears each channel's counter region and loads the keys,
as described under Software rules.

Scan
----

=========  ============  =================================================  ==========
chain      clock         path                                               flops
                                                                            (segments)
=========  ============  =================================================  ==========
0          ``clk``       top segment 0, then chain 0 of ``u_chan0`` to      10,690
                         ``u_chan7``, to ``scan_out[0]`` on the west edge
4, 6       ``clk``       the same for chain c                               10,690
1, 3       ``clk``       the same for chain c                               10,691
2          ``clk``       the same for chain c                               10,698
5, 7       ``clk``       the same for chain c                               10,699
8          ``ring_clk``  the ring stops and the ring halves of the          1,903
                         bridges, top only
=========  ============  =================================================  ==========

A partition has eight chains of its own (1,039 flops in chains 2, 5 and 7,
1,038 in each other, 8,307 in all), and the top's segments hold 2,386 or
2,387 flops (the stitchers' reports of the run 45 layouts). Every chain starts and ends on the west edge.
ASAP7's scan flop has only an inverted output, so every flop inverts the
data that it passes on, and the test program must take each chain's parity
from the netlist.

Shift runs at 100 MHz on both clocks with ``scan_en`` = 1 and ``test_mode`` =
1 (the ``shift`` constraints). In functional use both pins are tied to 0.
``scan_en`` drives the test enable of every clock gate. The shift mode met
+876.6 ps setup and +4.2 ps hold at the top and +6,732.6 ps setup and +7.6 ps hold in the
partition (sign-off of run 45). Run 45 shifted a pattern and its complement
through the partition's eight chains on its final netlist and through the
top's nine chains with the partition's netlist in all eight copies
(``make scan_shift`` and ``make scan_shift_top``, see *Own checks*), and the
floorplan check traced every chain through all eight partitions.

Power
-----

Power is the throughput workload (2:1 reads to writes at 102.5 GB/s) at TT,
from the sign-off's power analysis. The partition's figure comes from its own
bench's workload window, and the block's from the top's workload with each
partition copy at that figure:

==================  ==========  ===========  ====================================
level               power (mW)  SRAMs (mW)   run
==================  ==========  ===========  ====================================
partition, each     36.83       24.27        45, the partition's sign-off
top, its own cells  16.08       none         50, the block's figure less the eight
                                             partitions
block               310.74      194.1        50, the top's sign-off, eight
                                             partitions at 36.83 each
==================  ==========  ===========  ====================================

The SRAM figures come from their typical-only Liberty views and are
estimates.

Static IR drop is shared out between the levels, in percent of the 0.7 V
supply:

==============================  =====  =======================================  ============
level                           limit  measured                                 run
==============================  =====  =======================================  ============
partition, from its M6 pins     0.5%   0.42% (2.96 mV)                          45
top, from the bump points       2.5%   2.05% on VSS (14.3 mV) at the middle     50
                                       node of ``u_chan5``, 1.54% on VDD
together                        3.0%   2.47%                                    45 and 50
==============================  =====  =======================================  ============

The sign-off's analysis of the top draws each partition copy's whole current
at a single M1 node in its middle, while the partition takes it from its M6
straps over its whole area, so the top's figure overstates the drop. The top's own cells read 1.48% on VSS and 0.65% on VDD (run 50's
analysis, ``make ir_split_cells``).

Open items
----------

Both levels are signed off by run 76, one ``make signoff`` on a clean
checkout of commit 8dd33e7, in which both sign-offs passed and the own checks,
flat timing among them, passed too. ``make handoff`` on layouts byte for byte
the same wrote its views (run 78). No release run has been made on them.
Release 1.0 (run 55 on commit b67c7f0, with its release runs 48 and 53 and its
views of run 54) has the RTL before the mends of the ring handshake, the status
clear and the drop rules. The list of open items (``tb/pending``) holds one
aim of the clock trunk (the partitions level with the band within 10 ps at
FF), which no check of the sign-off judges.

Also not checked for this hand-off:

- LVS of ``LEVEL_physical.v`` against the GDS. The sign-off's LVS (runs 45
  and 55, clean at both levels) compared its own netlist.
- The Liberty views against flat timing of the chip. Flat timing of the
  block alone passed in runs 51 and 55, on the sign-off's views.
- The bump plan, which is an assumption until the package plan confirms it.
- The monitor's connections through the keep-out.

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
81.9 us after that line crosses 0xC000 at the earliest, and the polling
interval plus the handling must stay below that.

1. Read ``STATUS``, ``WARN_ADDR0`` to ``WARN_ADDR2`` and ``WARN_KEY`` of the
   channel.
2. Re-encrypt the line, or the region it belongs to, under a new key (read it
   with the old key id, write it with the new one).
3. Write ``CONTROL`` bit 1. The clear removes only what the read of step 1
   returned, so an overflow or key error that came after that read stays set
   for the next poll. Only the write that sets the warning is captured, so a
   line that crossed 0xC000 while the warning was set is captured no earlier
   than its first write after the clear. Its 81.9 us ran from its own
   crossing, so it is reported late.

The threshold is absolute, not per key. A line moved to a new key at counter
``c0`` must be moved again before its counter returns to ``c0``, and its next
warning comes only ``c0 - 0xC000`` writes before that. Software keeps a record
of the counter at each move, and also uses it to recognise an overflow that
follows a move, which repeats nothing. Any other overflow means that keystream
was repeated on that channel.

Planned core reset:

1. Stop fabric traffic and wait for the outstanding reads.
2. Read ``IDLE`` on stop 8 until bit 0 is 1, so that no posted write still waits
   in the split.
3. On every channel stop, read ``STATUS``, clear it (``CONTROL`` bit 1) and start
   a flush (``CONTROL`` bit 0).
4. Poll ``STATUS`` until flush done is set and flush busy is clear on every
   channel.
5. Assert ``rst_n``. Keys may be loaded again after it.

Unplanned core reset. Every key that was loaded at the time must never be loaded
again, because dirty counters were lost. Write new keys into every slot before
enabling it.

Ring reset. Core state and keys are kept. A request that got no response is
sent again, which is safe because every register write is idempotent. A
``STATUS`` read that got no response may still have marked the status as
seen, so it is read again before the next clear.
