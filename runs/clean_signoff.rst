make signoff on a clean checkout
================================

Run 44 was the first ``make signoff`` with ``SIGNOFF_RECORD=1`` on a clean
clone of commit 6ffb702 with an empty ``build/``, the first layouts of the
write-data FIFO that selects its entry by compare. Both layouts were built in
14 minutes. The partition's sign-off failed on one DRC marker, and the top's
on its cell count and on setup, so the run was stopped during the top's
sign-off, once ``corners`` had reported. Run 45 is the same command on commit
25372ae, with the two causes below fixed.
Run 55, at the end of this record, is the first such call to reach both
verdicts and every own check.

Partition DRC: a router patch beside a cell pin
-----------------------------------------------

::

    FAIL  drc          3 of 4 items passed, 1122 s
        fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (28.59, 170.24) in ime_channel; stock blocks have none

The marker lies on pin B of ``_48414_`` (``XOR2x2``). The router had reached
the pin with two ``VIA12`` cuts 36 nm apart and two M1 patches beside the pin
(``RECT ( 9 27 17 46 )`` and ``RECT ( 9 -11 17 9 )`` on net ``_27473_``),
which left the cell's M1 at the V0 cut with two widths. The partition was
routed with M1 as its lowest layer, and its final DEF held 10,090 M1 patches
and 10,834 M1 wires. The top, whose windows had always passed, routes from
M2.

Fix (commit a62bd26): the partition's detailed routes start at M2, as the
top's do. The DEF then holds no M1 patch or wire, and the router reports no
violation. On the same windows the partition's DRC passed, with two rule
classes fewer among the markers that stock blocks have too (14 against 16).

=========================  ==============  ==============
figure (flow, SS and FF)   M1 and up       M2 and up
=========================  ==============  ==============
setup                      +63.5 ps        +65.3 ps
hold                       +8.8 ps         +9.1 ps
placed cells               37,939          37,901
hold buffers               5,864           5,826
M1 patches in the DEF      10,090          0
sign-off drc               1 marker        pass
=========================  ==============  ==============

The DRC deck runs on 39 of the partition's 192 windows, so a marker outside
them is not seen. The cause of this one is gone everywhere, because no router
shape is left on M1.

Top setup: channel inputs against the band's mean arrival
---------------------------------------------------------

::

    FAIL  slack        41 of 42 items passed, 1728 s
        fail setup/func/SS: -0.007998 ns (at least 0), ch3_rdat_tag[1] to u_chan3/ch_rdat_tag[1]; 6 of 46440 endpoints miss, by 0.0145 ns in all

The block's ``ch`` inputs are timed against the mean clock arrival at the
band's registers (808.5 ps at SS, late). The path runs from the pin through
its port buffer (43.0 ps) into the partition pin, whose view asked for
294.1 ps of setup, and the capturing ``clk`` pin of ``u_chan3`` arrives at
364.7 ps on the early side. The partition met its own 480 ps budget on the
same pin by 84.9 ps, so 92.9 ps were lost at the top (85.1 ps at
``u_chan0``). The budget note had given the top 40 ps for the wire and
nothing for the clock: the partitions' registers lead the band's mean
arrival, because the tree builder balances each partition by its latest
register, and the 5% derates act on the branches that the two do not share.

Fix (commit 25372ae): the partition's channel inputs take 580 ps instead of
480 ps (*Partition timing budgets*, Channel ports), in the constraints and in
the partition's sign-off configuration. The partition's own repair then
shortens those paths, and the view's setup at ``ch_rdat_tag[1]`` came down
from 294.1 ps to 111.0 ps, while its hold requirement rose from 210.1 ps to
254.6 ps, which the top's hold round pads. The outputs keep 480 ps, because
the block's outputs kept at least 87.7 ps in run 44.

The same layouts, built in a working build before run 45 reached them
(identical partition DEF), read at the top's sign-off (``--only
size,slack,electrical``):

