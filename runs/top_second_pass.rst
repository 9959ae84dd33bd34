Top layout, second pass
=======================

The top was laid out four more times on the rebuilt partition, each time
from synthesis or from the clock stage, and judged with the flow's timing,
the sign-off's slack and electrical checks, and flat timing. The figures are
the flow's own, at SS for setup and FF for hold, on its one extraction.

=====  ==========  ==================================================  =========  =========  =======
run    commit      change                                              setup SS   hold FF    markers
=====  ==========  ==================================================  =========  =========  =======
13     0568637     fill before each detailed route, 20% slew margin    +21.7 ps   +14.3 ps   0
15     bee1416     partition views with the tree delay folded in       stopped    stopped    n/a
16     9c060fe     partition views with extracted wires, no fold       +5.2 ps    +10.2 ps   0
18     5efb372     scan enable tree repaired with case analysis off    +6.2 ps    +11.8 ps   0
=====  ==========  ==================================================  =========  =========  =======

The global route of run 18 ended with no overflow: the first routes were 958
tracks short on 786 gcell edges, and the router's later passes left none
(``Max H / Max V / Total Congestion 0 / 0 / 0``). The congestion map below is
drawn from run 18's trial route after placement.

.. image:: images/top_congestion.png

Fill
----

The first pass filled the rows after the last detailed route, with decaps
first, and its sign-off stopped in the wire trace at 40 GB. The sign-off
notes that decaps placed after routing can break spacing to the wires. The
fill now goes in ahead of the detailed route and again ahead of the hold
round's route, so the router sees it. Run 13 ended with no router marker and
491,896 fill and decap cells.

Partition views
---------------

Flat timing of run 13 failed by 123.7 ps at SS across the partitions' pins
(``runs/flat_timing.rst``). The views had been timed without wires. The first
fix folded the partition's ``clock_tree_path`` delay into its arcs, which
counted it twice once the wires were read: in run 15 the clock stage read
-257 ps of hold at ``u_chan3/ch_cmd_ready`` and stopped when repair reached
its limit of 40,000 hold buffers.

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

With the fold removed (run 16), flat timing passes in both modes at both
corners: +11.2 ps setup across the boundary at SS, +10.2 ps hold at FF.

Scan enable
-----------

The sign-off's electrical check on run 16 (``--only
slack,electrical,power,ir``) passed slack (42 items) and power, and found 103
pins over the 0.32 ns slew limit, worst 0.341 ns at ``rebuffer844/A``, nearly
all of them ``SE`` pins in ``u_split``. The flow timed ``scan_en`` as a constant
under case analysis, where its slew reads 2 ps, so repair never saw the tree.
With the case analysis lifted during ``repair_design`` (run 18), the flow's
extracted slew at ``u_split.destination_entry[59]/SE`` is 50 ps.

Sizes
-----

Run 18: 113,648 standard cells (88.3% RVT, none SLVT), 26,500 taps and
491,603 fill and decap cells around the eight partitions, on a die of
799.6 x 380.2 um. The IR check of run 16 was still running when that layout
was replaced, so it has no figure here.
