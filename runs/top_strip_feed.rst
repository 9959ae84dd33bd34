Top south strip feed
====================

Below the partition row the top has a strip of eight cell rows (y = 1.08 to
3.24 um) that runs the whole width of the die, under all eight partitions.
In run 32 it held the worst of the top's own cells on both rails. We read
run 32's drop map (``build/signoff/oxlip_ime_power_ir/ir``, on the layout of
commit 960a350) against the grid of its final DEF, changed the top grid in
two steps and judged each step with the sign-off's power and IR checks and
the IR split check, at the split of 0.5% in the partition and 2.5% at the
top. The pictures are drawn by ``scripts/ir_map.py``, which is committed with
them, from each run's ``VDD.voltage.csv``. Blue is no drop and red is 2.0%
of the supply, the partition copies are left grey, and the lower panel
enlarges the south 12 um of the die ten times in y.

.. image:: images/top_ir_vdd_run32.png

Diagnosis
---------

The strip is fed by these shapes:

- M1 and M2 rails on every row, across the whole die;
- M5 straps every 5.4 um, cut to stubs from 1.3 to 3.0 um under the
  partitions, which block M1 to M6;
- one M6 pair along the whole width, VSS at y = 1.593 and VDD at 1.977;
- the M7 straps, one of each rail every 10.8 um.

The nearest M8 straps lie over the partitions, VSS at 6.993 and VDD at
12.777. The strip's VSS strap thus reached M8 through 5.4 um of M7 and its
VDD strap through 10.8 um. In run 32 the strip's VDD cells under the
partitions read up to 1.905% (1.566% on average over 13,114 terminals),
while the channel cells right above them read up to 1.33% and the worst cell
north of the strip 1.762%.

The mesh above the strip was low because of the way it met the bumps. Every
VDD bump sits on an M9 strap between two M8 VDD straps, 8.8 um above one and
12.8 um below the next, and the sign-off's sources take its pad as three feed
points 6 um apart on the strap. The analysis's current file shows that the two southern feed points carry no
current and that the whole bump current leaves through the north one, along
6 um of M9 to the next M8 VDD strap. At the bump at (757.08, 21.6) in run 35
that is 5.7 mA, about 8 mV on the M9 alone:

.. code-block:: text

   Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,...,Current
   M9,757.0800,15.0710,M9,757.0800,15.6000,5.024e-15
   M9,757.0800,21.4710,M9,757.0800,22.2710,6.091e-15
   M9,757.0800,27.6000,M9,757.0800,28.6710,5.665e-03
   M9,757.0800,32.6710,M9,757.0800,33.4710,5.665e-03

The north feed point of each VSS bump lies 0.2 um below a VSS strap, which
is one reason why VSS read 1.24% where VDD read 1.91%. The bump plan itself follows the
integration notes and was left as it is.

Fix
---

Both steps add M8 VDD straps to the core grid in ``flow/oxlip_ime/pdn.tcl``.
They are 1.6 um wide like the mesh, and join the M7 and M9 VDD straps that
cross them through the grid's existing V7 and V8 rules (cut pitches of
0.078 um and 0.114 um). Nothing changes on M1 to M6, so the partitions'
obstructions and the keep-out see no new shape. The M8 mesh already passed
over both.

- Run 35 (commit 34da082) adds one strap over the strip's M6 VDD strap
  (y = 1.177 to 2.777), with 74 V7 and 36 V8 arrays. The M7 VDD straps now
  reach down to it.
- Run 36 (commit b9be38b) adds one strap under each VDD bump row of the bump
  plan, at y = 21.6 um + 43.2 k (nine straps, 667 V7 and 324 V8 arrays). The
  nearest M8 straps are then 7.2 um away (VDD) and 5.4 um away (VSS), above
  the 1.0 um that the kit requires between wide M8 wires.

A second VSS strap in the strip does not fit between the new VDD strap and
the VSS strap at 6.993 at that spacing. Each run rebuilt
the top from the floorplan on, from run 29's synthesized netlist and
partition views, with ``make top_final TOOL_THREADS=4`` (9 and 7 minutes).
The layout of run 36 was built with the grid commands of commit b9be38b,
before two of its comments were reworded.