=======================  ==================  ==================
figure                   run 44              run 45's layouts
=======================  ==================  ==================
partition setup (flow)   +63.5 ps            +46.6 ps
top setup, SS            -8.0 ps             +13.5 ps
top hold, FF             +6.8 ps             +4.2 ps
top size                 60,080 cells        59,749 synthesized
=======================  ==================  ==================

Top size: a bar that synthesis crosses by chance
------------------------------------------------

::

    FAIL  size         1 of 2 items passed, 50 s
        fail cells: 60080 cells (at most 60000), buffers and ties aside; 40000 planned

Run 41 had 59,698 cells on the same top RTL. Synthesis of the top reads the
partition's timing view and maps the logic behind the ``ch`` pins against it,
so every new partition layout moves the top's count, by 382 cells between
runs 41 and 44. The fix of the budgets gave 59,749 cells, under the bar, but
by no margin that a later partition layout keeps. It stays listed as a
weakness.

Run 45
------

Run 45 built both levels in 14 minutes and then ran the two sign-offs one
after the other, the partition at ``-j 8`` (36 minutes) and the top at ``-j
4``. The top's sign-off had not ended when this record was written, so the
script had not reached its own checks either. Those were run by the same
steps on run 45's build in a call of their own.

::

    SIGNOFF PASS ime_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    (oxlip_ime: no verdict, the run had not ended when this record was written)

=======================  ==================  ==================
figure                   partition           top
=======================  ==================  ==================
setup, SS                +61.8 ps            +13.5 ps
hold                     +7.6 ps (SS)        +4.2 ps (FF)
shift setup, hold        +6,732.6, +7.6 ps   +876.6, +4.2 ps
synthesized cells        29,198              59,749
placed standard cells    38,231              138,139
mutants                  26 of 30, 19 of 20  not finished
coverage, lines          99.7%, 99.4%        passed
and branches
power (TT, workload)     36.83 mW            passed
IR drop                  0.42%               passed
DRC windows              39 of 192           88 of 624 judged
=======================  ==================  ==================

The partition's four survivors in the draw over all modules are a reset held
inactive in the intake's key check of ``u_core0`` (``ime_intake.sv``:445),
the reset synchronizer's test bypass stuck at 1, the intake's replay index
inverted and one read-slot compare inverted (``ime_read_path.sv``:227). The
one survivor of the control draw inverts bit 2 of the flush index. None of
them was shown to be equivalent, and they stay within the bar (26 of 30 and
19 of 20 caught).

The top's sign-off passed every check that had reported after 9,450 s:
lock, size, design, structure, crossings, equiv, placement, grid, coverage,
macros, bench (16 of 16 items), parasitics, electrical, slack (42 of 42),
corners, power, rtl, LVS, IR, gatesim (24 of 24) and routing. Its DRC had
judged 88 of its 624 windows after an hour and 166 after two. The timing
audit then passed too, after 3 hours 29 minutes:

::

    PASS  exceptions   3 of 3 items passed, 12553 s
    PASS  clocks       16 of 16 items passed, 12555 s
    PASS  constrained  19 of 19 items passed, 12556 s
    PASS  sdc          21 of 21 items passed, 12569 s

The DRC (187 windows judged) and the mutant check were still running
when this record was committed, and the run ends with the session. Each window takes about two
minutes, and at four jobs the two sessions of the timing audit, which ran
for 3.5 hours, hold two of the four slots, so the DRC would have needed
some nine hours. Run 29 ran the whole top at ten jobs in 2.7 hours, and
``make signoff`` now uses ten (commit 4b7c4ab). The audit alone now takes 3.5
hours, so a whole top run takes at least that. A second top run, ``--only
mutants,routing`` at ``-j 6`` beside run 45, was killed by the kernel when
the machine's 47 GB ran out during run 45's routing check, so the top must
run alone.

Own checks on the final layouts, by the steps of ``scripts/signoff.sh``:

