Ring, status and drop defects
=============================

Four faults of the RTL broke rules of *Oxlip-IME interface*, the
specification and *Partition units*: the ring stopped through a core reset, a
ring reset cleared a held request that the core half could still take, the
documented status clear erased an overflow that software had not seen, and
answers to requests that the controller had not taken were used. Each was
mended at its cause, each got a test in the partition bench or the top bench
that fails on the RTL before the mend, and both levels were laid out again by
a new run of the flow. No ECO script or patch was needed. The RTL before the
mends is commit 58e4f59; the mends are commit d7035c2, with the check of the
held request strengthened in commit 8dd33e7.

Causes and mends
----------------

Ring access cut by a core reset. The bridge's ring half left its wait only on
the acknowledge, which a core half in reset never raises, and the stop holds
its input while it waits, so the whole ring fell silent for the rest of the
reset. The ring half now also leaves the wait, with status 1, when it sees
the core domain in reset. A first version let the core half take requests
two cycles after its reset and failed the top bench's existing eight-cycle
reset sweep (``reset 32 cycles into a write: error status but the write
landed``): the ring half had raised a request on an alive level from before
a short reset, then read the late low level as a reset and answered status 1,
while the core half, already out of reset, performed the write. The core half
now keeps alive low for 31 ``clk`` cycles after its reset and then until it
has seen the request low, and takes no request raised before that, so a cut
write is never performed after the reset.

Held request through a ring reset. The stop's register number and write flag
were reset by ``ring_rst_n`` while only the data were held, and a core half
that leaves its reset just before the ring reset acts took them as they
changed. They now have no reset and load only outside the ring reset. The
bridge asserts that the held fields do not change at a ``clk`` edge where the
synchronized request is high, over the last two edges.

Status clear. ``CONTROL`` bit 1 cleared every sticky bit and the drop count,
whatever software had read. A ``STATUS`` read is now also a ``cfg``
transfer at address 18, which records what was returned, and the clear
removes only that: overflow, key error and flush done only if no new event
came after the read, the warning if it was read, and the drop count by the
count read.

Stray answers. The read path looked up a line's slot only when its first
beat reached the head of the ``ch_rdat`` input queue and folded in later
``ch_cmd`` transfers, so a line sent before its command and queued behind
another read was used. A line is now judged as its first beat is taken, and
the verdict travels with the beats. The intake expected a fill once the miss
read was loaded into the ``ch_meta`` register, not once it was transferred;
it now waits for the transfer.

Tests
-----

Each test was run on the RTL before the mend (commit 58e4f59, with the
bench files and, for the ring reset case, the assertion copied in) and fails
there:

- Core reset of 1,100 cycles during a ring access to stops 0 to 2 (top,
  ``core_reset``): ``write of register 00000000 on stop 0 cut 9 ring cycles
  after its header not answered within 28 ring cycles``.
- Cut ``KEY_ENABLE`` write (top, ``core_reset``): ``reset 0 cycles into a
  write of 0003 answered with status 0: KEY_ENABLE reads 0003``.
- Held request through a ring reset (top, ``ring_reset``): ``Assertion failed
  in ...g_channel[0].u_bridge.held_request_stable``.
- Overflow kept through a clear (top, ``keys``): ``channel 5 STATUS reads 0000
  after a clear that followed an overflow, expected 0001``.
- The same at the partition's pins, with a clear without a read, a later key
  error and the drop count (partition, ``counters``): ``sticky status fell
  without a clear that removes it: ovf 1 to 0, warn 1 to 0``.
- Return before its command, 20 rounds over 17 slots (partition, ``stray``):
  ``read id 005 line 000000000cb5 key 0 beat 0: data 3a3c6b94..., expected
  64d16535...``, in 12 of the 20 rounds.
- Fills before the miss read is taken, 16 rounds (partition, ``stray``):
  ``fills of tag 0 and 1 while the miss read of tag 0 was offered alone: drop
  count rose by 1, expected 2``.

The partition bench has a twelfth run (``stray``), whose controller model
can answer a request that it has not taken. On the mended RTL all 12 runs of
each bench pass. The sign-off measured 33.1 s of simulation for the top
bench's 12 runs in run 75 and 27.2 s in run 80 (``rtl_simulation_s``), and
single runs on a loaded machine reached 38 s together, near the 40 s that the
bench is held to.

Layouts
-------

