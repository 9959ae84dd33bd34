Own checks
==========

The sign-off command judges each level of Oxlip-IME on its own. It does not
count threshold-voltage flavours, trace scan chains, add the two levels' IR
drops or time the eight ``ime_channel`` copies flat inside ``oxlip_ime``. We
cover those four with checks of our own, and hold the layouts to the
floorplan and scan targets with ``scripts/check_floorplan.py``. ``make
signoff`` runs all of them on the final layouts after the two sign-off runs.

Every check prints one ``PASS`` or ``FAIL`` line per item and ends with
``N passed, N failed``. It exits non-zero on any failed item. A missing file,
a missing section or figure, or a line that cannot be parsed is a failed item.
Outputs go to ``build/checks/``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 26 26

   * - check
     - bound
     - command
     - reads
     - leaves out
   * - Vt mix
     - no SLVT instance, RVT at least 30% of standard-cell instances, at
       each level
     - ``make vt_mix``
     - ``build/<level>/<stage>.def`` (``VT_STAGE``, default ``place``), the
       platform LEFs and, at the top, the partition's LEF
     - Leakage and area (the area column is for information). A partition
       counts as one macro at the top.
   * - scan shift, partition
     - every partition chain shows its pattern and the complement at
       ``scan_out[k]`` after exactly its stitched length
     - ``make scan_shift``
     - a netlist written from ``build/ime_channel/<stage>.odb``
       (``SCAN_STAGE``), ``build/ime_channel/reports/scan_chains.rpt``, the
       slow Liberty of both flavours and the SRAM models in ``sim/``
     - Shift timing and capture. The top's chains are in the next row.
   * - scan shift, top
     - chains 0 to 7 show their pattern and the complement at
       ``scan_out[c]`` after exactly the top segment plus chain c of the
       eight partitions, chain 8 after exactly the ring chain
     - ``make scan_shift_top``
     - netlists written from ``build/oxlip_ime/<stage>.odb`` and
       ``build/ime_channel/<stage>.odb`` (``SCAN_STAGE``), both levels'
       ``reports/scan_chains.rpt``, the same cell and SRAM models
     - Shift timing, capture, the clock of each flop, and a top chain that
       runs through another partition chain of the same length.
   * - IR split
     - partition at most 0.5%, top at most 2.5%, their sum at most 3.0% per
       rail
     - ``make ir_split``
     - ``build/signoff/ime_channel/report.json`` and
       ``build/signoff/oxlip_ime/report.json``
     - Current density. The drop is not recomputed.
   * - flat timing
     - setup and hold slack not negative in ``func`` and ``shift`` at SS and
       FF, overall and across a partition's pins, and every register clocked
     - ``make flat_timing``
     - both levels' netlists, both levels' parasitics (eight copies of the
       partition's), ``constraints/oxlip_ime_<mode>.sdc``
     - The TT corner and crosstalk. On placed views, clock latency and skew.

The floorplan check, the latency check and the four-state simulation are
described below the table. The make lines are in ``scripts/checks.mk``.
``make own_checks`` runs the five checks of the table and ``make
own_checks_bad_input`` runs every bad-input target.

Vt mix
------

The flavour is read from the cell name: ``_R`` is RVT, ``_L`` LVT and ``_SL``
SLVT. The share is taken over standard-cell instances only. That is logic,
flops, clock gates, buffers, inverters and tie cells. Instances of a LEF class
``BLOCK`` master (SRAMs, and at the top the eight partitions) are listed as
macros. Instances of ``CORE SPACER``, ``CORE WELLTAP``, ``ENDCAP`` or of any
master without a signal pin (taps, fill, decap) are listed as physical-only.
Neither group enters the share, but an SLVT cell in any group fails the check.
A master without a LEF view fails it too.

The hand-off report, a text table with counts and areas by group and flavour,
is written to ``build/checks/vt_mix_<level>.txt``.

Scan shift
----------

The netlist is written without physical-only cells, and the cell models are
made from the slow Liberty of both flavours. Reading Liberty leaves out the
clock gates, so the script writes a latch model for each ICG master that the
netlist uses. The testbench ``tests/scan_shift_tb.sv`` holds ``scan_en`` and
``test_mode`` at 1 and leaves the functional inputs unconnected. It shifts a
different pseudo-random sequence into each ``scan_in[k]`` for the longest
chain plus 32 cycles, then its complement for as long again. Each SDFH drives
QN only, so a chain of odd length gives the inverted sequence.

The expected lengths are those that the stitcher wrote at global placement,
not lengths traced in the netlist under test. Their sum must equal the number
of SDFH instances in the netlist, so a report from another placement fails.
The simulation has zero delay, so the check says nothing about shift timing,
which flat timing and the sign-off slack cover.

Scan shift at the top
---------------------

``make scan_shift_top`` runs the top's netlist with the partition's netlist
as module ``ime_channel`` of all eight instances, written from the same stage
of each level. The testbench ``tests/scan_shift_top_tb.sv`` holds every
functional input at 0 and both resets inactive, sets ``scan_en`` and
``test_mode`` to 1 and runs ``clk`` and ``ring_clk`` together at 100 MHz.
Each of the nine chains gets its own sequence and then its complement, for
the longest chain plus 32 cycles each, as in the partition's check.

The expected length of chain c (0 to 7) is top segment c from the top
report's ``top_segments`` line plus eight times chain c from the partition
report's ``lengths`` line. Chain 8 is the top report's ``ring_chain``. The
script adds them up and passes them to the testbench as plusargs. Their sum
must equal the SDFH instances of the top netlist plus eight times those of
the partition netlist, and the top netlist must hold exactly eight
``ime_channel`` instances.

The check does not cover the following:

- Shift timing and hold across the partitions' pins, because the simulation
  has zero delay. Flat timing in ``shift`` covers them.
- The clock of each flop. Both clocks rise together, so a ring flop on
  ``clk`` or a chain that crosses between the clocks would still shift. The
  floorplan check traces each flop's clock.
- The partition chain that a top chain runs through. Partition chains can
  have the same length (five of 1,038 flops in run 40), so a top chain that
  enters and leaves a partition on the pins of another chain of that length
  would still pass.
- Capture, the functional pins and the order of flops within a chain.

On the final layouts of runs 40 and 41 (RTL of commit 6122e50), the check at
commit fc87950 passed 11 of 11 items in ``build/checks/scan/top_final`` of a
development build, and on the final layouts of run 45 (commit 25372ae) it
passed 11 of 11 items again with the same chain lengths, in 57 s:

=========  ===============================  ===============
chain      flops                            result
=========  ===============================  ===============
0, 4, 6    2,386 + 8 x 1,038 = 10,690       pass
1, 3       2,387 + 8 x 1,038 = 10,691       pass, inverted
2          2,386 + 8 x 1,039 = 10,698       pass
5, 7       2,387 + 8 x 1,039 = 10,699       pass, inverted
8          1,903                            pass, inverted
=========  ===============================  ===============

That is 87,451 scan flops, 20,995 at the top and 8,307 in each partition.
The simulation takes the 137,005 cells of the top and eight times the 37,461
cells and four SRAMs of the partition, 436,725 instances in all. Its 21,462
shifts took 41 s on one simulator thread with at most 0.70 GB, on a machine
shared with other runs. Writing the top netlist took 4 s and 0.88 GB.

In the bad-input run at the same commit, the cut in the top netlist fell on
a flop of a ring stop and failed chain 8, the cut in the partition netlist
failed chain 1, and the swap, between a flop of chain 5 and one of the ring
chain, failed chains 5 and 8. The three runs took 2 min 5 s.

IR split
--------

The figures are ``ir_drop_pct`` and any ``ir_drop_pct_<net>`` from the run's
figures or from its ``ir`` check. A level's worst figure is held to its own
limit. Where both levels give a figure for the same rail, the sum is taken rail
by rail, otherwise the two worst figures are added. With limits of 0.5% and
2.5% the sum bound only binds if a level's limit is raised. A run that left out
``ir`` (an early or partial run) has no figure and fails.

The top is judged on the sign-off's own figure. That analysis draws each
partition copy's whole current (30.8 mW from the partition's own power run) at
one node in the partition's middle, while the partition takes it from its M6
straps over its whole area, so the top's figure is that of eight point loads
(2.35% on VDD in run 32, at ``u_chan4``) and overstates the top's own drop.
``make ir_split_cells`` judges the top at its own cells instead, to show where
the top's grid is weak. It reads the analysis's ``VDD.voltage.csv`` and
``VSS.voltage.csv`` from ``build/signoff/oxlip_ime/ir``, leaves out the
``u_chan*`` rows, and takes the worst drop of the remaining cell terminals
against the supply in ``VDD.log`` (1.91% on VDD and 1.24% on VSS in run 32).

