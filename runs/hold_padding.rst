Hold padding at both levels
===========================

We traced the hold buffers of both levels to the paths they pad, before any
hold repair, and removed the padding that no short path asked for. The flow
now writes two reports for this at the clock stage (before hold repair) and at
global route:

- ``*_hold_groups.rpt`` puts every end under the stage's hold margin at FF in
  a group by the kind of its start and end (port, SRAM, partition pin, gated
  or ungated register, scan input), with its data delay, its window (required
  time less launch) and its skew (late capture less early launch, before
  CRPR).
- ``*_clock_branches.rpt`` gives the late clock latency of the gated and
  ungated registers, the SRAMs and the partition pins at SS and FF.

Both are written by ``report_hold_groups`` and ``report_clock_branches`` in
``flow/lib/common.tcl``. Hold buffers are counted as the instances named
``hold*`` in a database (the repair's cells and the partition's pads).

Partition
---------

The gated branches of the tree arrive a little ahead of the ungated ones, by
the same amount on the estimate and on extracted wires:

=========================  ===================  ===================
late latency at FF (ps)    clock tree estimate  extracted (routed)
=========================  ===================  ===================
gated registers (6,695)    174.0 to 194.7       161.5 to 180.7
ungated registers (1,346)  183.5 to 194.4       168.9 to 182.2
mean gated, ungated        185.7, 189.7         172.0, 177.1
SRAM clock pins (4)        190.8 to 202.0       177.5 to 184.8
=========================  ===================  ===================

The 114 clock gates' branches have mean latencies between 177.7 and 192.1 ps
on the estimate and between 164.2 and 178.9 ps once routed, so the routed tree
keeps the balance of its estimate. A round of the router's own tree balancing
after the tree left 4,105 ends under the margin against 3,980, and a BUFx12
for each SRAM clock buffer brought the SRAM pins only 1.7 ps earlier. Neither
was kept.

Before hold repair at the clock stage, 3,980 ends lie under the 10 ps margin
at FF (``clock_before_repair_hold_groups.rpt``):

.. code-block:: text

   group                                  ends    worst     mean     data   window     skew
   gated reg -> gated reg SI              1913     -9.5      6.5     38.6     32.0     25.4
   port cfg -> gated reg                   502     -3.9      3.8     36.7     32.9     18.8
   port ch -> gated reg                    403    -14.9      1.1     46.7     45.5     28.3
   gated reg -> ungated reg SI             359    -10.0      5.9     38.7     32.8     26.3
   ungated reg -> gated reg SI             267     -3.3      6.0     38.2     32.2     25.1
   ungated reg -> sram                     222    -17.4     -1.6     78.7     80.3     28.2
   gated reg -> sram                       111    -30.2    -14.8     76.6     91.4     40.8
   port ch -> ungated reg                  102    -16.8     -1.9     43.4     45.3     28.2

These paths are short in fact. The scan links run from one flop's ``QN`` to
the next one's ``SI`` with no logic. The ports have a minimum delay of 0 ps
from the mean arrival, as the partition timing budgets set it (Hold), and the
sign-off's port entries allow no more (``input_ns`` from 0.0). A port path
also gets no CRPR credit for the early and late derates of the tree. The SRAM
inputs have the view's 50 ps hold check. The clock stage pads all of these,
and that padding stays.

The global route stage then repaired hold with 20 ps in hand, because the
routed tree had once come out more skewed than its estimate. On the present
flow it does not (table above), and the larger margin padded 5,467 ends with
3,998 buffers. The global route stage now keeps the tree stage's 10 ps and
adds 931 buffers. Without the other 3,067, 80 ends fall under 10 ps on
extracted wires and the worst is +2.8 ps at FF. The pads after routing go to the ends
under 10 ps on extracted wires (80 ends, 77 pads), because flat timing reads
hold inside the partition 4 to 6 ps worse than the partition's own timing.

Top
---

The top's ``clk`` tree is 449 ps deep at FF (818 ps at SS) at its
registers, gated and ungated alike. The partitions' registers line up with
the band's, so the balance target is consistent with the views:

