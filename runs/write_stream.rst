Write stream at the full rate
=============================

Cause
-----

With writes alone the top bench's stream run gave 76.8 GB/s against the goal
of 102.4. A trace of ``u_chan0`` showed that the write-data FIFO of three lines
freed a line only when keystream word 3 left the cores, in s10 of the line's
slot. A line held its four entries for about 13 cycles, ``wdat_ready`` fell for
four cycles in every 16, and the intake found no full line at every fourth s0.
That is three writes in four slots.

Fix
---

We made two changes (commit 237f367):

- The FIFO frees each beat in the cycle in which its keystream word reads it,
  and holds 14 beats. The depth is derived in the specification (*Pipeline*,
  *Write-data FIFO*).
- The split's request queue for each partition is two skid stages in a row
  (four entries) instead of one, so a write can be granted up to four slots
  ahead of its issue.

Freeing by beat alone gave 89.6 GB/s at every depth from 12 to 16 beats. The
trace then showed a FIFO that was never full and a gearbox that ran dry, so the
grants had to run further ahead. The deeper queue alone left the figure at
76.8 GB/s. With both changes, the 14-beat trace held 11 or 13 beats in steady
state, and ``wdat_ready`` was never low while a beat was offered. The trials
were made on copies of commit b3b4ab0.

The faster write path broke two bench runs that depend on the traffic rate.
The top's ``random`` run ran out of requests inside its window at 900 requests a
port, and now offers 1,200 (commit 50acaa5). The partition's ``core_reset`` run
waited for a fill, a read return and a write line open together, and on seeds 1
and 3 its 200 requests were spent before that happened. It now offers more
traffic while it waits (commit 2183d25).

Results
-------

Top bench figures from ``scripts/run_bench.sh``, before on an unchanged copy of
commit b3b4ab0 and after in ``build/bench`` at commit 50acaa5:

==========================================  ==========  ==========
figure                                      before      after
==========================================  ==========  ==========
2:1 workload (GB/s)                         102.502     102.502
reads alone (GB/s)                          102.400     102.400
writes alone (GB/s)                         76.800      102.400
2:1 with random channel bits (GB/s)         65.818      77.082
read beat to fabric (cycles)                8           8
W(X) then R(X) in a read stream (cycles)    80          87
==========================================  ==========  ==========

The random figure after the change comes from a longer run (1,200 requests a
port instead of 900), so the two random figures are not from the same traffic.
The collide figure has a bound of 300 cycles. The keystream probe
(``build/probe/keystream_latency``) still reads 13 cycles at most on seeds 1 to
3.

The partition's sign-off with ``--only lock,design,bench,coverage``
(``build/so_bench``, commit 2183d25) passed every item, with 14 of 14 bench
items and coverage of 99.7% of lines and 99.3% of branches. The datapath and
intake unit benches and ``make four_state`` pass on the same RTL.

The partition's synthesis and floorplan (``build/ime_channel``, commit
2183d25) give::

    29223 cells, 8309 of them registers, area 8417.0; the clock of 1250 ps is met with 5 ps to spare, by an estimate of the layout
    logic_area_um2 4611.7
    utilization_pct 52.1

==========================  ==========  ==========
partition                   before      after
==========================  ==========  ==========
synthesized cells           28,710      29,223
registers                   8,041       8,309
logic area (um2)            4,511.5     4,611.7
utilization at floorplan    51.4%       52.1%
==========================  ==========  ==========

The before column is the main build's synthesis and floorplan. The outline
stays at 79.920 x 235.440 um, and the utilization is 0.1 points over the plan's
52%.

Open
----

- The partition was taken only to the floorplan. Placement, the clock tree,
  routing and the sign-off timing were not run on the new netlist.
- The top was synthesized only as a trial, against the main build's partition
  Liberty (the partition's pins are unchanged), and not placed. It gave 55,248
  cells with 18,825 registers, against 52,362 and 17,849 for commit b3b4ab0 by
  the same steps. Most of the growth is the second skid stage of the eight
  request queues.
- Equivalence was not checked, since the RTL itself changed.

The partition's mutant check (``build/so_mutants``, commit 2183d25) passed with
27 of 30 and 19 of 20 killed, against limits of 26 and 14. No survivor is in the
write path. The machine was shared during the run (load average about 9.6 on
15 cores), and no proof was left undecided.
