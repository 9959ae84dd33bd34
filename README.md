# Oxlip-IME

Oxlip-IME is the inline memory encryption engine of a client application
processor. It sits between four 256-bit fabric ports and eight 16-bit
LPDDR5X-6400 channel controllers and encrypts every 64-byte line in counter
mode: each 64-bit chunk is XORed with PRINCE (128-bit key, 12 rounds) of the
line address, a 16-bit line counter and the chunk index. The block is eight
hardened channel partitions (`ime_channel`, four SRAM macros each) and a shared
top (`oxlip_ime`), on ASAP7 without the SLVT mask at 800 MHz.

![Top level after routing](runs/images/top_routed.png)

The design is **not signed off**. Both levels are routed to GDS from the
frozen RTL, and `make signoff` has been run once on a clean checkout (run 19).
The partition's sign-off is open on its mutant row alone. The top's sign-off
passed timing, electrical, crossings, equivalence, power, LVS and the rest of
its checks that had reported, and missed gatesim (a bench fault, since mended)
and IR (a fault of the tool's point loads); the checks that it had not
finished are under *Open items*. Every open item is in `signoff/pending` with
its figure.

## Targets and results

Figures are from run 19 (`make signoff` on a clean clone of commit c96e878)
and run 22 (the own checks on the same final layouts), listed in
`runs/runs.rst`. The RTL is that of commit
e18e906, where it is frozen.

| target | limit | measured | from |
|---|---|---|---|
| SLVT instances, every level | 0 | 0 at both levels (no SLVT view exists in the set-up) | Vt mix report, run 22 |
| RVT share of standard-cell instances | at least 30% | partition 98.6% of 39,684, top 88.3% of 113,648 | Vt mix report, run 22 |
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.25 ns | partition +82.2 ps; top +10.9 ps; flat +20.7 ps across the partitions' pins | sign-off slack, run 19 |
| hold at FF (and SS, TT) | met | partition +8.4 ps; top +12.2 ps (flat +12.2 ps) | sign-off slack, run 19 |
| scan shift at 100 MHz | met | partition +7,129 ps setup, +8.4 ps hold; top +913.8 ps setup, +12.2 ps hold | sign-off slack, run 19 |
| flat timing across the hierarchy | met | 28 of 28 items: setup +20.7 ps at SS, hold +12.2 ps at FF, +20.9 ps across a partition's pins | `make flat_timing FLAT_VIEWS=final`, run 22 |
| read request to keystream, counter hit | at most 13 cycles | 13 (probe bench, three seeds) | `runs/keystream_latency.rst` |
| read beat pin to fabric pin | at most 8 cycles | 8 | bench run `+test=latency`, run 19 |
| block throughput, 2:1 reads to writes | at least 102.4 GB/s | 102.5 GB/s (65.6 with random channel bits) | bench run `+test=workload`, run 19 |
| partition utilization | 52% | 51.4% at the floorplan | `floorplan_size.rpt`, run 19 |
| plain channels between partitions | at most 12 um | 11.664 um | floorplan check, run 22 |
| keep-out 45 x 45 um at 0.4 W on the midline | no cells, signals only on M7 | centre (319.7, 190.1), no cell, no wire or via on M1 to M6 | floorplan check, run 22 |
| static IR drop | 1.0% partition, 2.0% top, 3% in all | partition 0.36%; top 1.80% on VDD and 1.34% on VSS at its own cells (the sign-off's 2.17% on VDD is a point-load fault of the tool, listed); 2.16% in all. The IR split check itself failed one item, because the top's unfinished run wrote no report with its figure | sign-off ir (run 19), IR split check (run 22) |
| DRC and LVS | clean | partition clean; top LVS clean; top DRC not finished, and its first 262 windows break V6 spacing and M7 width at the supply via stacks and eight more rules | sign-off drc and lvs, run 19 |
| coverage, each level | 90% of lines and branches | partition 99.7% and 98.4%, top 99.8% and 98.9%, no exclusion | sign-off coverage, runs 19 and 20 |
| mutants, each level | 26 of 30 and 14 of 20 | partition 25 of 30 (open) and 18 of 20, top 27 of 30 and 17 of 20 | sign-off mutants, runs 20, 23 and 24 |
| partition size | about 24,000 instances | 28,706 synthesized cells, 39,684 standard cells placed, at `KEY_SLOTS` = 4 | run 19, `runs/keyslots.rst` |
| top size | reported as it comes | 44,842 synthesized cells; 113,648 standard cells placed (88.3% RVT), 26,500 taps, 491,603 fill and decap cells, die 799.6 x 380.2 um | run 19 |

## RTL freeze

The RTL is frozen at commit e18e906. An RTL change from here on needs a
reason from a report, a review or a failing test, named in its commit.

## Using the repository

The tools the project needs are the sign-off command `signoff` (the project's
sign-off: only `SIGNOFF PASS` is signed off), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout and Python 3. `tools/` holds everything that names those
four tools, with their versions and the step that each runs; the rest of the
repository speaks of synthesis, the router and the simulator.

| command | what it does |
|---|---|
| `.ci/run` (calls `make ci`) | the landing checks, in three lanes side by side: reference model, unit benches, locked limits, design, bench, mutants and coverage sign-off at both levels, the partition through global placement with its floorplan check and equivalence, the early sign-off of both levels |
| `make unit` | unit benches of the cipher core, the intake, the datapath and the top logic |
| `make four_state` | four-state simulation of the block after reset |
| `make model` | the two protocol models (needs the Debian package `rumur`; outside CI) |
| `make channel_final channel_views`, `make top_final` | the layout flows of the two levels to GDS, and the partition's hand-off views |
| `make top_handoff` | the top's hand-off views: Liberty for each corner, LEF, netlist, SPEF, constraints and GDS |
| `make signoff` | both levels to GDS, the sign-off of each, then the floorplan, Vt mix, scan shift, four-state, latency, IR split and flat timing checks on the final layouts (`SIGNOFF_RECORD=1` writes `runs/signoff.csv`) |
| `make own_checks` | Vt mix, scan shift, IR split and flat timing on the placed views |

`build/` is a link to a folder under `/var/cache`, made by hand and never
committed; every result rebuilds from the committed files. A layout run
repeats exactly at the fixed thread count (`TOOL_THREADS`, 8).

## Documents

- `doc/specification.rst`: the design, its budgets, clocking, resets, floorplan and power
- `doc/interface.rst`: every port and register, and the outcome of every collision
- `doc/partition_units.rst`: the units of the partition and the signals between them
- `doc/budgets.rst`: the partition's port budgets
- `doc/floorplan_top.rst`: the top floorplan rule
- `doc/integration.rst`: integration notes for the chip's top level, with the bump plan
- `doc/own_checks.rst`: the checks that the sign-off command does not make
- `doc/design_review.rst`: the design review table
- `doc/protocol_models.rst`: the Murphi models and what they found
- `runs/`: the run table and records

## Open items

- The top's DRC did not finish in run 19: its deck checks about one sampled
  10 um window a minute for each job, and 624 were cut. The 262 windows it had
  checked break V6.S.1-2-3 and M7.W.2 at the M6-to-M8 supply via stacks (V6
  cuts 34 nm apart, 45 needed) and eight more rules (`signoff/pending`). The
  via stacks of the top's grid are the next change.
- The top's timing audit (`sdc`, `exceptions`, `constrained`, `clocks`) times
  each of the 6,352 ports on its own, about 6 s a port, and ended at its
  one-hour time-out in run 19 after 559 ports. It would need about 11 hours,
  so these four checks are listed as a limit of the tool. Flat timing stands
  in for `constrained`, and the top's slack and electrical checks passed.
- The top's IR figure from the sign-off (2.17% on VDD) comes from drawing each
  partition's whole current at one node; the top's own cells read 1.80%, and
  the pending row names it a fault of the tool.
- The top's gatesim failed in run 19 because the bench judged ready one edge
  too early after a reset from a random start; with the bench mended it passes
  22 of 22 on the same layout (run 21).
- The top's figures are not yet in `runs/signoff.csv`.
- Writes alone peak at 51.2 GB/s, because a fabric port's write beats are taken
  one every two cycles.
- The partition's mutant draw catches 25 of 30 (26 needed). The survivors and
  why no test at the pins reaches them are in `runs/mutants.rst`.
- The SRAM Liberty views are typical only, so every figure that rests on them
  is an estimate.
- The IR analysis of the top rests on an assumed bump grid (each rail every
  43.2 um), stated in the integration notes.
