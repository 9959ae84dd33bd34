Partition clock tree, route and GDS
===================================

The partition ``ime_channel`` was taken from its placement to a routed,
filled database, a GDS and the views for the top (``make channel_final
channel_views``). The netlist is the one synthesized from the RTL of the
working tree at the time of the run, with 7,703 registers and four SRAMs on
a 79 x 231 um die.

.. image:: images/ime_channel_routed.png

Flow
----

===================  ===========================  ==========================================
stage                make target                  database
===================  ===========================  ==========================================
clock tree, repair   ``channel_clock``            ``build/ime_channel/clock.odb``
global route         ``channel_global_route``     ``build/ime_channel/global_route.odb``
detailed route       ``channel_route``            ``route.odb``, then ``hold.odb``
final, GDS, picture  ``channel_final``            ``final.odb``, ``final.def``, ``final.gds``
views for the top    ``channel_views``            ``build/ime_channel/views/``
===================  ===========================  ==========================================

From the clock tree on, every stage times SS and FF in one session, and the
constraints are read again once the stage has its parasitics, so that the
port budgets count from the register nearest the mean arrival of that
stage's clock tree.

- The SRAM clock pins are taken off ``clk`` before the tree is built. After
  it, each SRAM gets a BUFx8 fed from the input of the nearest ungated leaf
  buffer, so that it sits at the depth of the registers.
- The tree is built with ``-max_skew 25`` and its wires priced on M5.
- Hold is repaired with 10 ps in hand after the tree and 20 ps at global
  route, at both corners.
- The route is checked on extracted wires in a session that saves nothing.
  The endpoints under 5 ps of hold get BUFx2 pads on the routed database,
  and the touched nets are routed again.
- Every row gap is filled with ``FILLER`` and ``FILLERxp5`` cells of both
  flavours. The GDS is streamed from the DEF with the platform's layer map,
  and the pin shapes are copied from datatype 251 to drawn metal.

Hold on the routed tree
-----------------------

The first routed runs met hold by the flow's estimate and missed it on
extracted wires (SS -53.8 ps, FF -34.6 ps, 930 endpoints at FF). Two causes
added up:

- The branches behind clock gates arrive earlier than the others once the
  tree is routed (25 ps at SS between ``u_intake.g_miss[1].word[0]`` and
  ``u_read_path.out_valid[2]``, against 14 ps at global route).
- The register nearest the mean arrival, which every port budget counts
  from, is a gated one on the extracted tree. A port path carries no CRPR
  credit, so an input with a minimum delay of 0 into an ungated register
  needs hold, uncertainty and the early-late derate spread of the whole tree.

The misses were on the scan inputs into the chain heads (``SI``), on the
write-data inputs into ``u_write_path.g_fifo`` and ``u_intake.g_miss``, and
on the SRAM data inputs (``wd_in``) from the gated cipher stages. A larger
hold margin at global route did not help: with 35 ps it added 7,269
buffers and left the same endpoints failing, because they pass by the
estimate. Repair on the router's own extracted view also passed them, and a
repair after ``extract_parasitics`` in the routing session left 3,786 router
markers, since the extraction drops the router's patches. The pads are
therefore chosen in a separate session and inserted on the routed database.

Figures
-------

Timing from the flow's reports, with clocks propagated from the tree on.
Hold is the worst of all endpoints, ports included.

=============================  ===========  ==========  ==========  ==========
step                           SS setup     SS hold     FF setup    FF hold
=============================  ===========  ==========  ==========  ==========
after the tree (estimate)      +40.1        +30.0       +365.1      +10.0
global route, before repair    +35.7        +6.9        +391.0      -2.4
global route, after repair     +35.7        +32.0       +385.2      +20.0
routed, extracted              +135.6       -27.3       +430.4      -21.6
final, after the hold pads     +135.6       +18.3       +430.4      +3.8
=============================  ===========  ==========  ==========  ==========

All in ps, with setup and hold TNS 0 in the final row. A separate OpenROAD
session on ``final.def`` with OpenRCX extraction read SS setup +151.8 ps,
SS hold +18.5 ps and FF hold +3.9 ps.

================================  ============================================
item                              value
================================  ============================================
global route overflow             0 (first pass short of 940 tracks)
fullest gcell at global route     92% of the detailed router's capacity
wire length at global route       351,213 um
router violations, antennas       0, 0
design area                       10,101 um2, 59% of the core
cells (no taps or fillers)        40,469
clock buffers                     383 from the tree, 4 for the SRAMs
hold buffers                      8,021 from repair, 1,572 pads on 904 pins
taps, fillers                     2,484, 225,946
tree estimate (SS)                latency 384 to 400 ps, skew 16.5 ps
largest slew at a register        43.3 ps (SS estimate)
================================  ============================================

The stages repeat within a few picoseconds but not exactly. A rerun after a
change of ``route.tcl`` alone came out with 2,408 pads on 1,789 pins and SS
setup +117.1 ps on an earlier netlist.

Open
----

- The hold pads rest on the flow's extraction, which agrees with OpenROAD's
  to 1 ps on the worst paths. The sign-off's own reading is in
  ``ime_channel_signoff.rst``.
- The tree builder's balance between gated and ungated branches is only
  corrected by hold cells. A tree that balances them on routed wires would
  need fewer pads. Run 33 measured it (Hold padding at both levels): the
  routed tree keeps its estimate's balance, and most of the padding at
  global route came from the 20 ps margin there, now 10 ps.
- The SPEF files of the three corners are the same extraction, because the
  platform has one set of RC rules.
