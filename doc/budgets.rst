Partition timing budgets
========================

The partition ``ime_channel`` is hardened once and placed eight times, so its
ports are timed against budgets rather than against the wires of the top. This
note derives those budgets from the block's pin budgets and the floorplan. The
constraints that hold them are ``constraints/ime_channel_func.sdc`` and
``constraints/ime_channel_shift.sdc``.

Clock and margins
-----------------

Every figure below is at SS 0.63 V 100 C in the functional mode.

========================  ==========  ==========================================
item                      value       note
========================  ==========  ==========================================
``clk`` period            1250 ps     800 MHz core clock
setup uncertainty         35 ps
hold uncertainty          10 ps
cell and net derate       5%          early 0.95, late 1.05
SRAM cell derate          10%         the fakeram views are typical only
========================  ==========  ==========================================

A port delay counts from the mean clock arrival at the partition's registers,
so the insertion delay of the partition's own tree is not charged to either
side of the boundary. Before the tree is built the delays count from the clock
edge.

Split of a cycle
----------------

A path that crosses the boundary is shared out between the two levels. With an
outside delay of ``D`` at a port, the partition keeps ``1250 - 35 - D`` ps for
its own part of the path, and the level outside keeps ``D``.

Channel ports (``ch_*``)
~~~~~~~~~~~~~~~~~~~~~~~~

The block's budget at its ``ch*`` pins is 440 ps, which the channel controller
owns. The partition row lies along the die's south edge, so each partition's
south edge is the die's south edge, and the top adds only the wire from its
pin to the partition's pin. We keep 40 ps for that wire.

- Output delay at the partition: 440 + 40 = 480 ps, so 735 ps inside.
- Input delay at the partition: 580 ps, so 635 ps inside.

An input adds 100 ps, because the block times its ``ch`` inputs against the
mean clock arrival at the band's registers, with no common-path credit
between that reference and the partition's capturing register, and the 5%
derates on the two whole clock paths add up. In release 1.0 the top's stock
tree also let the partitions' registers lead the band: at SS it reached the
band 808 ps after the ``clk`` pin on the late side and a partition's ``clk``
pin 365 ps after it on the early side. The first layout with 480 ps at every
``ch`` port (run 44) met the partition's budget on ``ch_rdat_tag[1]`` by 84.9
ps and missed the block's by 8.0 ps, a loss of 85 to 93 ps across the four
western partitions. Since release 1.1 the trunk keeps the partitions'
registers level with the band, and what the extra 100 ps covers is the derate
on the two clock paths of some 500 ps each at SS, about 55 ps, with the
partitions' few picoseconds off the band's mean. The budget stays as it was.
The block's outputs kept at least 87.7 ps in run 44, so the output budget
stays too.

North ports (``req_*``, ``wdat_*``, ``rsp_*``, ``cfg_*``, ``sts_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These ports meet registers of the split, the merge and the ring bridge in the
band at the top's north edge. The outside part of such a path is the top's
register (clock to output, or setup), the wire across the band and down to the
partition's north edge, and its repeaters.

- Input and output delay at the partition: 500 ps.
- Time inside the partition: 1250 - 35 - 500 = 715 ps.
- The top then has 500 ps for its register, the band wire and the repeaters.

Every partition output is driven from a register, so on an output the
partition uses only the register's clock to output and the wire to its pin.
An input that meets logic before its first register (as ``cfg_addr`` does in
the key slots) uses more of the 715 ps.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is driven by the top's reset synchronizer on ``clk``. It takes the
north budget of 500 ps, so the recovery and removal checks at the partition's
own synchronizer stay timed.

Hold
~~~~

Every port has a minimum delay of 0 ps. A signal may therefore change at the
mean clock arrival, and each side must meet hold with its own paths, the
partition with its port registers and the top with its own.

Drivers and loads
-----------------

- Every input, ``clk`` included, is driven by ``BUFx4_ASAP7_75t_R``, which
  keeps to the rule of a driver of drive 8 at most.
- Outputs see 5 fF: about 30 um of M4 or M5 at 0.17 fF/um and the input of
  the top's first repeater.
- Each switching port has a buffer beside its pin in the layout, so the load
  of the top's wire never reaches a register inside.

Scan shift
----------

In the shift mode ``clk`` runs at 10 ns, and ``scan_en`` and ``test_mode``
are 1 by case analysis. Every data and scan port gets 2000 ps (a fifth of the
period) on each side, with a minimum of 0 ps. In the functional mode both test
inputs are 0, and the scan ports keep the north budget so that no endpoint is
left unconstrained.

Exceptions
----------

Neither mode has a false path, a multicycle path or a clock group. The case
analysis on ``scan_en`` and ``test_mode`` is the only exception, and it
selects the mode.
