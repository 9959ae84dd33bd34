Runs
====

One row a run that decided something. Timing is at SS 0.63 V 100 C with 5%
OCV and 35 ps setup uncertainty, from the flow's own reports, with ideal clocks
before the clock tree. Two area columns are kept, in um2: ``cells`` is the
placed standard-cell area without fill, and ``design`` the placed area of
cells and macros (at the top the partitions are its macros). Where a run's
record gives only one of them, the other is n/a. Records of the runs are
beside this file.

===  ===========  =====================  ========  ========  ==========  ========  ===  ==========  ==========  ===============================
run  level        stage reached          WNS (ps)  TNS (ps)  hold (ps)   overflow  DRC  cells       design      record
===  ===========  =====================  ========  ========  ==========  ========  ===  ==========  ==========  ===============================
1    ime_channel  detailed placement     -37.2     -38.9     +33.9       not run   n/a  n/a         9,306       keyslots (KEY_SLOTS = 8)
2    ime_channel  detailed placement     -48.7     -298.5    +26.8       not run   n/a  n/a         9,075       keyslots (KEY_SLOTS = 4)
3    ime_channel  probe bench            n/a       n/a       n/a         n/a       n/a  n/a         n/a         keystream_latency
4    oxlip_ime    four-state simulation  n/a       n/a       n/a         n/a       n/a  n/a         n/a         four_state
5    oxlip_ime    detailed placement     +11.2     0.0       -8.3        not run   n/a  n/a         157,828     top_global_route
6    oxlip_ime    global route trial     +26.6     0.0       -8.3        0         n/a  n/a         157,828     top_global_route
7    ime_channel  routed, GDS, views     +135.6    0.0       +3.8 (FF)   0         0    n/a         10,101      ime_channel_route
8    ime_channel  sign-off (partial)     +61.9     0.0       +15.3 (FF)  0         n/a  n/a         10,101      ime_channel_signoff
9    oxlip_ime    routed, GDS            -1.0      -1.0      +13.7 (FF)  0         0    n/a         n/a         oxlip_ime_route
10   oxlip_ime    bench workload         n/a       n/a       n/a         n/a       n/a  n/a         n/a         throughput (90.5 -> 102.4 GB/s)
11   both         mutants                n/a       n/a       n/a         n/a       n/a  n/a         n/a         mutants
12   ime_channel  sign-off, full         +82.3     0.0       +16.1 (FF)  0         0    n/a         10,215      ime_channel_signoff
13   oxlip_ime    routed, GDS            +21.7     0.0       +14.3 (FF)  0         0    n/a         n/a         top_second_pass
14   both         flat timing            -123.7    -41079.3  -24.5 (FF)  n/a       n/a  n/a         n/a         flat_timing
15   oxlip_ime    clock tree (stopped)   n/a       n/a       -257.4      n/a       n/a  n/a         n/a         top_second_pass, flat_timing
16   oxlip_ime    routed, flat timing    +5.2      0.0       +10.2 (FF)  0         0    n/a         n/a         top_second_pass, flat_timing
17   oxlip_ime    sign-off, partial      met       0.0       met         n/a       n/a  n/a         n/a         top_second_pass
18   oxlip_ime    routed, GDS            +6.2      0.0       +11.8 (FF)  0         0    n/a         n/a         top_second_pass
19   ime_channel  make signoff, open     +82.2     0.0       +8.4 (FF)   0         0    n/a         10,002      ime_channel_signoff
19   oxlip_ime    make signoff, stopped  +10.9     0.0       +12.2 (FF)  0         n/a  n/a         n/a         oxlip_ime_signoff
20   both         landing checks         n/a       n/a       n/a         n/a       n/a  n/a         n/a         mutants
21   oxlip_ime    gatesim, mended bench  n/a       n/a       n/a         n/a       n/a  n/a         n/a         oxlip_ime_signoff
22   both         own checks, final      +20.7     0.0       +12.2 (FF)  n/a       n/a  n/a         n/a         flat_timing, oxlip_ime_signoff
23   oxlip_ime    mutants, mended bench  n/a       n/a       n/a         n/a       n/a  n/a         n/a         mutants
24   ime_channel  mutants, mended bench  n/a       n/a       n/a         n/a       n/a  n/a         n/a         mutants
25   oxlip_ime    tool rows, run 19      n/a       n/a       n/a         n/a       n/a  n/a         n/a         top_supply_drc
26   oxlip_ime    routed, M7 straps      -2.3      -4.4      +11.1 (FF)  0         0    n/a         n/a         top_supply_drc
27   ime_channel  mutants, pin watch     n/a       n/a       n/a         n/a       n/a  n/a         n/a         mutants
28   oxlip_ime    routed, setup round    +10.1     0.0       +11.1 (FF)  0         0    n/a         n/a         top_supply_drc
29   ime_channel  sign-off, full, open   +82.2     0.0       +8.4 (FF)   0         0    n/a         10,002      top_supply_drc, mutants
29   oxlip_ime    sign-off, full, open   +16.4     0.0       +8.2 (FF)   0         0    n/a         n/a         top_supply_drc
30   both         clean-clone layouts    n/a       n/a       n/a         n/a       n/a  n/a         n/a         top_supply_drc
31   both         own checks, final      +23.4     0.0       +9.6 (FF)   n/a       n/a  n/a         n/a         flat_timing, top_supply_drc
32   oxlip_ime    power, IR, levels      n/a       n/a       n/a         n/a       n/a  n/a         n/a         top_supply_drc
33   both         hand-off, clean build  n/a       n/a       n/a         n/a       n/a  n/a         n/a         handoff
34   ime_channel  sign-off, partial      +82.3     0.0       +8.8 (FF)   0         0    n/a         9,823       hold_padding
34   oxlip_ime    routed, trial          +11.1     0.0       +10.3 (FF)  0         0    n/a         n/a         hold_padding
35   oxlip_ime    routed, strip strap    +12.0     0.0       +11.2 (FF)  0         0    n/a         n/a         top_strip_feed
36   oxlip_ime    routed, bump straps    +11.1     0.0       +10.5 (FF)  0         0    n/a         n/a         top_strip_feed
37   ime_channel  routed, hold margins   n/a       n/a       n/a         0         n/a  n/a         n/a         closure_session (sign-off stopped)
38   oxlip_ime    routed, new split      -7.0      -16.6     +6.1 (FF)   0         0    n/a         n/a         closure_session
39   oxlip_ime    routed, port buffers   +1.5      0.0       +11.3 (FF)  0         0    n/a         n/a         closure_session
40   ime_channel  sign-off, full         +41.3     0.0       +9.9 (FF)   0         0    n/a         9,947       closure_session, write_stream
41   oxlip_ime    sign-off, partial      -2.2      -3.9      +9.3 (FF)   0         0    n/a         168,507     closure_session, read_stream
42   both         hand-off views         n/a       n/a       n/a         n/a       n/a  n/a         n/a         closure_session
43   oxlip_ime    bench, stream offsets  n/a       n/a       n/a         n/a       n/a  n/a         n/a         closure_session, read_stream
44   ime_channel  make signoff, stopped  +63.5     0.0       +8.8 (FF)   0         1    n/a         n/a         clean_signoff
44   oxlip_ime    make signoff, stopped  -8.0      -14.5     +6.8 (FF)   0         n/a  n/a         n/a         clean_signoff
45   ime_channel  make signoff, pass     +61.8     0.0       +7.6 (SS)   0         0    6,115       n/a         clean_signoff
45   oxlip_ime    sign-off, unfinished   +13.5     0.0       +4.2 (FF)   0         n/a  n/a         n/a         clean_signoff
46   both         hand-off views         +13.5     0.0       +4.2 (FF)   n/a       n/a  n/a         n/a         clean_signoff
47   both         flat timing, trial     +13.5     0.0       +3.0 (FF)   n/a       n/a  n/a         n/a         clean_signoff
48   ime_channel  release run, pass      +61.8     0.0       +7.6 (SS)   0         0    6,115       n/a         clean_signoff
49   both         landing checks         n/a       n/a       n/a         n/a       n/a  n/a         n/a         this table
50   oxlip_ime    sign-off, pass         +13.5     0.0       +4.2 (FF)   0         0    17,969      n/a         clean_signoff
51   both         flat timing, pass      +15.0     0.0       +4.2 (FF)   n/a       n/a  n/a         n/a         clean_signoff
52   both         own checks, pass       n/a       n/a       n/a         n/a       n/a  n/a         n/a         clean_signoff
53   oxlip_ime    release run, pass      +13.5     0.0       +4.2 (FF)   0         0    17,969      n/a         release_1_0
54   both         hand-off views         n/a       n/a       n/a         n/a       n/a  n/a         n/a         clean_signoff
55   ime_channel  make signoff, pass     +61.8     0.0       +7.6 (SS)   0         0    6,115       n/a         clean_signoff
55   oxlip_ime    make signoff, pass     +13.5     0.0       +4.2 (FF)   0         0    17,969      n/a         clean_signoff
56   both         landing checks         n/a       n/a       n/a         n/a       n/a  n/a         n/a         this table
57   ime_channel  routed, new tree       +74.2     0.0       +6.7 (FF)   0         0    n/a         n/a         release_1_1
58   ime_channel  routed, scan order     +39.6     0.0       +8.4 (FF)   0         0    5,681       n/a         release_1_1
59   ime_channel  sign-off, full         +47.4     0.0       +6.4 (FF)   0         0    5,681       n/a         release_1_1
60   oxlip_ime    routed, first trunk    +12.4     0.0       +11.5 (FF)  0         0    n/a         n/a         release_1_1
61   oxlip_ime    routed, misses padded  +12.7     0.0       +10.2 (FF)  0         0    n/a         n/a         release_1_1
62   oxlip_ime    sign-off, partial      met       0.0       met         n/a       n/a  n/a         n/a         release_1_1
63   oxlip_ime    routed, review fixes   +12.4     0.0       +9.8 (FF)   0         0    16,338      n/a         release_1_1
64   both         flat timing, flow      +12.4     0.0       +9.1 (FF)   n/a       n/a  n/a         n/a         release_1_1
65   oxlip_ime    sign-off, partial      +19.2     0.0       +4.6 (FF)   n/a       n/a  16,338      n/a         release_1_1
66   both         landing checks         n/a       n/a       n/a         n/a       n/a  n/a         n/a         release_1_1
67   both         flat timing, final     +18.7     0.0       +4.2 (FF)   n/a       n/a  n/a         n/a         release_1_1
68   both         landing checks         n/a       n/a       n/a         n/a       n/a  n/a         n/a         release_1_1
69   ime_channel  routed, mended RTL     +56.7     0.0       +10.7       0         0    5,724       n/a         ring_status_defects
70   oxlip_ime    routed, mended RTL     +9.8      0.0       +10.2       0         0    n/a         n/a         ring_status_defects
71   oxlip_ime    sign-off, partial      -2.6      -2.9      +7.8 (FF)   n/a       n/a  n/a         n/a         ring_status_defects
72   ime_channel  sign-off, full         +70.5     0.0       +10.3 (FF)  n/a       0    5,724       n/a         ring_status_defects
73   oxlip_ime    routed, ECO margins    +17.4     0.0       +10.2       0         0    n/a         n/a         ring_status_defects
74   oxlip_ime    sign-off, partial      +8.3      0.0       +6.9 (FF)   n/a       n/a  n/a         n/a         ring_status_defects
75   both         benches, before/after  n/a       n/a       n/a         n/a       n/a  n/a         n/a         ring_status_defects
76   ime_channel  make signoff, pass     +70.5     0.0       +10.3 (FF)  n/a       0    5,724       n/a         ring_status_defects
76   oxlip_ime    make signoff, pass     +8.3      0.0       +6.9 (FF)   n/a       0    16,224      n/a         ring_status_defects
77   ime_channel  sign-off, full         +70.5     0.0       +10.3 (FF)  n/a       0    5,724       n/a         ring_status_defects
78   both         hand-off views         n/a       n/a       n/a         n/a       n/a  n/a         n/a         ring_status_defects
79   both         landing checks         n/a       n/a       n/a         n/a       n/a  n/a         n/a         ring_status_defects
80   oxlip_ime    bench, mutants, gates  n/a       n/a       n/a         n/a       n/a  n/a         n/a         ring_status_defects
81   both         landing checks         n/a       n/a       n/a         n/a       n/a  n/a         n/a         ring_status_defects
===  ===========  =====================  ========  ========  ==========  ========  ===  ==========  ==========  ===============================

