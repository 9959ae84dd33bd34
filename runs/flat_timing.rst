Flat timing across the hierarchy
================================

``make flat_timing`` times the top with all eight ``ime_channel`` copies flat:
both levels' netlists, each copy's parasitics read under its instance path,
the top's constraints of each mode, at SS and FF. The first run on routed
views (``FLAT_VIEWS=flow``, the flow's one extraction at both corners) failed
where the top's own timing had passed.

First run
---------

Layouts built at commit 0568637 (partition port buffers at their pins, reset
bypass as an AND-OR cell), with the partition views of that commit.

.. code-block:: text

   FAIL setup/func/SS: worst slack -123.7 ps, total negative -41079.3 ps
   FAIL setup/func/SS/boundary: worst slack -123.7 ps across a partition's pins
   FAIL hold/func/FF: worst slack -24.5 ps, total negative -4246.0 ps
   PASS hold/func/FF/boundary: worst slack 2.6 ps across a partition's pins

The worst setup path ran from ``u_chan3/u_write_path.wdat_ready`` through the
split's arbitration into ``u_split.g_beat[0].low_value[2]``. The top's own
timing of the same path, through the partition's Liberty view, read +84.8 ps.
The view's arc from ``clk`` to ``wdat_ready`` was 382 ps, and the flat path
took 634 ps from the partition's ``clk`` pin to the pin: about 300 ps of
clock tree inside the partition, then the register and the wire to the pin.

Cause
-----

The view sessions extracted the routed partition but never read the
extraction back into the timer, which takes wires only through a SPEF. The
model was therefore timed with no wires at all, neither in the clock tree
nor in the data paths. The partition's hold check after routing and its final
report had the same fault.

A first fix assumed instead that the model leaves the tree delay out of its
arcs, and folded the ``clock_tree_path`` delay into them. With wires read,
the model's arcs already hold it (``wdat_ready`` 559 to 636 ps, the
partition's own timing 627 ps; hold at ``ch_cmd_ready`` 107 ps at FF, the
partition's 117 ps less 10 ps of uncertainty). The fold counted it twice: the
top's clock stage then read -257 ps of hold at ``u_chan3/ch_cmd_ready`` and
stopped when repair reached its buffer limit (40,000 buffers). The fold was
removed in commit 9c060fe.

Fix
---

Every view session, the hold check and the final report now write their
extraction and read it back (commit bee1416). With true views the top's tree
and repair see the partitions as they are.

========================  =====================  =====================
item                      first run              after the fix
========================  =====================  =====================
top flow, SS setup        +21.7 ps               +5.2 ps
flat func SS setup        -123.7 ps (boundary)   +11.2 ps (boundary)
flat func FF hold         -24.5 ps               +10.2 ps
flat boundary FF hold     +2.6 ps                +23.7 ps
flat shift, every check   setup met, hold -24.5  met (hold +10.2 ps)
========================  =====================  =====================

The figures after the fix are from the layouts of commit 5085575 on the
flow's views.

Sign-off views
--------------

``make flat_timing FLAT_VIEWS=final`` on the netlists and the per-corner
extraction of run 19 (``make signoff`` on a clean clone of commit c96e878,
whose layouts equal those of commit 5085575) passes all 28 items. Worst slack
in ps:

=====  ======  ==========  ===========  ==========  ===========
mode   corner  setup       setup,       hold        hold,
                           boundary                 boundary
=====  ======  ==========  ===========  ==========  ===========
func   SS      +20.7       +20.7        +36.3       +59.0
func   FF      +273.7      +391.8       +12.2       +20.9
shift  SS      +913.8      +6286.3      +36.3       +59.3
shift  FF      +1091.6     +7114.2      +12.2       +20.9
=====  ======  ==========  ===========  ==========  ===========

The worst paths through a partition's pins, group ``clk``:

- setup, func SS: ``ch5_cmd_ready`` (input, 440 ps budget) to
  ``u_chan5/u_write_path.drain_lines[6]``, +20.7 ps;
- hold, func SS: ``ch4_fill_data[43]`` to
  ``u_chan4/u_intake.g_miss[0].word[43]``, +59.0 ps;
- setup, func FF: ``ch4_rdat_tag[2]`` to ``u_chan4/u_read_path.head_busy``,
  +391.8 ps;
- hold, func FF: ``ch7_rdat_valid`` to
  ``u_chan7/u_read_path.arrival_beat[0]``, +20.9 ps.

The worst hold overall is inside the split (``u_split.g_beat[0].low_value``,
+12.2 ps at FF), and the ring's worst is +15.1 ps at FF. The asynchronous group
(the core reset from the top's synchronizer to the partitions' synchronizers)
has +326.7 ps of recovery at SS.

Not covered
-----------

The flow's views carry one extraction for both corners, so FF wire delays
are the typical extraction's. TT and crosstalk are not timed flat.