Flat timing
-----------

``scripts/flat_timing.tcl`` reads the cell Liberty of one corner, both
netlists, links ``oxlip_ime``, reads the partition's parasitics once for each
instance of ``ime_channel`` (``read_spef -path u_chanN``) and then the top's,
and reads the top's constraints of one mode. Each of the four mode and corner
pairs runs in a session of its own and writes
``build/checks/flat_timing/<views>/<mode>_<corner>.rpt`` with the worst path of
each path group, overall and through a partition's pins. ``check_setup`` must
find no register clock pin without a clock.

The flop Liberty is read from copies in which the clock gates' falling output
arc has no condition on ``ENA`` and ``SE``. With that condition and ``SE`` held
at 1 in ``shift``, the timer can pass no clock edge through a gate, and the
registers behind it would go untimed. The sign-off command reads the same
change.

Three sets of views can be timed:

=================  ==========================================================
``FLAT_VIEWS``     views
=================  ==========================================================
``placed``         netlists and parasitics estimated from
                   ``build/<level>/place.odb`` by ``scripts/placed_views.tcl``,
                   ideal clocks, the same parasitics at both corners
``flow``           netlists from ``build/<level>/final.odb`` and the flow's
                   ``final.spef`` at both corners, propagated clocks
``final``          ``build/signoff/<level>/layout/final.v`` and
                   ``parasitics/<corner>.spef``, propagated clocks