DRC is the router's own count, except in runs 12 and 29, where the sign-off's
DRC deck ran. Hold in rows 1 to 6 is before hold repair, which comes with the
clock tree. Runs 8, 12, 17 and 29 are the sign-off's own timing, run 14 is flat
timing, and the other layout rows are the flow's.

Runs 1 to 6 were made on the commits that carry their records. Runs 7 to 9
were built from the working tree between commits 4bcd9ac and 6ca1fea, whose
RTL already had the one-cycle skid but not yet the six-beat return queue or
the commanded-slot rule. Run 12 was made on the layout of commit e18e906,
and read the working tree while the bench's slot-limit checks were being
written (its gatesim and mutant results are for that bench). Runs 13 to 18
name their commits in their records. Run 19 is ``make signoff`` with
``SIGNOFF_RECORD=1`` on a clean clone of commit c96e878 whose ``build/`` was
empty. Its final DEFs are those of the working build, on which run 22 ran the
own checks (floorplan, Vt mix, scan shift, four-state, latency, IR split, flat
timing on run 19's netlists and extraction). All passed except one item of
the IR split check, which found no report of the top's unfinished run (5 of
6 items passed, the top's cells at 1.80%). Run 21 is the top's gatesim on
the same layout with the bench of commit 5693089, and runs 23 and 24 the
design, bench and mutant checks with that bench (top 27 of 30 and 17 of 20,
partition 25 of 30 and 18 of 20, partition coverage passing). Run 20 is the landing checks on a clean clone of
commit c96e878 (22 of 23 steps passed; the floorplan check stopped at a clock
inverter in a scan link, mended in commit 82ac4aa).

Runs 25, 26 and 28 to 32 are described in ``runs/top_supply_drc.rst`` and run
27 in ``runs/mutants.rst``. Run 33 is described in *Hand-off views*. It is
``make handoff`` on a clean clone with an empty ``build/`` at four threads, at
commit 8bdea71 for the layouts and 8b3f08c for the views and manifest. Its
final DEFs equal those of runs 29 to 32. The layouts of
runs 28 and 29 come from commit 960a350, and run 30 rebuilt both levels from
an empty ``build/`` in a clean clone of commit 35c5302 with the same final DEFs
and partition views. Runs 35 and 36 rebuilt the top from
the floorplan on, with the grid changes of commits 34da082 and b9be38b and
run 29's synthesized netlist and partition views, and are described in *Top
south strip feed*.

Runs 44 to 48, 50 to 52 and 55 are described in ``runs/clean_signoff.rst``. Run 44 is ``make
signoff`` with ``SIGNOFF_RECORD=1`` on a clean clone of commit 6ffb702 with an
empty ``build/``, stopped during the top's sign-off. Its partition row is the
flow's timing and the sign-off's DRC, and its top row the sign-off's slack.
Run 45 is the same command on a clean clone of commit 25372ae, whose rows are
the sign-off's own figures. Run 46 is ``make handoff``, ``make
partition_clock_arrival`` and the top's sign-off ``--only
size,slack,electrical`` on a working build of the same commit, whose final
DEFs equal run 45's byte for byte; its figures are the top's sign-off slack.
Run 47 is flat timing in ``func`` on run 45's sign-off views with the top's
sign-off reference pin in a copy of the constraints. Run 48 is ``signoff run
signoff/ime_channel.toml --release`` on run 45's build at commit 5becde3,
which carries the partition's record of run 45 (``SIGNOFF PASS ime_channel:
29 passed``, record 23 of 23). Run 49 is ``.ci/run`` with ``HOME`` unset on a
clean clone of commit a77e428 with an empty ``build/``: 25 of 25 steps passed
in 18 minutes 18 seconds, the partition's four-state run and its bad input
among them. The commits after a77e428 change only documents, run records and
``scripts/signoff.sh``, which the landing checks do not run. Run 50 is the
top's whole sign-off with ``--record`` on run 45's build (``SIGNOFF PASS
oxlip_ime: 29 passed``), whose figures are the top's record rows. Run 51 is
flat timing with the top's own registers as the port reference (commit
7daa698) on the sign-off views of run 50, and run 52 the own-check steps of
``make signoff`` on the same build at commit 0322236 (11 of 11). Run 53 is
the top's release run on the same build at commit f7cc012, started after run
52 at 02:44 UTC, and ended at 06:04 UTC with ``SIGNOFF PASS oxlip_ime: 30
passed`` (record 27 of 27, the audit at 12,005 s); it is recorded in
``runs/release_1_0.rst``. Run 54 is ``make handoff HANDOFF_RUN=54`` in the same clone and build
at commit f7cc012 while run 53 went on: the layouts were not remade, and the
manifest of 30 files passed 12 of 12 items. Run 55 is ``make signoff`` with ``SIGNOFF_RECORD=1`` on a clean
clone of commit b67c7f0 with an empty ``build/``, alone on the machine from
06:50 to 10:42 UTC: both layouts, both sign-offs (``SIGNOFF PASS`` at each
level) and the own checks passed in that one call, 15 of 15 steps. Its rows
are the sign-off's own figures, and its final DEFs equal run 45's byte for
byte. Run 56 is ``.ci/run`` with ``HOME`` unset on a clean clone of commit
e787e75, whose changes since b67c7f0 are documents and run records: 25 of 25
steps passed.

Run 34 is described in ``runs/hold_padding.rst``. Its partition layout comes
from commit 452ca80, and its partition row is the sign-off's timing (``--only
slack,electrical``). Its top row is a trial of the same commit's top flow on
the main build's top netlist, placement and partition views, from the clock
stage to the final stage, outside ``build/oxlip_ime``.

RTL freeze
----------

The RTL is frozen at commit e18e906 (reset synchronizer bypass as an AND-OR
cell), the last change to ``rtl/``. Runs 12 on are built from that RTL. From
here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit. Benches, constraints and layout scripts may still
change.

Commit 237f367 changes the write path and the split after the freeze, because
writes alone reached only 76.8 GB/s (``runs/write_stream.rst``). No layout has
been built from that RTL yet.