::

    PASS channel_floorplan (10 s)
    PASS top_floorplan (56 s)
    PASS vt_mix (11 s)
    PASS scan_shift (7 s)
    PASS scan_shift_top (57 s)
    PASS four_state (2 s)
    PASS four_state_channel (1 s)
    PASS keystream_latency (38 s)
    PASS latency_check (0 s)
    FAIL ir_split (2 s), last lines of build/own45_steps/ir_split.log:
    FAIL flat_timing (71 s), last lines of build/own45_steps/flat_timing.log:

The IR split check found no report of the top, which the unfinished run had
not written, and judged the partition alone (0.423% against 0.5%). Flat
timing read:

::

    FAIL setup/func/SS: worst slack -36.3 ps, total negative -1164.3 ps
    PASS setup/func/SS/boundary: worst slack 58.4 ps across a partition's pins
    FAIL hold/func/FF: worst slack -0.3 ps, total negative -0.3 ps
    PASS hold/func/FF/boundary: worst slack 3.8 ps across a partition's pins
    FAIL hold/shift/FF: worst slack -0.3 ps, total negative -0.3 ps

The setup miss is ``u_merge.g_output[3].u_output.main_data_n[10]`` to
``fab3_rsp_data[10]``, and the hold miss ``fab3_req_addr[9]`` to
``u_split.g_port[3].u_command.spare_data_n[21]``, both paths of the top
alone, which the top's sign-off passes. Their port delays count from the
mean clock arrival, and in the flat netlist the mean is taken over every
register: there it lands on a register inside ``u_chan0``, which the
capturing edge reaches 772.1 ps after the clock pin at SS, while the top's sign-off takes it over the top's
own registers. The partitions' registers lead the band's, as the setup miss
of run 44 showed, and since the partition views of run 45 grew by 50 ps in
insertion delay (354.8 to 421.4 ps at SS against 304.9 to 367.3 ps in run
42), the tree builder, which balances each partition by its latest
register, moved them further ahead. Run 41's flat timing passed with +11.1
ps. Run 47 timed the same flat views in ``func`` at SS and FF with one change to
a copy of the top's constraints: the port budgets count from the reference
pin that the top's sign-off chose (``u_merge.g_pair[2].word[29]``), in place
of the flattened mean. Every item then passed:

::

    PASS setup/func/SS: worst slack 13.5 ps, total negative 0.0 ps
    PASS setup/func/SS/boundary: worst slack 58.4 ps across a partition's pins
    PASS hold/func/FF: worst slack 3.0 ps, total negative 0.0 ps
    PASS hold/func/FF/boundary: worst slack 7.1 ps across a partition's pins

So the two misses come from the reference alone, and the paths across the
partitions' pins meet with real wires either way. Run 47 is a trial outside
the check, whose constraints are unchanged. Which reference the flat check
should use, and whether the top's tree should balance a partition by its mean
insertion rather than its latest, is open.

Flat timing reference (run 51)
------------------------------

The flat check now counts the top's port budgets from the mean clock arrival
over the top's own registers, the set that the top's sign-off averages over
with each partition as a macro (commit 7daa698). It reads a copy of the
constraints in which each ``at_mean_arrival`` is replaced by its own
``top_reference``, which makes the same choice, the register nearest the
mean at the corner, over the registers outside the ``ime_channel`` copies,
and its ``reference`` item names the register, the count and the mean. The
choice of reference is the only change: the netlists, parasitics, corners,
derates and the paths across the partitions' pins are timed as before.

Run 51 is ``make flat_timing FLAT_VIEWS=final`` and ``make
flat_timing_bad_input FLAT_VIEWS=final`` at commit 7daa698 on run 45's build,
whose sign-off views run 50 had written again (the same final DEFs):

