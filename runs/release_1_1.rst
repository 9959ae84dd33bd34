Release 1.1: clock distribution and hold padding
================================================

Release 1.0 carries some 77,000 hold buffers in 444,000 placed standard
cells, and the top's stock ``clk`` tree reaches the band's registers about
890 ps after the pin at SS (late mean). Release 1.1 rebuilds the partition's
tree with fewer levels, replaces the top's stock tree by a designed trunk,
orders the scan chains of both levels by clock branch after the tree, and
clocks the fabric input registers a little early. It changes no RTL, bench
or constraint. This record holds the runs of that work, failed ones too.

Runs 57 to 65 and 67 were made in the working build of this work, between
commits 521afbc and 3095a5f; run 66 on a clean clone. Figures that rest on the
SRAMs' typical-only views (power, and timing into and out of the SRAMs) are
estimates.

Before
------

The "before" column is release 1.0's build (run 55, byte for byte run 45),
read by ``make clock_inventory`` (``scripts/clock_inventory.py`` and
``scripts/clock_inventory.tcl``) with ``INVENTORY_BUILD`` at that build.
Arrivals are on ``final.spef``, from each level's ``clk`` pin, with the 5%
derates.

=====================================================  ===============  ===============  ========
figure                                                 ime_channel      oxlip_ime        block
=====================================================  ===============  ===============  ========
placed standard cells                                  38,231           138,139          443,987
standard-cell area (um2)                               6,114.6          17,968.6         66,885.1
hold buffers                                           5,739            31,133           77,045
hold buffer area (um2)                                 456.0            2,542.8          6,190.7
clock buffers                                          702              1,584            7,200
clock buffer area (um2)                                125.5            297.7            1,301.4
clock gates                                            116              136              1,064
power, TT, 2:1 workload (mW, estimate)                 36.83            16.08 (own)      310.74
clock network power (mW, estimate)                     2.574            3.112            23.707
sign-off ``clock_latency_ns``                          0.394            0.851
SS registers, late mean (ps)                           417.0            889.2
SS registers, early min to late max (ps)               353.0 to 449.2   753.9 to 907.8
SS ``u_chanN/clk``, late, min to max (ps)                               422.7 to 443.4
FF registers, late mean (ps)                           228.7            477.2
FF ``u_chanN/clk``, late, min to max (ps)                               231.3 to 245.9
=====================================================  ===============  ===============  ========

Hold buffers by the stage that added them (names ``hold*`` and ``hold_pad*``):

===========  =====================  ===========
level        stage                  added
===========  =====================  ===========
ime_channel  clock                  4,746
ime_channel  global route           928
ime_channel  hold pads              65
oxlip_ime    clock                  18,779
oxlip_ime    route                  12,343
oxlip_ime    hold round (eco)       11
===========  =====================  ===========

Clock-stage trials
------------------

Each trial ran one level's clock stage on release 1.0's placement, 35 s for
the partition and 90 s for the top, and was judged by the clock-branch report
and the hold groups before repair. They are not in the run table.

Partition, from its ``clk`` pin, late at SS, and hold buffers of the stage:

=====  =========================================================  ===========  =======
trial  tree                                                       registers    hold
=====  =========================================================  ===========  =======
base   release 1.0 (RVT, BUFx12 root, default clusters)           435 to 481   4,746
A      base, gates moved to the median of their registers         426 to 475   4,860
B      RVT, BUFx24 root, clusters of 32 within 40 um              340 to 372   4,364
D      B in LVT                                                   335 to 354   3,263
F      D with clusters of 64 within 60 um                         270 to 302   3,832
G      D, SRAMs fed one level above the leaf                      335 to 353   2,769
I      F and G                                                    270 to 295   3,244
K      I with the gates moved (kept)                              277 to 301   2,822
=====  =========================================================  ===========  =======

Inverters in the buffer list changed nothing (trial E). Moving the gates
alone cost latency in A and C, but with the LVT clusters (K against I) it
kept the latency and took 420 fewer hold buffers, and the plan asks for it.

Top, on release 1.0's placement and the new partition views:

- T1: a trunk with eight column taps and fixed delay lines, and the tree
  builder asked for the tap nets alone (``-clk_nets``). The gates' own nets
  got no tree, and the band spread from 510 to 934 ps. Listing the gates'
  nets too (T2) built them, but as trees of their own, 180 ps apart from the
  ungated registers.
- T3: the whole tree from the clock source with the trunk's nets skipped.
  Gated and ungated registers came within 32 ps, but the taps differed by up
  to 105 ps, because the sinks sit mostly under two central taps.
- T5: per-tap delay cells in front of each tap, balanced at SS. The band's
  mean came within 2 ps of the partitions' registers at SS and 1 ps at FF,
  but the fabric taps came 75 ps late, and moving the top's clock gates to
  the middle of their registers took the fabric gates' enables 100 um from
  their pins (setup -50 ps). The top's gates stay where global placement
  puts them, and the fabric taps stand at the middle of their sinks.
- With a fabric advance of 40 ps the fabric gates still missed their enable
  setup by 54 ps: the tree builder had left them as RVT ICGx4DC. Swapping the
  fabric taps' gates to LVT and an advance of 15 ps gave +8.7 ps.

Layouts
-------

Run 57 rebuilt the partition with the new tree (trial K's settings): 3,842
hold buffers and 35,874 placed standard cells. Run 58 added the scan order
by clock branch: 1,348 hold buffers, 33,363 cells, the latest register 280
ps (late) after the ``clk`` pin at SS on extracted wires, hold +2.4 ps at FF
in the flow (the pads' margin is 10 ps; the sign-off reads +6.4 ps).

Run 59 was the partition's whole sign-off on run 58's layout:
``SIGNOFF FAIL ime_channel (not signed off): 28 passed; failed: record``.
Every check passed but ``record``, which holds the figures to release 1.0's
``runs/signoff.csv`` (power 35.97 mW against 36.83). Setup +47.4 ps, hold
+6.4 ps.

Run 60 was the top's first trunk layout: 13,298 hold buffers, of which the
route stage added 7,261 for 834 ends under its 10 ps margin, mostly within 6
ps of it. The route stage's hold repair now pads only the ends under its
margin, as the hold round does, which took 1,254 buffers for the same ends
(run 61: 7,375 hold buffers, 115,342 placed cells, setup +12.7 ps and hold
+10.2 ps in the flow).

Run 62 was the top's sign-off of ``slack``, ``clocks`` and ``electrical`` on
run 61 (``--out build/so_top_quick``): ``PASS slack 42 of 42`` and ``PASS
electrical 13 of 13``. The run ended with no verdict while the timing audit
of ``clocks`` was running, so ``clocks`` did not run to its end and is not
counted.

The review of the written plan and of runs 58 to 62 (rows X1 to X9 of the
design review) found the partitions and the band 13 to 14 ps apart at every
corner on the routes, the partition's insertion read at the wrong slew, and
the fabric advance off its plan. Run 63 is the trunk after those fixes.

Run 63 and the trials behind it
-------------------------------

Each of these rebuilt the top from its clock stage on run 58's partition
views, about six minutes, and was judged by the final stage's
``final_trunk.rpt`` on the final extraction (partitions' registers from the
band's mean, ps):

=====================================================  ==============  ==============
trunk                                                  SS              FF
=====================================================  ==============  ==============
first trunk (runs 60 and 61), pins straight from pairs  -7.4 to +9.5    see X1
pin drivers, fabric taps on the centre node             +2.4 to +15.2   +13.1 to +22.2
fabric taps on the pairs, rebalanced on global routes   -8.3 to +7.6    +2.1 to +13.9
fabric taps on the halves, pin drivers at the pins      -3.3 to +7.7    +6.3 to +14.5
pin drivers at the mean reach from the pairs            +3.5 to +7.4    +10.7 to +14.7
balanced on the extraction alone, two rounds (run 63)   -10.0 to +1.6   +2.8 to +13.5
root midway between the halves, no centre node          -19.3 to +9.8   -4.4 to +20.3
=====================================================  ==============  ==============

The fabric taps on the centre node needed eight or nine delay cells each,
whose delay halves from SS to FF. Rebalanced on the global routes, the taps
followed an estimate that put the trunk's west half 25 ps slower than its
extraction. Without the centre node, the root's long east branch routed with
many M7 jogs and came 27 ps after the west one. Run 63 is the fifth row,
whose layout the flow at commit 3095a5f rebuilds byte for byte (its final
DEF was built twice, the second time after the root trial).

In run 63 the band's mean lies 548.9 ps after the ``clk`` pin at SS and
367.8 ps at FF (middle of early and late), the partitions' pins 303.6 to
315.6 ps at SS and 216.9 to 227.8 ps at FF, and the band's registers 496.2
to 572.3 ps at SS and 337.6 to 385.6 ps at FF.
The partitions of the west half sit 10 ps before those of the east at both
corners: the router took the east branch of the centre node with more jogs
on M7. At FF every partition trails the band's mean, by 2.8 to 13.5 ps: a
delay cell falls to about half from SS to FF, and the partitions' path, in
which the trunk's wire is a third, falls to two thirds. So the rule of the
plan, level within 10 ps at SS and at FF, is met at SS and missed at FF by
up to 3.5 ps, on the four eastern partitions. It stands in ``tb/pending``.

Hold before repair, at FF
~~~~~~~~~~~~~~~~~~~~~~~~~

Partition, run 58, clock stage (10 ps margin); release 1.0 had 4,173 ends,
of them 2,804 on scan links and 366 into the SRAMs:

================================  ======  =======  =======
group                             ends    worst    mean
================================  ======  =======  =======
port cfg -> gated reg             508     -14.1    -6.6
port ch -> gated reg              327     -13.4    +1.7
gated reg -> sram                 61      -8.9     -3.3
port req -> gated reg             60      -13.0    -5.2
port ch -> ungated reg            55      -0.8     +5.3
gated reg -> gated reg SI         43      +0.2     +6.7
all                               1,079
================================  ======  =======  =======

Gated and ungated registers stay level (late mean 269.6 and 273.6 ps at SS,
170.0 and 172.5 ps at FF, on extracted wires), so no hold cell is spent
between them. What is left is the port inputs, whose minimum delay of 0 ps
counts from the mean arrival with no common-path credit.

Top, run 63, clock stage (15 ps margin); release 1.0 had 12,715 ends, of them
8,080 on scan links and 1,194 on fabric inputs:

================================  ======  =======  =======
group                             ends    worst    mean
================================  ======  =======  =======
gated reg -> gated reg            1,545   -8.9     +7.3
port fab -> gated reg             850     -35.0    -8.1
gated reg -> gated reg SI         636     -35.6    +4.4
port ch -> partition              411     -2.3     +11.3
all                               3,631
================================  ======  =======  =======

After
-----

================================================  ==============  ==============  ==============
figure                                            release 1.0     release 1.1     from
================================================  ==============  ==============  ==============
hold buffers, partition                           5,739           1,348           run 58
hold buffers, top                                 31,133          9,043           run 63
hold buffers, block                               77,045          19,827          runs 58, 63
placed standard cells, partition                  38,231          33,363          run 58
placed standard cells, top                        138,139         117,633         run 63
placed standard cells, block                      443,987         384,537         runs 58, 63
partition's latest register, late, SS (ps)        449.2           280.3           run 58
partition ``clock_latency_ns``                    0.394           0.252           run 59
partition clock power (mW, estimate)              2.574           2.037           run 59
partition power, TT (mW, estimate)                36.83           35.97           run 59
top registers, late mean at SS (ps)               889.2           586.6           run 63
top registers, late max at SS (ps)                907.8           612.9           run 63
``u_chanN/clk``, late, at SS (ps)                 422.7 to 443.4  322.7 to 335.4  run 63
top registers, late mean at FF (ps)               477.2           392.4           run 63
``u_chanN/clk``, late, at FF (ps)                 231.3 to 245.9  230.4 to 242.0  run 63
top clock power (mW, estimate)                    3.112           3.681           run 65
top's own power, TT (mW, estimate)                16.08           16.20           run 65
block clock power (mW, estimate)                  23.707          19.977          runs 59, 65
block power, TT, 2:1 workload (mW, estimate)      310.74          303.95          run 65
top sign-off setup at SS, hold at FF (ps)         +13.5, +4.2     +19.2, +4.6     run 65
partition sign-off setup at SS, hold at FF (ps)   +61.8, +7.6     +47.4, +6.4     run 59
static IR drop, partition and top                 0.42%, 2.05%    0.36%, 2.00%    runs 59, 65
clock-pin slew at TT, top, worst (ps)             32.4            28.8            run 63
================================================  ==============  ==============  ==============

The block's clock power falls by 3.7 mW, all in the partitions (0.54 mW
each). The top's own clock power rises by 0.57 mW: the trunk's doubled M6
and M7 and its 42 delay cells drive more wire than the stock tree's first
levels did. The sign-off's ``clock_latency_ns`` of the top comes with the
``clocks`` check, which has not run on release 1.1, so ``make
clock_inventory`` on this build stops on that missing figure (as it
should) and the after column is taken from its arrival sessions, which ran,
and from the reports named in the last column. Ring_clk is not in these
figures.

Flat timing on the flow's routed views of runs 58 and 63 (run 64, ``make
flat_timing FLAT_VIEWS=flow``) passed 32 of 32 items: setup +12.4 ps at SS
(+78.5 ps across the partitions' pins), hold +9.1 ps at FF (+9.6 ps across
the pins). On the sign-off's own netlists and extraction of runs 59 and 65
(run 67, ``FLAT_VIEWS=final``, with ``build/signoff/oxlip_ime`` pointing at
run 65's folder) it passed 32 of 32 again: setup +18.7 ps (+83.7 ps across
the pins), hold +4.2 ps at FF on ``u_split.g_gearbox[2].entry_value[74]`` to
``part_value[74]`` inside the top, and +5.8 ps across the pins on
``ch4_rdat_data[119]``. Release 1.0 read +15.0, +58.4, +4.2 and +8.3 ps
(run 51).

Run 65 is the top's sign-off of ``slack``, ``electrical``, ``power``,
``ir``, ``size``, ``placement``, ``macros``, ``grid``, ``routing``,
``antenna``, ``corners``, ``parasitics`` and ``structure`` on run 63
(``--out build/so_top_q2``, ten jobs, 62 minutes):

::

   PASS  size         2 of 2 items passed, 75 s
   PASS  slack        42 of 42 items passed, 1203 s
   PASS  power        4 of 4 items passed, 1294 s
   PASS  ir           2 of 2 items passed, 2540 s
   PASS  routing      6 of 6 items passed, 3696 s
   SIGNOFF PARTIAL oxlip_ime (not signed off): 12 passed; not applicable: antenna; not run: lock,
   design, bench, coverage, mutants, gatesim, equiv, rtl, crossings, frozen, drc, lvs, clocks, sdc,
   constrained, exceptions, rebuilt, levels, goals, faults, record

The size check counted 59,617 cells (59,698 synthesized) against the bar of
90,000. The IR split check (``make ir_split``) passed 3 of 3 items on runs
59 and 65: 0.360% and 2.000%, 2.360% in all. Run 66 is ``.ci/run`` with
``HOME`` unset on a clean clone of the tree of commit def9fb3 (cloned as
f5a6f79, before the message of an earlier commit was corrected): 25 of 25
steps passed in 19 minutes. Run 68 repeated them on a clean clone of commit
f43f220, whose changes since are the README's and this record's: 25 of 25
steps passed in 20 minutes. The floorplan checks passed 22 of 22 and 24 of 24 items on the
final DEFs, the Vt mix 0 SLVT with RVT 95.3% of the partition's and 87.9% of
the top's cells, and the scan shift simulation 10 of 10 chains' items in the
partition and 11 of 11 at the top on the final netlists, all on the same
layouts.

Not run
-------

- The whole ``make signoff`` of release 1.1 on a clean checkout. The top's
  DRC, LVS, bench, gate-level simulation, equivalence, mutants, coverage,
  crossings and timing audit (clocks, sdc, constrained, exceptions) have not
  run on its layouts, and neither has the release run.
- Flat timing on the sign-off's own extraction of the top.
