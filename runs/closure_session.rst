Layouts on the write path at one beat per cycle
===============================================

Runs 37 to 41 rebuilt both levels after the RTL changes that give the full
rate at every mix (``runs/write_stream.rst``, ``runs/read_stream.rst``), the
top's ``IDLE`` register, the hold margins of ``runs/hold_padding.rst`` and the
VDD feed of ``runs/top_strip_feed.rst``. The floorplans now take the frozen
outlines as fixed numbers, which gave the same partition and die sizes as the
computed ones. Run 37 was the partition with the new hold margins alone, and
its sign-off was stopped when the write-data FIFO changed.

Top, run 38: a hold buffer under the period
-------------------------------------------

The first top layout on the new split read, at the sign-off:

::

    setup/func/SS -0.001213 ns (at least 0), ch7_rdat_tag[2] to u_chan7/ch_rdat_tag[2]; 1 of 40116 endpoints miss
    electrical port_buffers 2 ports meet logic with no buffer or pad between: fab0_rsp_ready, fab0_wdat_valid

The ``ch7_rdat_tag[2]`` path runs from the pin through a hold buffer
(``BUFx2``, 30.6 ps at SS and 12.1 ps at FF) and the port buffer into the
partition pin, whose view asks for 346.9 ps of setup. Without the hold buffer
the path has about 24 ps of setup slack and misses hold at FF by about 3 ps,
so the buffer is needed but costs more than the window leaves. The two
unbuffered fabric ports had lost their port buffers in the clock stage's
repair, which rebuilt the buffer into the logic cone behind it (the pin then
drove ``remap51376`` directly).

Fix (commit e6a9e8f): the port buffers are placed as ``BUFx4`` and kept out
of every repair with ``set_dont_touch``, and the top's ECO stage ends with a
setup pass on failing paths after the hold round, which sizes or swaps the
hold buffers on them. Run 39 read setup +9.4 ps and hold +6.8 ps at the
sign-off, with slack and electrical passing.

Partition, run 40: sign-off
---------------------------

The partition with the 14-beat write-data FIFO passed its full sign-off,
with ``--record``:

::

    SIGNOFF PASS ime_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ==================  ==================
figure                 run 29              run 40
=====================  ==================  ==================
setup, SS              +82.2 ps            +45.2 ps
hold, FF               +8.4 ps             +9.0 ps
synthesized cells      28,706              29,198
placed cells           39,684              37,461
hold buffers           7,993               5,140
power, own workload    30.8 mW (top bench) 36.67 mW
IR drop                0.36%               0.36%
mutants                24 of 30, 18 of 20  26 of 30, 19 of 20
coverage               99.7%, 98.4%        99.7%, 99.3%
utilization, floorplan 51.4%               52.1%
=====================  ==================  ==================

The bench is now the partition's own (``tb/ime_channel_tb.sv``). The run before
it without ``--record`` (same layout) failed only ``record``, on the new bench
figures, and caught 27 of 30 mutants. The utilization at the floorplan is 0.1
point above the plan's 52% because of the FIFO's two extra beats, within the
fixed outline.

Top, run 41: sign-off without DRC and the timing audit
------------------------------------------------------

The top on the final RTL (59,798 synthesized cells) ran every check but
``drc`` and the timing audit (``clocks``, ``sdc``, ``constrained``,
``exceptions``), which together take over four hours at the top, in two
``--only`` runs (``build/so_top41`` and ``build/so_top41b``). The first run
failed ``crossings`` on one new crossing:

::

    fail unlisted/func: 5 crossings with no [[crossing]] entry: u_ring.u_stop_top.request_register[4] (ring_clk) to u_ring.u_bridge_top.cfg_addr[4] (clk)

The top stop's bridge now selects ``SUMMARY`` or ``IDLE`` by address, so its
held request register crosses as the channel stops' do. It was listed with the
same scheme and reason (commit 6122e50), and the second run passed
``crossings`` 7 of 7.

=====================  ====================  ====================
figure                 run 29                run 41
=====================  ====================  ====================
setup, SS              +16.4 ps              +10.1 ps
hold, FF               +8.2 ps               +0.8 ps
synthesized cells      44,834                59,698 (size check)
placed cells           118,592               137,005
hold buffers           34,077                30,362
RVT share              88.5%                 90.2%
mutants                27 of 30, 17 of 20    27 of 30, 16 of 20
gatesim                22 of 22              24 of 24
=====================  ====================  ====================