::

    PASS reference/func/SS: 2 port references in oxlip_ime_func.sdc: clk at u_merge.g_output[3].u_output.main_data_n[24]$_DFF_P_/CLK (default: 19094 top registers, mean 850.9, 0.0 off); ring_clk at u_ring.g_channel[5].u_stop.access_data[98]$_DFFE_PP_/CLK (default: 1905 top registers, mean 679.6, 0.0 off)
    PASS setup/func/SS: worst slack 15.0 ps, total negative 0.0 ps
    PASS setup/func/SS/boundary: worst slack 58.4 ps across a partition's pins
    PASS hold/func/FF: worst slack 4.2 ps, total negative 0.0 ps
    PASS hold/func/FF/boundary: worst slack 8.3 ps across a partition's pins
    PASS setup/shift/SS: worst slack 876.2 ps, total negative 0.0 ps
    PASS hold/shift/FF: worst slack 4.2 ps, total negative 0.0 ps
    32 passed, 0 failed

=========================  ==================  ==================  ===============
figure                     run 45 (every       run 47 (sign-off's  run 51 (top's
                           register)           pin, a trial)       registers)
=========================  ==================  ==================  ===============
setup, func, SS            -36.3 ps            +13.5 ps            +15.0 ps
setup across the pins      +58.4 ps            +58.4 ps            +58.4 ps
hold, func, FF             -0.3 ps             +3.0 ps             +4.2 ps
hold across the pins, FF   +3.8 ps             +7.1 ps             +8.3 ps
=========================  ==================  ==================  ===============

The top's sign-off of run 45 read setup +13.5 ps and hold +4.2 ps on the same
layout. The reference register differs from the sign-off's
(``u_merge.g_pair[2].word[29]``), since the check picks it at each corner on
its own, which moves the figures by up to 1.5 ps. The bad inputs failed as
they should: the run without the top's parasitics stopped at its inputs, and
constraints whose port delays count from the bare clock edge failed the
reference item (and every slack item).

Each corner's run reports 5,356 drivers without parasitics. In ``u_chan0``
all 669 drive a net with no load (661 unused ``CON`` outputs of full adders)
or no net at all (eight buffers), as read from the partition's netlist, and
so do the top's four (three ``CON`` outputs on nets with no load, one buffer
without an output net).

Release run of the partition (run 48)
----------------------------------------

After the partition's record was committed (commit 5becde3), ``signoff run
signoff/ime_channel.toml --release -j 4`` ran on run 45's build, with its
own output folder, while the top's sign-off went on:

::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ime_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run needed the top's record, which run 50 wrote.

The top's whole sign-off (run 50)
---------------------------------

