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