The hold slack of +0.8 ps is on ``ch7_rdat_tag[1]`` into ``u_chan7``: the
ECO's last setup pass made the hold buffers on the ch input paths faster, and
the flow's own extraction read +9.3 ps there. Flat timing on the flow's views
passed 28 of 28 (setup +11.1 ps, hold +7.3 ps at FF). The hold buffers rose
with the new split's registers, because the fabric write data now enters two
256-bit entries per port, every one of them from a port whose minimum input
delay is 0.

The second run (``build/so_top41b``) also gave the top's power and IR with
the partitions' own 36.67 mW each: 309.7 mW for the block, and 2.04% on VSS
and 1.54% on VDD at the partitions' middle nodes (``u_chan5`` and ``u_chan4``),
against 2.5%. The top's own cells read 1.48% on VSS and 0.65% on VDD, and the
IR split check passed 6 of 6 with 2.40% for the two levels. ``levels`` then
asked for its pending row to go, since the partition's run passes.

Own checks on the final layouts
-------------------------------

==========================  ===================================================
check                       result
==========================  ===================================================
floorplan, partition        22 of 22 (utilization 57.3% of the core placed)
floorplan, top              24 of 24 (channels 11.664 um, keep-out clear)
Vt mix                      5 of 5 at each level, 0 SLVT, RVT 98.5% and 90.2%
scan shift, partition       10 of 10, every chain of the final netlist
four-state                  pass (landing checks)
latency                     2 of 2: keystream 13 cycles on three seeds, read
                            beat 8 cycles (bench of run 41)
IR split                    6 of 6 (partition 0.36%, top 2.04%, sum 2.40%)
flat timing                 28 of 28 on the flow's views (``FLAT_VIEWS=flow``):
                            setup +11.1 ps, hold +7.3 ps, +20.6 ps and +7.3 ps
                            across the partitions' pins
==========================  ===================================================

Flat timing ran on the flow's own netlists and extraction, because the top's
sign-off folders of run 41 are partial runs outside ``build/signoff``. The top's
chains were traced by the floorplan check but not shifted in simulation.

Hand-off views, run 42
----------------------

``make handoff HANDOFF_RUN=42`` wrote both levels' views from the layouts of
runs 40 and 41 on the working build, at commit 6dc7436, and its manifest check
passed 12 of 12 with 30 files. From the manifest:

::

    ime_channel/ime_channel.gds              gds                    63631042  d9939fd4bdae26e1...
    oxlip_ime/oxlip_ime.gds                  gds                   272799836  85112985989e07f4...
    oxlip_ime/oxlip_ime_SS.lib               liberty SS             16240353  7e1e22280b4c69f8...

The top's three SPEF files are the same extraction, as the integration notes
say.

Stream at every walk, run 43
----------------------------

The top bench's ``stream`` run on the final RTL, with each port's walk started
at channel K times p, gave 102.400 GB/s with reads alone and with writes alone
for K = 0, 1, 2 and 3 (``build/bench_final``).

Landing checks
--------------

A rehearsal of the landing checks on a clean clone of commit 875cdc2 passed
21 of 23 steps. The partition's equivalence step gave no answer in its 600 s
(exit 2), and its bad-input step failed with it. The write-data FIFO reads its
14 entries with a 4-bit index, and the RTL's x for the indices past the end
was taken as a value that the netlist must match. With the golden's x as don't
care the proof passed in 9 s and the damaged netlist still failed (commit
98170d1), which a second rehearsal on commit 2f56996 confirmed with 23 of 23
steps in 14 minutes 51 seconds. That setting accepts any x of the RTL, so it
was taken back (commit 0d863ae): the FIFO now selects its entry by compare and
an index past the end reads entry 0 (commit 0ec6553). With ``golden_x: free``
the placed netlist of that RTL proved in 12 s, the damaged netlist still
ended in exit 1, and the partition's bench and coverage passed again
(``build/so_fix_bench``). A third rehearsal on a clean clone of commit 0d863ae
passed 23 of 23 steps in 18 minutes 7 seconds. The layouts of runs 40 and 41
predate this commit.

Not run in this pass: the top's ``drc``, the timing audit, ``record`` and a
whole run of the top, and ``make signoff`` on a clean checkout. DRC of the
new M8 VDD straps rests on the routing check, which passed.