======================================  ==========  ==========
clock stage estimate (ps)               SS          FF
======================================  ==========  ==========
``u_chanN/clk`` late arrival (mean)     497.9       279.6
view insertion at 20 ps of clock slew   308.8       170.7
partition registers, by the above       806.7       450.3
band registers (12,860), late mean      817.5       448.7
band registers, late span               808 to 830  437 to 457
======================================  ==========  ==========

The FF view is written in a session of its own and has its own delays
(``clk`` to ``rsp_valid`` 306 ps against 592 ps in the SS view). A trial that
took the partitions' clock pins off the tree and gave them a branch of their
own from the root reached them at 451 to 462 ps at SS, so the partitions'
distance and their 309 ps of insertion set the tree's depth. The band alone
came to 577 ps (late mean at SS). That trial was not kept.

Before hold repair at the clock stage, 7,089 ends lie under the 15 ps margin
at FF:

.. code-block:: text

   group                                  ends    worst     mean     data   window     skew
   gated reg -> gated reg SI              3337    -38.5      2.1     40.5     38.4     53.8
   port fab -> gated reg                  2233    -59.9    -39.1     28.8     67.9     53.9
   gated reg -> gated reg                 1055    -24.4      4.0     58.8     54.8     54.1
   gated reg -> ungated reg SI             155    -28.2      1.8     39.4     37.6     51.2
   port ch -> partition                     27      5.5     12.7     12.5     -0.2   -113.7

The fabric inputs carry the early and late derates of the whole 449 ps tree
in their window (about 42 ps), and the locked limits allow them no minimum
delay above 0 ps. These ends and the scan links keep their padding.

At global route only 302 ends were under the 10 ps margin before repair, and
the route stage still added 10,857 hold buffers. The router's slew repair
sharpened 13,290 nets into and over the partitions against crosstalk, which
took setup from -28.5 to -222.3 ps, and the setup repair after it sized every
cell together:

.. code-block:: text

   [INFO RSZ-9972] Found 15847 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 13628 buffers in 13290 nets.
   [INFO RSZ-0051] Resized 8265 instances: 3559 up, 0 up match, 1408 down, 3298 VT
   [INFO RSZ-0032] Inserted 10371 hold buffers.

The resizing undid the clock stage's padding at some 4,500 ends (2,345 data
and 2,111 scan inputs of the band's registers, 708 partition ``ch_rdat`` pins,
by the new chains' ends). The hold round after routing then padded 4,658 ends
that met the margin, for coupling that the sign-off's timing does not count:

.. code-block:: text

   [INFO RSZ-9495] 4658 endpoints meet hold too narrowly for coupling and variation.
   [INFO RSZ-0032] Inserted 3706 hold buffers.

The setup repair on global routes now keeps to the cells of failing paths,
and the hold round pads only the ends under its margin. The router's options
for this are in ``tools/``. Its setup repair then resized 223 cells and the
route stage added 548 hold buffers. The hold round's setup repair resized 27
cells and its hold repair added 13 buffers.

Three more trials were not kept:

- Leaving out the crosstalk cures kept the slew repair to 3 buffers and setup
  at -28.5 ps, but the setup repair still sized 3,539 cells and the route
  stage added 9,809 hold buffers.
- A 10 ps hold margin at the clock stage started the setup repair on global
  routes 312 ps short. The repair then sized 4,075 cells even with the scope
  above, and the route stage added 9,568 hold buffers.
- With both, 1,629 ends were under the margin at global route before repair,
  and hold ended at -6.7 ps at FF after routing.

The scope therefore rests on a setup repair that starts near its target. A
netlist that reaches global route far short of setup can still bring the
sizing back.

Figures
-------

The partition was rebuilt with ``make channel_final channel_views
TOOL_THREADS=8`` at commit 452ca80 (``build/ime_channel``), and the sign-off
ran ``--only slack,electrical`` on it (``build/so_slack_final``). Rebuilt
again at commit e391fe5, whose changes after 452ca80 are reports and comments,
it gave the same final DEF and SS and FF views (equal checksums). The
partition before is the main build's layout (the flow of commit 74140c0),
counted by the final stage of commit 153d850.

