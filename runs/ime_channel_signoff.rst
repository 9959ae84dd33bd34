Partition sign-off
==================

``make signoff`` was run once on a clean clone of commit c96e878 whose
``build/`` was empty (run 19, with ``SIGNOFF_RECORD=1``). It synthesized and
laid out ``ime_channel`` in 206 s and then ran ``signoff run
signoff/ime_channel.toml -j 8 --record`` in full, in 1,752 s. The layout was
the same as the one in the working build: the final DEFs of both levels had
the same checksum.

.. code-block:: text

   SIGNOFF OPEN ime_channel (not signed off): 26 passed; open: mutants;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Timing
------

Worst slack from the sign-off's own extraction, in ps.

======  ======  ==========  =========
mode    corner  setup       hold
======  ======  ==========  =========
func    SS      +82.2       +9.0
func    TT      +300.9      +11.3
func    FF      +408.9      +8.4
shift   SS      +7129       +9.0
shift   TT      +7409       +11.3
shift   FF      +7557       +8.4
======  ======  ==========  =========

The tree reaches its 8,045 clock pins at 0.30 ns at SS with 26.6 ps of skew,
and the port registers lie within 14.2 ps of their mean arrival (the limit is
62.5 ps). The worst clock-pin slew is 30.2 ps at TT against 60.

Results
-------

===========  =======  =======================================================
check        result   figures and items
===========  =======  =======================================================
slack        pass     48 of 48
electrical   pass     13 of 13
clocks       pass     10 of 10
crossings    pass     3 of 3
equiv, rtl   pass     6 of 6 each, with ``scan_en`` and ``test_mode`` at 0
gatesim      pass     22 of 22: every run on the synthesized and the final
                      netlist, from three random starts and from all ones
coverage     pass     lines 99.7% (731 of 733), branches 98.4% (303 of 308),
                      no exclusion
bench        pass     14 of 14; 102.5 GB/s on the workload, 65.6 GB/s with
                      random channel bits
power        pass     30.82 mW at TT on the workload, 24.19 mW of it in the
                      SRAMs, 100% of 148,789 pins annotated
ir           pass     0.34% on VDD and 0.36% on VSS (limit 1.0%), at
                      ``u_intake.u_tag_ram``
drc          pass     no rule broken beyond the stock blocks' (258 rules; 17,214
                      markers of the stock kinds)
lvs          pass     7 of 7
routing      pass     no marker, no open or short, 290,601 um of wire
grid         pass     7 of 7
macros       pass     15 of 15
mutants      open     24 of 30 caught over all modules (26 needed), control
                      draw passed
===========  =======  =======================================================

The mutant survivors are listed in ``signoff/pending`` with their reasons,
and ``runs/mutants.rst`` describes the tests added for the others.

Earlier runs
------------

Run 8 was stopped before ``clocks``, ``sdc``, ``ir``, ``drc``, ``gatesim``,
``coverage`` and ``mutants`` had reported, and its ``rtl`` check failed
because the layout predated the read path's commanded-slot rule.

Run 12, on the layout of commit e18e906, passed 25 checks. Its ``gatesim``
failed on the synthesized netlist because it read the bench while the
write-slot check was being written, with an expected count of 64 that the
partition unit note does not give. The note now states 65, and run 19 passes
that check. Its ``record`` failed because ``runs/signoff.csv`` had no row for
the partition yet.
