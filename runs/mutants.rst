Mutants
=======

The sign-off command's mutant check (``--only lock,design,bench,mutants``)
draws 30 mutants over all modules (26 must be caught) and 20 in control
logic (14 must be caught), each level over its own RTL.

=======================  ===========  ===========  ==========  ===========
level, bench commit      all          control      time        verdict
=======================  ===========  ===========  ==========  ===========
oxlip_ime, 3692c8e       22 of 30     17 of 20     983 s       fail
ime_channel, 3692c8e     22 of 30     passes       391 s       fail
oxlip_ime, 5699eee       27 of 30     17 of 20     749 s       pass
ime_channel, 5699eee     22 of 30     passes       381 s       open
ime_channel, 5085575     24 of 30     18 of 20     973 s       open
oxlip_ime, 5085575       27 of 30     17 of 20     1249 s      pass
oxlip_ime, 5693089       27 of 30     17 of 20     1333 s      pass
ime_channel, 5693089     25 of 30     18 of 20     846 s       open
ime_channel, 7c63a6c     26 of 30     18 of 20     530 s       fail
ime_channel, 1f8a8ce     25 of 30     18 of 20     320 s       open
ime_channel, 0477b24     26 of 30     19 of 20     286 s       pass
ime_channel, 5abe72b     27 of 30     19 of 20     262 s       pass
=======================  ===========  ===========  ==========  ===========

The rows of commit 5085575 come from the landing checks in a clean clone
(run 20), where the function step of each level includes coverage and the
two levels ran side by side.

The survivors at the top were per-instance: a flush in channel 3 or 6, a
WARN_ADDR2 decode on the stop of channel 1, a read slot of channel 2. The
bench now runs each per-partition sequence on all eight channels: two misses
with both fills released newest first, warnings with high address bits, a
second flush that must write nothing, unknown and write-only registers on
every stop, a read in the first cycle after a minimum-length reset, and every
read slot held. That caught 16, 19, 28 and 30 (and 12 on a later run of the
merge test alone).

Still surviving at the top: the read-slot allocation order (no visible
change), ``replay_index`` inverted in channel 6 (its hold path restores the
value before the only phase that reads it), and the reset synchronizer of
channel 3 leaving reset a cycle early (legal by the interface note).

The partition's draw is a different one. Its survivors at commit 5699eee were
in the skid yield, the replay order, ``cfg_ready``, the read-slot allocation
order, the write-slot count and the commanded-slot clear. Four checks on
channel 0 were added, each written from the specification and the partition
unit note, and each seen to fail once with a wrong expected count:

- with every return held, exactly 64 read commands leave, then one more for
  each freed slot, and every read decrypts;
- with ``ch_wdat_ready`` low, exactly 65 write commands leave (64 slots and
  one line in the ``ch_wdat`` queue), then every line drains in order;
- returns on all 64 tags while a read waits for its command are dropped and
  counted, and the read completes afterwards;
- full-rate reads and writes while the controller interleaves return and
  write beats at random.

They caught the slot that is never allocated, the changed free-slot choice,
the write-slot count bit and the commanded flag that is never cleared (and
two control mutants). Six survived in run 19, and five with the bench of
commit 5693089, listed in ``signoff/pending``:

- a consumer that never yields to a full skid. A model of the line-store
  rules over random patterns loses no word with it, because each consumer
  side steps through the banks in turn. The skid word only waits two cycles,
  which moves the 13-cycle keystream bound but no pin;
- ``cfg_ready`` stuck at 1, which the ring bridge never exposes, because it
  decides the error before it offers a write to a partition in reset;
- ``replay_index`` inverted, restored before its only use;
- the reset of ``iss_key_ok``, which is written before it is read;
- the reset bypass's ``test_off`` stuck at 1, the same function in both modes,
  whose proof did not finish;
- a read-slot compare that an earlier draw proved equivalent, whose proof ran
  out of time on a loaded machine (set aside in the draw of commit 5693089,
  which caught the mutant drawn in its place).

The partition stays on the pending list at 25 of 30.

Run 27 tried the ``cfg_ready`` survivor again. The interface note holds
``cfg_ready`` low in reset, and commit 7c63a6c let the bench watch each
partition's ready outputs from the third edge of a core reset. It passed on
the RTL, failed every run on a copy with ``cfg_ready`` stuck at 1, and caught
the mutant in the draw (26 of 30). The same run failed the design check,
because the bench may not reach inside the design:

.. code-block:: text

   fail bench/inside: 24 places where the bench reaches inside the design:
        tb/oxlip_ime_tb.sv:457 dut.u_chan0, ...

The watch was reverted (commit 4264a63), and the row stays at 25 of 30.

A probe on a scratch copy (not committed) checked whether a faster channel
could show the skid-yield survivor at the pins. With the random channel's
read latency lowered from 4 cycles to 1, the bench still passed on the
mutant. The RTL's own assertion ``skid_waits_one_cycle`` failed in six runs,
but the mutant is simulated on a netlist, which carries no assertion. The
one-cycle skid bound is therefore held by that assertion and by the
keystream latency probe alone, which is a known weakness of the bench.

Partition bench at its own pins
-------------------------------

