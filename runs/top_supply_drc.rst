Top supply straps and DRC
=========================

Run 19's top DRC had checked 262 of its 624 windows when it was stopped. We
read the window reports again (278 of them had reports by then) against the
sign-off's rule for counting a marker: it must touch the window itself, not
only the 0.6 um margin around it, where the deck's copy holds shapes whole but
drops those of cells that only lie outside.

Diagnosis
---------

Two rules beyond the stock blocks' lay inside the windows. Both came from the
top's grid, which joined its M6 straps, and the partitions' M6 pins, to the
M8 mesh with direct M6 to M8 via stacks. M6 and M8 run the same way, so each
stack covered the whole strap: one V6 array 797 um long of 0.288 x 0.032 um
cuts 34 nm apart (the deck wants 45), and one M7 pad of that length, against
a maximum M7 width of 0.64 um.

.. code-block:: text

   - via6_7_797472_288_4_2476_322_78 + VIARULE M7_M6widePWR1p152 + CUTSIZE 288 32
     + LAYERS M6 V6 M7 + CUTSPACING 34 46 ... + ROWCOL 4 2476 ;

The other rules of the earlier list (GCUT.AUX.1, M4.W.5, M2.A.1, M5.W.5,
V1.M2.EN.2, ACTIVE.AUX.1, M3.A.1, M3.W.1) were all found at the edges of a
window's copy. In window 10 of the rebuilt top, for example, the GCUT.AUX.1
markers form two columns 11.2 um apart, at the copy's edges: a cell there
brings its gate cut, while the gate at the shared cell edge belongs to the
neighbour that the copy left out. The final GDS has that gate. These markers
do not touch their windows, so the sign-off does not count them.

Fix
---

``flow/oxlip_ime/pdn.tcl`` now lays vertical M7 straps, 0.544 um wide, one
VDD and VSS pair every 10.8 um, over the whole die. They cross the top's M6
straps, the partitions' M6 pins and the M8 mesh, and each crossing gets its
own via array: V6 at a cut pitch of 0.34 x 0.08 um (3 x 2 cuts of 32 nm, 308
and 48 nm apart) and V7 at 0.078 um. The top's signals use about 1% of the
M7 tracks (global route of run 19), and the straps take under 12%.

Run 26 rebuilt the top from the floorplan on (about 6 minutes). Its first 15
DRC windows (``--only drc``, stopped there) had no V6.S.1-2-3 and no M7.W.2
marker. The same layout's ``--only slack`` failed by 2.0 ps:

.. code-block:: text

   fail setup/func/SS: -0.001968 ns (at least 0), u_chan1/wdat_ready to
        u_split.g_beat[2].low_value[120]$_DFF_P_/D; 1 of 33936 endpoints miss

The path ends behind six hold buffers of the route stage (about 200 ps).
The hold round of ``flow/oxlip_ime/eco.tcl`` now repairs setup first with a
10 ps margin and then pads hold again (run 28).

==================================  ===========  ===========  ==========
top, func                           run 19       run 26       run 28
==================================  ===========  ===========  ==========
flow final, setup at SS (ps)        +6.2         -2.3         +10.1
flow final, hold at FF (ps)         +11.8        +11.1        +11.1
sign-off setup at SS (ps)           +10.9        -2.0         see below
V6 arrays along whole straps        yes          no           no
==================================  ===========  ===========  ==========

Tool rows again
---------------

Run 25 ran the top's ``ir``, ``sdc``, ``exceptions``, ``constrained`` and
``clocks`` checks with sign-off version 1.6d on run 19's layout. The IR
analysis read the same 2.17% on VDD at ``u_chan4``. The timing audit again
timed the ports one at a time, and the run was stopped once the full runs
below were ready to start, since they repeat it.

Full runs
---------

Run 29 is the full sign-off of both levels on the layouts of commit 960a350,
the partition first with ``-j 4`` and the top beside it with ``-j 10
--record``.

The partition's run (54 minutes) ended ``SIGNOFF OPEN``, 27 checks passed and
open on its mutant row alone: 24 of 30 caught this time, because a read-slot
compare that an earlier draw proved equivalent ran out of proof time on the
loaded machine (``runs/mutants.rst``). Its figures equal run 19's within the
record check's 2%.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3242 s
         fail all: 80 % (at least 85), 24 of 30 caught (2 others proved
         equivalent, 2 set aside)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN ime_channel (not signed off): 27 passed; open: mutants;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's run (163 minutes) ended ``SIGNOFF OPEN``, 28 checks passed and
