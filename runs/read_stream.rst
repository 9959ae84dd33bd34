Read stream at every walk
=========================

Cause
-----

The top bench's stream run walks the channels from channel 2p on port p, and
with reads alone it gave 102.4 GB/s. The same walk from other start offsets
did not. A scratch copy of the bench took the offset k (port p starts at
channel k*p) and the mix as plusargs; it was kept outside the repository. On
commit b3b4ab0:

===  ====================  ===========
k    reads alone (GB/s)    2:1 (GB/s)
===  ====================  ===========
0    40.96                 92.16
1    51.2                  97.36
2    102.4                 102.50
3    81.9                  96.31
===  ====================  ===========

A trace of ``read_merge`` showed the loss. When two partitions finish a pair
for one port in the same cycle, one pair waits in the pack, the input
register's spare entry fills and ``rsp_ready`` falls, so that partition's
``rsp`` loses the cycle. Both ``rsp`` and the channel run at one beat per cycle
with reads alone, so the cycle is never made up. In a 2,000-cycle window every
cycle that a pair waited cost exactly one ``rsp`` cycle (1,200 per partition at
k = 0, 1,000 at k = 1, about 400 at k = 3), which accounts for the whole loss.
The partitions do not keep finishing pairs in the same cycle. After the first
stalls they settle into a staggered pattern that still collides.

Fix
---

Commit df016ad gives each partition a pair register that takes a pair that lost
its port, so the pack takes the next beat at once. A partition offers one pair
per cycle, the waiting pair first, so its pairs stay in order. A pair that wins
at once bypasses the register, so the uncontended latency is unchanged. Each
port grants the oldest pair (age counted to 3), then round robin. Granting a
waiting pair ahead of a new one without the age still lost cycles in a cycle
model of the merge. The unit test ``merge_full_rate`` of the top-logic bench
(commit 2d61571) starts every partition in the same cycle and pairs two
partitions per port afresh each line. It fails on the old merge (ports idle 12
to 16 of 76 to 80 cycles) and passes on seeds 1 to 6.

The pair registers took the top to 60,593 synthesized cells, over the
sign-off's bar of 60,000. They hold their word inverted (commit 4614968),
because the library's flops have an inverting output only, which gave 58,463.
With the write path's deeper queues (``runs/write_stream.rst``) the top came to
62,820, and both entries of the shared skid stage now hold their words inverted
as well (commit 031fb49), which gives 59,798. Holding the split's gearbox
entries inverted was tried and gave 64,889, so it was not kept.

Results
-------

===  ====================  ===========
k    reads alone (GB/s)    2:1 (GB/s)
===  ====================  ===========
0    102.4                 92.16
1    102.4                 102.40
2    102.4                 102.50
3    102.4                 102.43
===  ====================  ===========

The read-beat latency stays at 8 cycles (``+test=latency``). The top bench ran
12 of 12 runs, and the top's lock, design, bench and coverage checks passed
(99.83% of lines, 98.81% of branches). The top's mutants caught 26 of 30 and
17 of 20 on a loaded machine, exactly at the bar.

The 2:1 mix with every port starting on channel 0 stays at 92.16 GB/s. The
merge then holds ``rsp`` for at most one cycle, and each partition takes about
450 of 500 slots. In every lost slot the intake's port register holds a write
whose four beats have not arrived, while all four ports write to the same
channel in the same slots. This is head-of-line blocking on the split's
in-order write-data path, which was not traced to single beats and is listed
as open. The official runs keep the walk from channel 2p.

Run 43 repeated the official ``stream`` run on the final RTL with
``+stream_offset`` at 0, 1, 2 and 3: reads alone and writes alone gave
102.400 GB/s each in every run, and every run ended in ``BENCH PASS``.