Runs 69 to 74 were made in a clean clone of the mended branch (commits
d7035c2 and a13c5e0). The partition's flow (run 69) met timing with margin
after the read path's verdict moved to the ``ch_rdat`` input: +56.7 ps of
setup, with 1,521 hold buffers in 33,824 placed cells (1,348 in 33,363 in
run 58). Its whole sign-off on that layout (run 72) passed 28 checks and
failed only ``record``, whose cell area moved from release 1.0's figures
(5,724.3 against 6,114.6 um2): setup +70.5 ps, hold +10.3 ps, 36.11 mW, clock
2.163 mW, IR 0.43%.

.. image:: images/ime_channel_routed_run69.png

The top's flow (run 70) ended at +9.8 ps of setup, but the sign-off's slack
(run 71) failed on two fabric port 0 write-data ends:

::

   FAIL  slack        41 of 42 items passed, 645 s
           fail setup/func/SS: -0.002614 ns (at least 0), fab0_wdat_data[219] to
           u_split.g_port[0].u_beat.main_data_n[219]$_DFF_P_/D; 2 of 46548 endpoints miss

The flow's final report gave the same path +12.1 ps. The port budgets count
from the mean arrival over the top's registers, and on the sign-off's
extraction that reference lay 16.8 ps later (548.5 against 531.7 ps), while
the path itself, a chain of eight buffers from the pin to the beat register,
was 8 ps slower. The ECO stage's two setup passes kept margins of 10 and 5 ps.
They now keep 20 and 15 ps (commit a13c5e0), and the flow was run again from
that stage (run 73): +17.4 ps at the flow's final report and +8.3 ps of setup,
+6.9 ps of hold in the sign-off's slack (run 74).

=============================  =========  =========
figure                         run 70/71  run 73/74
=============================  =========  =========
flow setup, final (ps)         +9.8       +17.4
flow hold, final (ps)          +10.2      +10.2
sign-off setup, SS (ps)        -2.6       +8.3
sign-off hold, FF (ps)         +7.8       +6.9
=============================  =========  =========

On run 73 the trunk puts the partitions' ``clk`` pins 268.4 to 273.9 ps after
the block's at SS, inside the 300 ps aim, and the partitions' registers -6.0
to -0.0 ps from the band's mean at SS and +6.7 to +11.2 ps at FF, so the
four western partitions still miss the 10 ps aim at FF
(``final_trunk.rpt``).

.. image:: images/top_routed_run73.png

.. image:: images/top_trunk_run73.png

Mutant survivors
----------------

The partition's mutant check in run 76 caught 27 of 30 in the draw over all
modules and 18 of 20 in control logic. Survivors 2, 9 and 13 are the three of
release 1.0's runs, with no effect at any output (*Mutants* in the run
records). Two are new to this draw:

- 112 (control), ``new_writes`` in the line store held at 0, so that every
  keystream and ciphertext word passes the skid and reaches its bank a cycle
  later. No data are lost, because the consumer yields whenever it wants the
  skid word's bank, but a lone read hit registers its first ``rsp`` beat on
  edge 20 instead of 19, which the bound of 20 still allowed. The
  ``latency`` run now also requires the specification's 19 edges for every
  lone read (commit 86f6301) and fails on the mutant: ``read id 040 line
  000000000005 key 0 beat 0: first beat registered 20 cycles after the
  request, 19 for a lone read``.
- 92 (control), bit 2 of the flush index inverted at the default input of
  its multiplexer. That input is used only outside the walk's wait, test and
  evict states, and a walk always passes read, capture and test, so the bit
  is wrong only in the capture state, where no logic reads the index. It has
  no effect at any pin and gets no test.

Run 77 is the partition's whole sign-off again with that bench, on the same
layout in another clean clone (commit 86f6301): 28 checks passed and
``record`` failed only because that clone holds release 1.0's committed
figures. Mutants 27 of 30 and 19 of 20, with 2, 9, 13 and 92 surviving.

Run 76: make signoff on a clean checkout
----------------------------------------

Run 76 is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of commit
8dd33e7 with an empty ``build/``, alone on the machine from 03:29 to 05:30
UTC. It rebuilt both levels to GDS (layouts byte for byte those of runs 69
and 73: the same ``final.def`` checksums) and passed every step:

::

   PASS channel_layout (99 s)
   PASS top_layout (346 s)
   PASS channel_signoff (631 s)
   SIGNOFF PASS ime_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oxlip_ime: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   15 passed, 0 failed