From commit 1f8a8ce the partition's sign-off runs a bench of its own
(``ime_channel_tb``) instead of the top's bench with ``u_chan0`` named as
instance. It drives ``req``, ``wdat`` and ``cfg``, checks ``rsp``, ``sts`` and
every ``ch_`` port against a partition-level model of the line cipher, the
counters and the counter cache, and runs a controller model with the modes of
the top's bench (direction held per line, late DRAM commit, the sync
barrier). Its eleven runs take about 3 s together in the simulator. The draw is
the same as in run 29, because the RTL has not changed.

Two survivors of run 29 needed nothing but the pins:

- ``cfg_ready`` stuck at 1. Every ready output is watched from the second edge
  of a reset until two edges after it, and ``req_ready`` through the 256-set
  sweep.
- a consumer that never yields to a full skid. Every read hit of a full-rate
  2:1 stream must leave on ``ch_cmd`` by edge 16 (*Oxlip-IME specification*,
  Read-hit bound at the partition pins). The word that waits a second cycle
  moves the command to edge 17.

The first version of the bench (commit 1f8a8ce) lost the free-slot choice
(mutant 33), which the top's bench had caught, because it released only 36 of
the 64 held tags one at a time. Commit 0477b24 releases all 64, turns every
read slot over behind late returns, and asserts the reset in each cycle of a
slot, which also catches ``req_ready`` without its reset (mutant 98, control).
From the runs of ``build/so_mutants2``:

.. code-block:: text

   7: BENCH FAIL cycle 2: ready during reset: req 0 wdat 0 cfg 1 ch_rdat 0 ch_fill 0
   5: BENCH FAIL cycle 1186: read hit id 062 line 0000000001b5 left on ch_cmd 17 cycles after the request, bound 16
   33: BENCH FAIL cycle 2986: 107 line commands left, expected 108 within 400 cycles
   98: BENCH FAIL cycle 10034: ready during reset: req 1 wdat 0 cfg 0 ch_rdat 0 ch_fill 0

The full-path bound of 20 cycles was not reached by any mutant. A copy of the
bench with the bound set to 18 failed on the first lone read
(``first beat registered 19 cycles after the request, bound 18``).

=======================  ==========================  ===========================
item                     top's bench, run 29         own bench, build/so_mutants3
=======================  ==========================  ===========================
all modules              24 of 30                    27 of 30
control logic            18 of 20                    19 of 20
lines, branches          99.7%, 98.4%                99.7%, 99.4%
=======================  ==========================  ===========================

The final bench is commit 5abe72b (folders ``build/so_bench3`` and
``build/so_mutants3``), the last row of the run table. It differs from commit 0477b24
only in a fail message and the ``[power]`` entry. Its score is one higher
because the read-slot compare (15) was set aside by rule in that run and the
mutant drawn in its place was caught. In ``build/so_mutants2`` the same
mutant was a survivor with an undecided proof.

Four mutants survive the final run: 2, 9 and 13 in the draw over all modules
and 93 in control logic. None of their proofs decided. The logs of 2, 9 and 93
are empty and 13 stopped at its conflict limit (``Reached local conflict limit
(500)``), on a machine at a load of 6 to 17 on its 15 cores during the runs.
Each counts as a miss and none is listed as proved. Each also passed all eleven
runs on a scratch build of the mutated netlist with this bench.

- 2, the reset of ``iss_key_ok``: written with every issue before it is read.
- 9, the reset bypass's ``test_off`` stuck at 1: the same function in both
  modes, and the bench holds ``test_mode`` at 0.
- 13, ``replay_index`` inverted: restored before its only use.
- 15 (survivor in ``build/so_mutants2`` only), a read-slot compare that the
  draw of run 24 proved equivalent.
- 93 (control), bit 2 of the flush index in the walk's hold branch. A flush
  with ``ch_meta_ready`` high in 35% of cycles and, on a scratch copy, all
  256 sets dirty still flushed every word on the mutant.

The power check alone (``--only power``, folder ``build/so_power``, commit
5abe72b, on copies of the run 29 layout) takes its activity from the new
window of the workload run and gives 36.585 mW, against the 30.8 mW a
partition drew at the top in run 32:

.. code-block:: text

   PASS  power        3 of 3 items passed, 311 s
           note: activity is counted from 1665.62 to 4165.62 ns of the run's 7343.12
   figures: power_mw=36.585

Not checked here: gatesim with this bench, the IR check at the new power,
and the top's IR with it. The full-path bound is judged on lone reads only,
because a return that meets a drain line waits for it.

Runs 40 and 41
--------------

The full sign-off of the partition (run 40, the layout of commit bcaf91b, with
``--record``) caught 26 of 30 over all modules and 19 of 20 in control logic,
with 2 others proved equivalent and 2 set aside. The run before it on the same
layout, without ``--record``, caught 27 of 30. The machine was running the
top's sign-off beside both. Gatesim with the partition's bench passed 22 of 22
items, and the IR check gave 0.36% at 36.67 mW.

The top's run 41 (``build/so_top41``) caught 27 of 30 and 16 of 20, with the
read merge's pair registers and the split's new gearboxes in the draw. The
lists of each run are in ``mutants/mutants.csv`` of its folder, which is not
committed.