open on ``levels`` alone. Every check that had failed or not finished in run
19 passed, the timing audit too: version 1.6d finished ``sdc``,
``exceptions``, ``constrained`` and ``clocks`` in about two hours and twenty
minutes, and their pending rows went.

===========  =======  =======================================================
check        result   figures and items
===========  =======  =======================================================
slack        pass     42 of 42; setup +16.4 ps at SS, hold +8.2 ps at FF
drc          pass     3 of 3; 624 of the die's 3,120 windows, 307,944 markers
                      in 18 rules that stock blocks break too
sdc          pass     21 of 21
clocks       pass     16 of 16
constrained  pass     19 of 19
exceptions   pass     3 of 3
gatesim      pass     22 of 22
routing      pass     6 of 6
lvs          pass     7 of 7
===========  =======  =======================================================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8312 s
         note: the deck ran on 624 of the die's 3120 windows; --seed draws others
   PASS  sdc          21 of 21 items passed, 9760 s
   OPEN  levels       0 of 1 items passed, 0 s
         fail ime_channel: no run of its own has judged this GDS
   figures: ... setup_slack_ns=0.016414 hold_slack_ns=0.008188 ...
   SIGNOFF OPEN oxlip_ime (not signed off): 28 passed; open: levels;
   not applicable: frozen, antenna, rebuilt, faults, record

Worst slack of the top by mode and corner, in ps, with the partitions timed by
their views:

======  ======  ==========  =========
mode    corner  setup       hold
======  ======  ==========  =========
func    SS      +16.4       +34.9
func    TT      +199.3      +20.4
func    FF      +299.5      +8.2
shift   SS      +932.1      +34.9
shift   TT      +1041.8     +20.4
shift   FF      +1100.6     +8.2
======  ======  ==========  =========

Its power, IR and levels figures do not stand. The top's run started ten
seconds after the partition's, which empties its folder first, so the top
found no partition run on that GDS. ``levels`` read "no run of its own has
judged this GDS", and power and IR took the partitions' power from their
Liberty views alone:

.. code-block:: text

   note: the power of ime_channel is only what Liberty and power.macro_mw
         state, if anything, so power and IR drop are estimates
   figures: ... power_mw=15.374 ...

Its IR figures (0.97% on VDD, 0.54% on VSS) therefore left out the
partitions' current. Run 32 repeated ``power``, ``ir`` and ``levels`` with
``--record`` once the partition's report was in place:

.. code-block:: text

   PASS  power   note: each ime_channel counts with the 30.82 mW of its own run
   OPEN  ir      fail drop/VDD: 2.353 % (at most 2), 16.5 mV at u_chan4
                 (478.872, 120.777)
   OPEN  levels  fail ime_channel: build/signoff/ime_channel/report.json says OPEN
   figures: power_mw=261.91

The worst node is again the one M1 node in the middle of a partition copy
where the analysis draws its whole current, now 2.35% against 2.17% in run
19. The IR split check on run 32's analysis judges the top at its own cells:

.. code-block:: text

   PASS top/cells/VDD: 1.905% at FILLER_0_14027 (758.5650, 1.3500)
   PASS top/cells/VSS: 1.241% at output46326 (570.9150, 1.6200)
   PASS sum: 2.265% from the two worst figures, at most 3%

The worst cell lies on the south edge at the south-east corner, as in run 19
(1.80% there), and is 0.1 points under the top's share of 2.0%.

Run 30 rebuilt both levels in a clean clone of commit 35c5302 with an empty
``build/`` (4 minutes for the partition, 9 for the top). The final DEFs of
both levels and the partition's three Liberty views equal those of the
working build that run 29 judged.

Run 31 repeated the own checks on the final layouts: the top's floorplan
check (24 of 24) and the partition's (22 of 22), the keep-out still clear on
M1 to M6 with the M7 straps
over it), Vt mix (partition 98.6% RVT of 39,684, top 88.5% of 118,592, no
SLVT), scan shift through the partition's eight chains, and flat timing on
run 29's netlists and extraction (28 of 28: setup +23.4 ps at SS, hold +9.6
ps at FF, both across a partition's pins too).

The worst flat paths across a partition's pins in run 31:

=========  =======  ======  =================================================
check      corner   slack   path
=========  =======  ======  =================================================
setup      SS       +23.4   ``u_chan1/u_write_path.wdat_ready`` to
                            ``u_split.g_beat[2].low_value[40]``
hold       FF       +9.6    ``ch7_cmd_ready`` (input) to
                            ``u_chan7/u_write_path.ch_cmd_valid``
=========  =======  ======  =================================================