The top was run on the existing netlist, floorplan, placement and partition
views of the main build, with the stage runner in the make rules'
environment, into ``/var/cache/oxlip-ime/hold_build/scratch``: ``top_base``
with the flow of commit f3cf4e7 and ``top_head`` with that of commit 452ca80.
The make rules would have synthesized the top again against the rebuilt
partition's views. Power is the timer's, at SS with its default activity, so
it compares layouts and is no sign-off figure. The top's power counts its own
cells only.

===============================  ==============  ==============
partition ``ime_channel``        before          after
===============================  ==============  ==============
hold buffers                     7,993           5,003
of these, clock stage            3,945           3,945
of these, global route           4,048           981
of these, pads after routing     0               77
hold buffer area (um2)           641.4           388.5
cells (no taps or fillers)       39,684          36,694
design area (um2)                10,076          9,823
power at SS (mW)                 137.67          136.86
flow final, setup at SS (ps)     +64.7           +64.4
flow final, hold at FF (ps)      +8.4            +9.4
flow final, hold at SS (ps)      +10.5           +10.2
sign-off setup, func SS (ps)     +82.2 (run 29)  +82.3
sign-off hold, func FF (ps)      +8.4 (run 29)   +8.8
===============================  ==============  ==============

===============================  ==============  ==============
top ``oxlip_ime``                before          after
===============================  ==============  ==============
hold buffers, final              34,077          20,132
after the clock stage            19,571          19,571
after the route stage            30,371          20,119
hold buffer area (um2)           2,798.3         1,633.0
cells (no taps, fill or blocks)  118,592         105,094
design area (um2, with blocks)   165,629         164,414
power at SS, own cells (mW)      62.13           57.52
flow final, setup at SS (ps)     +10.1           +11.1
flow final, hold at FF (ps)      +11.1           +10.3
flow final, hold at SS (ps)      +35.3           +30.2
shift mode, setup at SS (ps)     +928.4          +926.8
shift mode, hold at FF (ps)      +11.1           +10.3
router markers                   0               0
===============================  ==============  ==============

The top before is the main build's final layout. ``top_base`` repeats its
clock and route stages with the same repair counts. The shift mode was timed in a session of
its own on each final database and its extraction, with
``constraints/oxlip_ime_shift.sdc``. The worst hold path of the top was
``u_split.g_beat[1].high_value[54]`` to ``u_split.g_beat[1].spare_value[188]``
(+11.1 ps at FF) and is now ``u_ring.g_channel[2].u_bridge.cfg_data[126]`` to
``u_ring.g_channel[2].u_bridge.read_hold[3]`` (+10.3 ps). Both are register
to register paths of the top's own logic.

The same top flow with the rebuilt partition's views (``top_newviews``)
ends with 21,367 hold buffers in 106,967 cells, setup +2.6 ps at SS and hold
+10.1 ps at FF, and +934.4 ps and +10.1 ps in shift mode. The partition's
inputs now keep 10 ps of hold in hand rather than 20, so the window at the
``ch`` pins grows by about 6 ps, and 510 ``ch`` port paths into the
partitions fall under the margin at global route (12 with the old views).
The top's total rises by 1,235 buffers, against 2,990 fewer in each of the
eight partitions. Over the chip that is 61,391 hold buffers against
98,021.

The worst hold paths of the partition are the write data inputs, before
``wdat_data[4]`` to ``u_write_path.g_fifo[10].beat[4]`` (+8.4 ps at FF) and
after ``wdat_data[52]`` to ``u_write_path.g_fifo[11].beat[52]`` (+9.4 ps). The
sign-off's slack and electrical checks passed (48 of 48 and 13 of 13 items),
with hold at +8.8 ps at FF in both modes.

Not run and open
----------------

- The partition's other sign-off checks and ``make own_checks``. Flat timing
  across the partitions' pins was not run on the rebuilt views.
- The top's sign-off, its GDS and its hand-off views. The top's RTL is being
  changed, and its layout will be rebuilt from the new RTL with this flow.
  The trials above did not resynthesize the top against the rebuilt
  partition's views, as the make rules will.
- The fabric inputs' and the scan links' padding stays, and it is most of the
  top's clock stage (19,571 buffers).