.. image:: images/top_ir_vdd_run36.png

Results
-------

Power and IR ran as ``signoff run signoff/oxlip_ime.toml --only power,ir``
into ``build/so_ir`` (run 35) and ``build/so_ir2`` (run 36), with the
partition's report of run 29 in ``build/signoff/ime_channel``. The IR split
check ran as ``scripts/ir_split.py --partition-max 0.5 --top-max 2.5
--sum-max 3.0`` on each run's report and ``ir`` folder.

=======================================  ================  ================  ================
figure                                   run 32            run 35            run 36
=======================================  ================  ================  ================
top power (mW)                           261.91            261.92            261.91
sign-off drop, VDD, at a partition node  2.353%            2.346%            1.293%
sign-off drop, VSS, at a partition node  1.714%            1.714%            1.714%
top's own cells, VDD                     1.905%            1.811%            0.544%
top's own cells, VSS                     1.241%            1.241%            1.242%
strip under the partitions, VDD mean     1.566%            1.507%            0.381%
worst VDD cell north of the strip        1.762%            1.758%            0.373%
IR split, partition and top              2.265%            2.171%            1.602%
flow final, setup at SS                  +10.1 ps          +12.0 ps          +11.1 ps
flow final, hold at FF                   +11.1 ps          +11.2 ps          +10.5 ps
=======================================  ================  ================  ================

The worst VDD cell lies in the strip in every run: ``FILLER_0_14027`` at
(758.565, 1.35) in run 32, ``hold102459`` at (760.779, 2.97) in run 35 and
``FILLER_0_7167`` at (388.125, 1.35) in run 36. The strip strap alone gained
0.09 points, because the mesh above it was itself low while the bumps fed M8
only north of their pads. With the bump-row straps the middle feed point
lands on M8, and the north feed point of the bump at (757.08, 21.6) carries
1.3 mA instead of 5.7 mA.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2365 s
         drop/VDD: 1.2931 % (at most 2.5), 9.05 mV at u_chan4 (478.872, 120.777)
         drop/VSS: 1.7143 % (at most 2.5), 12 mV at u_chan5 (570.456, 120.393)
   PASS top/cells/VDD: 0.544% at FILLER_0_7167 (388.1250, 1.3500), over 633329 cell terminals, supply 0.7 V
   PASS top/cells/VSS: 1.242% at FILLER_1_10549 (570.7530, 1.6200), over 633329 cell terminals, supply 0.7 V
   PASS sum: 1.602% from the two worst figures, at most 3%

VSS now sets both the top's figure and the IR split. Its strip cells read
1.242% in all three runs, because neither step touched VSS. The strip's VSS
strap still reaches M8 through 5.4 um of M7, and the first VSS bump row lies
at 37 to 49 um, so its current comes along about 43 um of M9. An M8 VSS strap
under each VSS bump row would be the matching step, and was not tried.

The sign-off's VDD figure at the partition node was already below the top's
new limit of 2.5% in run 32. Nothing fails any more under the pending row
``oxlip_ime:ir:drop/VDD``, and the sign-off asks for the row to be removed.
It was not removed with this change, because the top's final layout will be
rebuilt.

Checks
------

=====================================  ======  ======================================
check                                  run     result
=====================================  ======  ======================================
sign-off power and ir                  33, 34  pass (``build/so_ir``, ``build/so_ir2``)
IR split                               33, 34  6 of 6 items passed in each
sign-off placement, grid and routing   33      pass, 4, 7 and 6 items (``build/so_grid``)
sign-off placement, grid and routing   34      pass, 4, 7 and 6 items (``build/so_grid2``)
=====================================  ======  ======================================

The following were not run on either layout:

- the sign-off's DRC, which takes over two hours on the top and samples its
  windows, so the new V7 and V8 arrays have been checked only against the
  technology LEF's rules by the routing check;
- LVS, the timing checks and every other check of a full run, so the timing
  figures above are the flow's own.