The record check wrote the figures to ``runs/signoff.csv`` (committed from
that run, not compared). The own checks: floorplan 22 of 22 and 24 of 24
items, Vt mix (0 SLVT, RVT 96.4% and 87.8%), scan shift 10 of 10 and 11 of 11
chains' items, both four-state runs, keystream latency 13 cycles on three
seeds, the latency check, the IR split (0.433% + 2.008% = 2.441%) and flat
timing 32 of 32 items:

::

   PASS setup/func/SS: worst slack 8.5 ps, total negative 0.0 ps
   PASS setup/func/SS/boundary: worst slack 70.0 ps across a partition's pins
   PASS hold/func/FF: worst slack 7.4 ps, total negative 0.0 ps
   PASS hold/func/FF/boundary: worst slack 9.9 ps across a partition's pins

=================================  ==================  ==================
figure (run 76)                    ime_channel         oxlip_ime
=================================  ==================  ==================
setup, SS (ps)                     +70.5               +8.3
hold, FF (ps)                      +10.3               +6.9
scan shift setup / hold (ps)       +7,076.5 / +10.3    +877.2 / +6.9
port-register skew, SS (ps)        9.1 (bound 62.5)    58.4 (bound 62.5)
clock slew at TT (ps)              28.4                29.2
IR drop, VSS / VDD                 0.433% / 0.382%     2.008% / 1.515%
power, TT workload (mW, estimate)  36.11               307.08 (block)
coverage, lines / branches         99.7% / 99.3%       99.8% / 98.7%
mutants, all / control             27 of 30, 18 of 20  26 of 30, 16 of 20
cells counted by the sign-off      29,525              61,046
placed standard cells              33,824              116,590
=================================  ==================  ==================

The clock inventory of that build (``make clock_inventory`` with
``INVENTORY_BUILD`` at it) counts 1,521 hold buffers in the partition and
6,445 at the top (18,613 in the block, against 77,045 in release 1.0), the
partition's latest register 267.5 ps after its ``clk`` pin at SS, the
partitions' pins 285.5 to 291.4 ps after the block's, and the band's
registers 558.3 ps at most, all at SS and late.

``make handoff HANDOFF_RUN=78`` on a third clean clone (commit 86f6301, with
the partition's build copied from run 76 and the top rebuilt to the same
``final.def``) wrote 30 views with a checked manifest (top GDS sha256
a89100ea..., partition GDS b893a196...).

Not run: no release run (``--release``) on these layouts, and no DRC outside
the deck's windows (39 of 192 in the partition, 624 of 3,120 at the top).

Top mutant survivors and the later benches
------------------------------------------

The top's mutant check in run 76 caught 26 of 30 and 16 of 20 (mutants at the
top are drawn per instance). Three survivors got a check in the ``keys`` run
of the top bench (commit 3102811), each seen to fail on its mutant:

- 12, ``status_read`` inverted in ``u_chan4``, so that every other write
  marks the status: a key error after the read is cleared (``channel 4 STATUS
  reads 0000, model 0010``).
- 90, channel 0's bridge keeps loading its held read data after the read: a
  ``STATUS`` read amid 64 stray returns (``channel 0 STATUS reads 1800, model
  1500``).
- 104, stop 8 raises its bridge's request for an access that it refuses
  (``SUMMARY read behind a refused read took 32 ring cycles, idle round trip
  25``).

Mutant 104 changes no data at the pins, only the time of the next stop 8
read, which waits 2 to 3 ring cycles for the phantom handshake; the check
rests on the rule that the stop refuses the access without its bridge.
Survivors 99 (stop 4 clears a key write's data at its header instead of a
one-flit write's, which leaves stale bits in ``cfg_data[127:16]`` that no
register reads) and 97 (the write path frees a dropped line's beats in a
cycle in which the core finishes a line, which is never a dropped one) have
no effect at any pin. Survivors 0, 2 and 4 are of the kinds that *Mutants*
in the run records analyses (read-slot allocation order, ``replay_index``,
a reset synchronizer stage).

Run 79 is ``.ci/run`` with ``HOME`` unset on a clean clone of commit 314e5fc:
25 of 25 steps in 15 minutes. Run 80 is the top's ``lock``, ``design``,
``bench``, ``coverage``, ``gatesim`` and ``mutants`` with the later bench, on
the layouts of run 76 rebuilt in a third clone (commit cf59976): all six
passed, mutants 27 of 30 and 18 of 20 with 0, 2, 4, 97 and 99 surviving,
coverage 99.8% and 98.7%, and the 12 runs took 27.2 s together.
Run 81 repeated ``.ci/run`` with ``HOME`` unset on a clean clone of commit
2b89933: 25 of 25 steps in 14 minutes. Later commits change only this record
and the run table.
