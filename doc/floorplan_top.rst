Top floorplan
=============

The top ``oxlip_ime`` holds the eight partitions in one row along the south
edge, the split and the merge in a band along the north edge, and the ring,
reset and test logic in a west margin. The specification sized the die at
700 x 350 um from the first estimate of the partition. The floorplan script
takes the partition's size from its abstract LEF at every run, so the die
follows the partition. This note gives the rule and the figures of the
current partition.

Die size
--------

The margins and gaps are fixed:

==========================  =======
item                        um
==========================  =======
plain channel               12
keep-out                    45 x 45
gap beside the keep-out     5
south margin                4
ring strip                  10
north band                  130
east margin, least          4.5
west margin, least          24.5
==========================  =======

For a partition of width ``w`` and height ``h`` the row is
``8w + 6 x 12 + 55`` wide. The keep-out centre must sit at 0.4 of the die
width ``D``, in the middle of the 55 um column after ``u_chan2``:

.. code-block:: text

   m_west + 3w + 2 x 12 + 27.5 = 0.4 D
   D = m_west + 8w + 127 + m_east

With the east margin at its least this gives
``m_west = (0.4 (8w + 127 + m_east) - 3w - 51.5) / 0.6``. A west margin below
24.5 um is raised to 24.5 and the east margin then grows instead. The die
height is ``4 + h + 10 + 130``. Partition corners are snapped to 0.432 um in x
(sites and the M5 pin tracks) and 2.16 um in y (rows and M4 tracks). The row
is built outwards from the keep-out column, so snapping only narrows a
channel.

With the first estimate of 68 um the rule gives the 24.5 um west margin of the
specification.
The current partition is 79.920 x 235.440 um, which gives:

=========================  =====================  =====================
item                       x (um)                 y (um)
=========================  =====================  =====================
die                        0 to 799.632           0 to 380.160
west margin                0 to 28.944
``u_chan0``                28.944                 4.320 to 239.760
``u_chan1``, ``u_chan2``   120.528, 212.112
keep-out column            292.032 to 347.328
keep-out                   297.180 to 342.180     167.580 to 212.580
``u_chan3`` to             347.328, 438.912,
``u_chan7``                530.496, 622.080,
                           713.664
east margin                793.584 to 799.632
ring strip                                        239.760 to 250.160
north band                                        250.160 to 380.160
=========================  =====================  =====================

The die is 2.10:1. Plain channels are 11.664 um after snapping.

Keep-out
--------

The keep-out takes a placement blockage and routing blockages on M1 to M6.
The row cutter only sees macros, so the script splits the rows across the
keep-out itself, 1.08 um clear of it, as it does around the partitions. The
top's M5 and M6 straps stop at the blockage, and the M8 and M9 mesh passes
over it.

Pins
----

=======  ===========================================================
edge     placement
=======  ===========================================================
north    ``fab0_`` to ``fab3_`` in quarters of the edge, west to east,
         with 10 um kept free at the middle for ``clk`` and ``rst_n``
south    each ``chC_`` pin at the x of the partition pin that it feeds,
         on the same layer (M5), so the wire is a straight 4.3 um drop
west     ring pins in the 40 um below the ring strip and the strip
         itself, scan and test pins below them
east     none
=======  ===========================================================

Power grid
----------

The top's own cells take M1 and M2 rails, M5 straps and M6 straps. The M6
straps repeat the partitions' M6 straps (width 0.288 um, VDD 0.384 um above
VSS, pitch 5.4 um), so that they lie on the same rows. Vertical M7 straps
cross the top's and the partitions' M6 straps and the M8 mesh over the whole
die. M8 and M9 carry the mesh, and its M9 straps are the block's supply pins.

======  ========  ==========  ==============================================
layer   width     pitch       placement
======  ========  ==========  ==============================================
M7      0.544     10.8        VDD and VSS 5.4 um apart, the first 2.7 um
                              from the core edge
M8      1.6       21.6        VSS over a partition VSS strap, VDD over the
                              partition VDD strap one pitch above it
M9      1.6       21.6        10.8 um from the core edge
======  ========  ==========  ==============================================

M6 and M8 run the same way, so they meet only through M7, with a via array at
each crossing. A direct stack from M8 to M6 would lay its V6 cuts and its M7
pad along the whole strap, which breaks the V6 spacing and the M7 width limit
of 0.64 um. The stock via arrays break the cut spacing too, so V6 cuts use a
pitch of 0.34 x 0.08 um, V7 cuts 0.078 um and V8 cuts 0.114 um. The M7 straps
take under 12% of the M7 tracks. The top's signals use 1.6% of the rest in
the global route trial.

Band
----

About 3,400 bus wires were planned to cross the middle of the band. The
global route trial counts the nets whose horizontal guides cross the vertical
line through the middle of the die inside the band:

=====  =====  ================  ==========
layer  nets   tracks in 130 um  share
=====  =====  ================  ==========
M2     726    3,611             20%
M4     1,210  2,708             45%
M6     641    2,031             32%
all    2,469  8,350             30%
=====  =====  ================  ==========

Fewer nets cross than planned, because the queues and crossbars sit near the
middle of the band, so most buses end before they reach the far side. The
route ended without overflow. Its fullest 10 um tiles use up to 82% of their
tracks, in the strip above ``u_chan3`` and ``u_chan4`` and in the middle of
the band. These figures rest on the partition's placed timing view, before
its clock tree, and on a top without a clock tree.