The session's stop ended run 45's top sign-off before its DRC and mutant
check had finished. Run 50 is the same sign-off of the top, whole, with
``--record``, on run 45's build in its clean clone (updated to commit ecb08e8,
whose changes since 25372ae are documents, run records and
``scripts/signoff.sh``, none of which the sign-off reads), at ``-j 10``. Beside
it ran only run 51's flat-timing sessions (two minutes each) and, for a
minute, the partition stages described under run 52. It took 3 hours 35 minutes (23:02 to 02:37 UTC), most of it the
timing audit (12,306 s), and its memory peaked at 31 GB of the machine's 47.
The DRC's 624 windows took 7,730 s on eight slots.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  design       14 of 14 items passed, 114 s
    PASS  structure    6 of 6 items passed, 115 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 196 s
    PASS  placement    4 of 4 items passed, 361 s
    PASS  crossings    7 of 7 items passed, 365 s
    PASS  coverage     3 of 3 items passed, 365 s
    PASS  equiv        6 of 6 items passed, 391 s
    PASS  rtl          6 of 6 items passed, 592 s
    PASS  gatesim      24 of 24 items passed, 826 s
    PASS  grid         7 of 7 items passed, 997 s
    PASS  macros       7 of 7 items passed, 1017 s
    PASS  power        4 of 4 items passed, 1268 s
    PASS  parasitics   3 of 3 items passed, 1415 s
    PASS  electrical   13 of 13 items passed, 1420 s
    PASS  slack        42 of 42 items passed, 1430 s
    PASS  corners      11 of 11 items passed, 1434 s
    PASS  mutants      2 of 2 items passed, 1529 s
    PASS  lvs          7 of 7 items passed, 1946 s
    PASS  ir           2 of 2 items passed, 2613 s
    PASS  routing      6 of 6 items passed, 5519 s
    PASS  drc          3 of 3 items passed, 7730 s
    PASS  exceptions   3 of 3 items passed, 12294 s
    PASS  clocks       16 of 16 items passed, 12296 s
    PASS  constrained  19 of 19 items passed, 12297 s
    PASS  sdc          21 of 21 items passed, 12306 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oxlip_ime: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` read the partition's report of run 45 (``SIGNOFF PASS``). The top's
record rows of ``runs/signoff.csv`` are this run's (commit f7cc012).

=========================  ===========================================
figure                     run 50
=========================  ===========================================
setup, func, SS            +13.5 ps
hold, func, FF             +4.2 ps
shift setup, hold          +876.6 ps, +4.2 ps
cells (size check)         59,687 of at most 60,000 (59,749 synthesized)
placed standard cells      138,139
mutants                    27 of 30 (one proved equivalent, one set
                           aside), 16 of 20
coverage                   99.8% of lines, 98.8% of branches
power, workload at TT      310.74 mW (the partitions at 36.83 mW each)
IR drop                    2.048% on VSS at ``u_chan5``, 1.545% on VDD
DRC                        624 of 3,120 windows, no marker judged
bench                      102.502 GB/s (2:1), 102.4 read, 102.4 write,
                           8-cycle read beat
=========================  ===========================================

The three survivors of the draw over all modules are a read slot's
``!free_found`` stuck at 0 (``ime_read_path.sv``:83), the intake's replay
index inverted (``ime_intake.sv``:629, which survived at the partition too)
and the first stage of a partition's reset synchronizer stuck at 1
(``reset_sync.sv``:13). The four of the control draw are a ring bridge's
read-hold select inverted (``ring_bridge.sv``:154), the write path's
``core_line_done`` stuck at 0 in the drop-free logic (``ime_write_path.sv``:95),
a ring stop's ``head_is_key`` inverted (``ring_stop.sv``:122) and the top
bridge's ``decode_status == STATUS_DONE`` stuck at 1 (``ring_stop.sv``:181).
None was shown to be equivalent; both draws are within their bars.

Own checks on run 45's layouts (run 52)
---------------------------------------

After run 50, the own-check steps of ``scripts/signoff.sh`` ran in a call of
their own on the same build at commit 0322236:

::

    PASS channel_floorplan (7 s)
    PASS top_floorplan (60 s)
    PASS vt_mix (13 s)
    PASS scan_shift (76 s)
    PASS scan_shift_top (59 s)
    PASS four_state (3 s)
    PASS four_state_channel (2 s)
    PASS keystream_latency (2 s)
    PASS latency_check (0 s)
    PASS ir_split (2 s)
    PASS flat_timing (114 s)

    11 passed, 0 failed

The IR split check read the top's report of run 50:

::

    PASS partition: 0.423% (ir_drop_pct), at most 0.5%, from ir_drop_pct 0.423
    PASS top: 2.048% (ir_drop_pct), at most 2.5%, from ir_drop_pct 2.048
    PASS sum: 2.471% from the two worst figures, at most 3%

The scan-shift step remade the partition's stages from the clock tree on
before it wrote its netlist. An earlier ``make`` call from another checkout
with the build folder given on the command line had taken the stamp of the
partition's synthesized netlist from that checkout's own ``build/``, and the
stage files' dates had been set back by hand after it. The remade
``final.def`` has the same SHA-256 as the one the sign-off runs read
(``0109f75a...``, the input recorded in run 45's partition report), and the
GDS, the views and the top were not remade. The build folder given on the
command line is not a supported use: the stamps of built files name
``build/`` under the checkout.


Hand-off views on the same build (run 54)
-----------------------------------------

``make handoff HANDOFF_RUN=54`` ran in the same clone at commit f7cc012 while
the top's release run (run 53) went on, at four threads. Make found both
layouts current and wrote only the top's views and the manifest, in 2
minutes 8 seconds:

::

    PASS rvt_share: 97.0% of 38231 standard cells are RVT, at least 30%
    PASS rvt_share: 90.4% of 138139 standard cells are RVT, at least 30%
    PASS oxlip_ime/lef: 6358 signal pins, VDD, VSS and obstructions
    PASS oxlip_ime/gds: 8 copies of ime_channel (need 8), its cell holds 373140 shapes and 670656 instances
    PASS commit: f7cc01200653abc6affcaff86423facbc5002ceb (clean)
    12 passed, 0 failed
    manifest of 30 files in /work/release/build/handoff/manifest.txt

One make signoff to the end (run 55)
------------------------------------

Run 55 is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of commit
b67c7f0 with an empty ``build/``. It was started at 06:50 UTC ahead of any
other work and ran alone on the machine until it ended at 10:42 UTC, 3 hours
52 minutes in all. Both layouts were rebuilt from synthesis, and their final
DEFs have the same SHA-256 as run 45's (``0109f75a...`` for the partition,
``5e7041d4...`` for the top). The rewritten ``runs/signoff.csv`` equals the
committed file.

::

    PASS channel_layout (122 s)
    PASS top_layout (452 s)
    PASS channel_signoff (1227 s)
    PASS top_signoff (11882 s)
    PASS channel_floorplan (7 s)
    PASS top_floorplan (60 s)
    PASS vt_mix (11 s)
    PASS scan_shift (7 s)
    PASS scan_shift_top (54 s)
    PASS four_state (3 s)
    PASS four_state_channel (1 s)
    PASS keystream_latency (40 s)
    PASS latency_check (0 s)
    PASS ir_split (2 s)
    PASS flat_timing (81 s)

    15 passed, 0 failed

The two verdict lines:

::

    SIGNOFF PASS ime_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oxlip_ime: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes the record. At the top,
routing passed at 4,837 s, DRC (624 of 3,120 windows) at 6,814 s and the
timing audit at 11,863 s, against 12,306 s in run 50. Memory was not logged
beyond spot readings, which stayed at or under 24 GB used during the top's
sign-off.

=========================  ==================  ==================
figure                     partition           top
=========================  ==================  ==================
setup, SS                  +61.8 ps            +13.5 ps
hold                       +7.6 ps (SS)        +4.2 ps (FF)
shift setup, hold          +6,732.6, +7.6 ps   +876.6, +4.2 ps
synthesized cells          29,198              59,749 (59,687 counted)
placed standard cells      38,231              138,139
RVT share, SLVT            97.0%, 0            90.4%, 0
mutants                    26 of 30, 19 of 20  27 of 30, 16 of 20
coverage, lines            99.7%, 99.4%        99.8%, 98.8%
and branches
power (TT, workload)       36.83 mW            310.74 mW
IR drop                    0.423%              2.048% (VSS)
DRC windows                39 of 192           624 of 3,120
bench                      14 of 14 items      16 of 16 items
=========================  ==================  ==================

The own checks read the same figures as runs 51 and 52. IR split: partition
0.423%, top 2.048%, sum 2.471% against 3%. Flat timing passed 32 of 32
items, among them:

::

    PASS setup/func/SS: worst slack 15.0 ps, total negative 0.0 ps
    PASS setup/func/SS/boundary: worst slack 58.4 ps across a partition's pins
    PASS hold/func/FF: worst slack 4.2 ps, total negative 0.0 ps
    PASS hold/func/FF/boundary: worst slack 8.3 ps across a partition's pins

The partition's mutant survivors are those of run 45, listed above. The
DRC deck still ran on a fifth of each level's windows, as the sign-off
configures it, so a marker outside them is not seen.