=================  ==========================================================

Placed views are the default until both levels have been signed off. Their
hold figures mean little before the clock tree is built, and the output says
which views were timed.

The top's port budgets count from the mean clock arrival at the top's own
registers (``at_mean_arrival`` in the constraints), which the top's sign-off
takes with each partition as a macro. Flat, ``at_mean_arrival`` would average
over the partitions' registers as well, which the tree clocks ahead of the
band's, and every top port would count from an earlier edge than in the top's
own timing (run 45: setup -36.3 ps on ``fab3_rsp_data[10]``, hold -0.3 ps on
``fab3_req_addr[9]``, both passing in the top's sign-off). The check therefore
reads a copy of the constraints, ``<mode>_<corner>.sdc`` beside the report,
in which each ``at_mean_arrival`` is replaced by ``top_reference``: the same
choice, the register nearest the mean at the corner, made over the
registers outside the ``ime_channel`` copies. The item
``reference/<mode>/<corner>`` names the register, the count and the mean for
each clock, and fails when the constraints take no ``at_mean_arrival``.

Floorplan and scan targets
--------------------------

``scripts/check_floorplan.py`` reads a DEF, the LEFs and the flow's settings.
CI runs it on the partition's global placement, and ``make signoff`` on both
final layouts.

=================  ==========================================================
level              items
=================  ==========================================================
partition          utilization of the core between 50% and 60% (cells, taps
                   and macros, no fill), the four SRAMs in their halves
                   facing the logic column, the line banks on opposite sides,
                   pins by edge, pins on M6 or below, signal layers up to M6
                   in the settings, every scan flop on one of the 8 chains
top                2:1 die within 1.8 to 2.2, the keep-out's placement
                   blockage within 1 um of (0.4 W, 0.5 H) and 45 x 45 um,
                   no cell in it, routing blockages on M1 to M6 over it and
                   no routed wire, patch or via on M1 to M6 inside it, the
                   partitions in channel order and unmirrored, plain
                   channels at most 12 um with one keep-out column, pins by
                   edge, signal pins on M7 or below, signal layers up to M7,
                   chains 0 to 7 through all eight partitions on ``clk`` and
                   chain 8 on ``ring_clk``
=================  ==========================================================

A chain is followed from ``scan_in[k]`` through buffers, inverters and
repeater strings, and through a partition from its ``scan_in[k]`` to its
``scan_out[k]``. A flop's clock domain is the clock port that its clock pin
traces back to through the tree and the clock gates.

The SDCs set no slew limit on clock paths (``set_max_transition
-clock_path``), so no clock-tree slew check of our own applies. The clock
pins are held to the library's 0.32 ns limit by the sign-off's electrical
check at every corner and mode.

Latency and four-state
----------------------

``scripts/check_latency.py`` reads the keystream probe's three seeds (read
request to keystream, at most 13 cycles) and the bench's ``latency`` run (read
beat pin to pin, at most 8 cycles), and fails on a missing or unparsed
figure. ``make four_state`` runs the top in four states from unknown and
fails on any control output that is unknown once reset has acted.

