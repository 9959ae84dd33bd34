Hand-off views
==============

Run 33 is ``make handoff TOOL_THREADS=4 HANDOFF_RUN=33`` in a clean clone
whose ``build/`` was empty. It built both levels to GDS at commit 8bdea71 in
17 minutes, and ran again at commit 8b3f08c once the top's LEF had its
keep-out opened (46 s, no layout stage reran). The views and the manifest in
its ``build/handoff`` are those of commit 8b3f08c.

Before the second call, ``make -n handoff`` listed no layout or view stage,
only the copies of the shift constraints, the Vt mix check, the keep-out cut
and the manifest. The shift constraints were copied again on every call,
because make deleted their stamps as intermediate files. The stamps are kept
since commit ee9f273, and a dry run on the working build then lists
nothing for either level.

What make handoff adds
----------------------

The target runs the existing rules in three make calls, the partition's
layout and views first, then the top's, then the Vt mix check on the final
DEFs, and copies the results into ``build/handoff/<level>``. The partition
must finish in a call of its own, because the top copies the partition's
routed views only if they exist when make reads its rules. In one call from
an empty ``build/`` the top would take an abstract of the placed partition
instead.

Against the views that ``make channel_views`` and ``make top_handoff`` wrote
before:

==============================  =============================  ===============================
item                            before                         run 33
==============================  =============================  ===============================
netlist for LVS                 none                           both levels, every instance
                                                               with supply pins
top LEF over the keep-out       M1 to M9 obstructed            open on M1 to M6 and the Vt
                                                               layers, M7 to M9 obstructed
SPEF                            top one file, partition one    three per level
                                a corner
technology set-up               not in the views               script and its output's list
Vt mix report                   ``build/checks``               in each level's folder
manifest                        none                           sizes, sha256, commit, run,
                                                               checked before it is written
==============================  =============================  ===============================

An excerpt of the manifest:

.. code-block:: text

   Oxlip-IME hand-off manifest
   commit  8b3f08c46238cde7010e8cf0e0bacd6729693620 (clean)
   run     33
   ime_channel/ime_channel.gds     gds          63961704  071642e158e2c80e...
   ime_channel/ime_channel_SS.lib  liberty SS    2892660  967a9818e0f4a0ae...
   oxlip_ime/oxlip_ime.gds         gds         244396658  0cbbdf89001ccfc6...
   oxlip_ime/oxlip_ime.lef         lef           1045736  e7c02fed8ae32597...
   oxlip_ime/oxlip_ime_SS.spef     spef SS     162972043  ca7e6f29a7248080...
   oxlip_ime/oxlip_ime_TT.spef     spef TT     162972043  ca7e6f29a7248080...

Same layouts as run 29
----------------------

The clean build at four threads gave final DEFs with the same sha256 as the
ones that run 29 judged (``e3314fb1...`` for the partition, ``506a0a88...``
for the top), and the partition's three Liberty views match run 29's inputs
byte for byte. The GDS files differ from run 29's in their date records
only. ``strmcmp`` found both levels equal to run 29's GDS (exit 0), and it
failed on a copy of the partition's GDS with one M1 path removed:

.. code-block:: text

   ERROR: Paths differ for layer 50/0 in cell ime_channel
   ERROR: Layouts differ

Extraction
----------

The flow extracts with ``rcx_patterns.rules``, which holds one RC model.
Every corner therefore reads the same extraction. The top's final stage
writes one SPEF and reads it into both timing corners, and the hand-off
copies it three times (equal checksums above). The partition's view session
of each corner extracts again with the same rules. Its three files differ
in 97 (SS and TT) to 239 (SS and FF) of 1,879,725 lines, by rounding in the
last printed digit and by the numbering of a few internal nodes that carry
the same coupling capacitances:

.. code-block:: text

   < 45 *8487:44 1.68431e-05
   > 45 *8487:44 1.6843e-05
   < 113 *5420:27 *30345:20 9.93455e-06
   > 113 *5420:27 *30345:21 9.93455e-06

Checks
------

The manifest passed 12 of 12 items in run 33. ``make handoff_bad_input``
passed 7 of 7 cases: the undamaged copy is taken, and a missing view, an
empty view, a LEF without its VDD pin, an SLVT file in the set-up's list, a
top GDS with the partition cell left empty and a layout without the
keep-out's blockages each fail for their own reason.

.. code-block:: text

   PASS the manifest fails a hand-off with a damaged missing: FAIL oxlip_ime/spef TT: missing ...
   PASS the manifest fails a hand-off with a damaged merge: FAIL oxlip_ime/gds: 8 copies of
        ime_channel (need 8), its cell holds 0 shapes and 0 instances

``make partition_clock_arrival`` on the working build (the same layouts) gave
the arrival at the partitions' ``clk`` pins in the integration notes.

While the target was written, a first version wrote the netlist for LVS from
``flow/lib/write_netlist.tcl``. Every layout stage of both levels depends on
the content of each file in ``flow/lib``, so the edit started the
partition's layout again. It was stopped after placement and the working
build was copied back, and the netlist for LVS now has a script of its own in
``scripts/``.

Not checked
-----------

- LVS of the netlists for LVS against the GDS.
- The views against a chip-level flow. No chip netlist exists here.