``make four_state_channel`` does the same for ``ime_channel`` alone, with a
testbench (``tests/four_state_channel_tb.sv``) built from *Oxlip-IME
interface*, section Partition ports. Every register and memory starts unknown, and
``rst_n`` is held low for its minimum of 8 ``clk`` cycles with ``scan_en`` and
``test_mode`` at 0. The testbench then writes a key to slot 0 over ``cfg_`` and
enables it, and sends one write and one read of one line. A small controller
model on the ``ch_`` ports answers the miss read with a counter word, takes the
write line and returns it to the read. From the first falling edge after
``rst_n`` rises, every valid, every ready and every ``sts_`` output must be
known in every cycle. A payload is checked only while its valid is high. The
write line must also carry the ciphertext of the stored counter plus one, and
the read must return the written data with its ``req_id``, beats 0 to 3 and
``err`` low.

The write, beat and error bits behind a low valid (``ch_cmd_write``,
``ch_meta_write``, ``rsp_beat``, ``rsp_err``) are listed as ``IDLE`` lines
and do not fail the partition's run. On the present RTL ``rsp_beat`` and
``rsp_err`` are unknown from reset until the first read beat, because the
read path's output register has no reset. The top's run would fail on the
same pattern at a fabric port.

These runs were made at commit 5ba5ebe, whose RTL is that of commit 0ec6553,
with two simulator threads. The times are wall times of the make target,
compilation included.

.. list-table::
   :header-rows: 1
   :widths: 30 34 44 8

   * - target
     - folder
     - result
     - time
   * - ``four_state_channel``
     - ``build/probe/four_state_channel``
     - pass, 992 ``clk`` cycles checked, ``IDLE`` lines for ``rsp_beat`` and
       ``rsp_err`` (320 cycles each)
     - 1.4 s
   * - ``four_state_channel_bad_input``
     - ``build/probe/four_state_channel/bad_input``
     - refused, ``ch_sync_valid`` unknown in all 992 cycles, no other
       ``UNKNOWN`` line
     - 1.3 s
   * - ``four_state``
     - ``build/probe/four_state``
     - pass, 1,197 ``clk`` and 147 ``ring_clk`` cycles checked
     - 2.0 s
   * - ``four_state_bad_input``
     - ``build/probe/four_state/bad_input``
     - refused, ``ch0_sync_valid`` to ``ch7_sync_valid`` unknown in all 1,197
       cycles
     - 1.8 s

The data checks were seen to fail on two copies of the RTL without a make
target, with bit 0 of ``rsp_data`` or of ``ch_wdat_data`` inverted
(``build/probe/four_state_channel/damage``). The partition's run leaves out:

- a random start state, a reset during traffic and a reset longer than the
  minimum
- evictions, a flush and therefore ``ch_sync``, which is only checked for
  being known
- back-pressure on the ``ch_`` ports and on ``rsp_ready``, more than one line,
  key slot or request in flight, and an invalid key id
- the values of the ``sts_`` outputs other than ``sts_key_enable``
- ``test_mode`` or ``scan_en`` at 1, and the netlist

Bad inputs
----------

Each bad-input target passes only when the check fails on a damaged input for
the intended reason. The Vt mix and IR split targets also check that an
undamaged input passes.

=================================  =================================================
target                             damaged input
=================================  =================================================
``vt_mix_bad_input``               three logic cells renamed to SLVT, every RVT logic
                                   cell renamed to LVT, a DEF cut off in its
                                   ``COMPONENTS`` section
``scan_shift_bad_input``           a netlist copy with one SI link cut, another with
                                   the SI links of two flops swapped
``scan_shift_top_bad_input``       a copy of the top netlist with one SI link cut,
                                   a copy of the partition netlist with one SI link
                                   cut (in all eight instances), a copy of the top
                                   netlist with the SI links of two flops swapped
``ir_split_bad_input``             a partition figure of 1.2%, a report without the
                                   ``ir`` check, no report, a top cell at 2.5%
``flat_timing_bad_input``          a run without the top's parasitics file, and
                                   ``func`` constraints whose port delays count
                                   from the bare clock edge (no
                                   ``at_mean_arrival``)
``check_floorplan_bad_input``      a line bank or ``u_chan0`` turned around, one SI
                                   link cut, and at the top on a routed DEF an M3
                                   wire across the keep-out
``latency_check_bad_input``        a log with a figure over its bound, a log without
                                   one of the figures
``four_state_bad_input``           a copy of the RTL without the reset of the
                                   intake's ``ch_sync_valid``
``four_state_channel_bad_input``   the same copy, run at the partition, which
                                   must fail naming ``ch_sync_valid``
=================================  =================================================
