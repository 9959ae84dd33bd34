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
frozen RTL and have had a full sign-off run on their final layouts (run 29).
The partition's run is open on its mutant row alone. The top's run passed
every other check, DRC, LVS, timing, the timing audit and gatesim among them,
and is open on the partition's run and on its IR figure, which rests on a
point load that the tool draws in the middle of each partition (listed as a
fault of the tool; the top's own cells read 1.91%). Every open item is in
`signoff/pending` with its figure. `make signoff` last ran whole on a clean
checkout in run 19; the top's supply grid and its last timing round have
changed since, and a clean clone rebuilds both layouts exactly (run 30).

## Targets and results

Figures are from run 29 (the full sign-off of both levels on the layouts of
commit 960a350), run 31 (the own checks on the same final layouts) and run 32
(the top's power and IR with the partitions' own power), listed in
`runs/runs.rst`, unless the row names another run. The RTL is that of
commit e18e906, where it is frozen.

| target | limit | measured | from |
|---|---|---|---|
| SLVT instances, every level | 0 | 0 at both levels (no SLVT view exists in the set-up) | Vt mix report, run 31 |
| RVT share of standard-cell instances | at least 30% | partition 98.6% of 39,684, top 88.5% of 118,592 | Vt mix report, run 31 |
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.25 ns | partition +82.2 ps; top +16.4 ps; flat +23.4 ps, also across the partitions' pins | sign-off slack, run 29; flat timing, run 31 |
| hold at FF (and SS, TT) | met | partition +8.4 ps; top +8.2 ps; flat +9.6 ps | sign-off slack, run 29; flat timing, run 31 |
| scan shift at 100 MHz | met | partition +7,129 ps setup, +8.4 ps hold; top +932.1 ps setup, +8.2 ps hold | sign-off slack, run 29 |
| flat timing across the hierarchy | met | 28 of 28 items in both modes at SS and FF | `make flat_timing FLAT_VIEWS=final`, run 31 |
| read request to keystream, counter hit | at most 13 cycles | 13 (probe bench, three seeds) | `runs/keystream_latency.rst` |
| read beat pin to fabric pin | at most 8 cycles | 8 | bench run `+test=latency`, run 29 |
| block throughput, 2:1 reads to writes | at least 102.4 GB/s | 102.5 GB/s (65.6 with random channel bits) | bench run `+test=workload`, run 29 |
| partition utilization | 52% | 51.4% at the floorplan | `floorplan_size.rpt`, run 30 |
| plain channels between partitions | at most 12 um | 11.664 um | floorplan check, run 31 |
| keep-out 45 x 45 um at 0.4 W on the midline | no cells, signals only on M7 | centre (319.7, 190.1), no cell, no wire or via on M1 to M6 | floorplan check, run 31 |
| static IR drop | 1.0% partition, 2.0% top, 3% in all | partition 0.36%; top 1.91% on VDD and 1.24% on VSS at its own cells, 2.27% in all (the sign-off's 2.35% on VDD at a partition's middle node is a point load of the tool, listed) | sign-off ir, runs 29 and 32; IR split check, run 32 |
| DRC and LVS | clean | clean at both levels (the deck's sampled windows: 39 of 192 and 624 of 3,120) | sign-off drc and lvs, run 29 |
| coverage, each level | 90% of lines and branches | partition 99.7% and 98.4%, top 99.8% and 98.9%, no exclusion | sign-off coverage, run 29 |
| mutants, each level | 26 of 30 and 14 of 20 | partition 27 of 30 and 19 of 20 with its own bench (24 of 30 in run 29 with the top's), top 27 of 30 and 17 of 20 | sign-off mutants, `build/so_mutants3` at commit 5abe72b and run 29 |
| partition size | about 24,000 instances | 28,706 synthesized cells, 39,684 standard cells placed, at `KEY_SLOTS` = 4 | run 29, `runs/keyslots.rst` |
| top size | reported as it comes | 44,834 synthesized cells; 118,592 standard cells placed (88.5% RVT), die 799.6 x 380.2 um | run 29 |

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
| `make top_handoff` | the top's hand-off views: Liberty for each corner, LEF, netlists, SPEF, constraints and GDS |
| `make handoff` | both levels to GDS, then every view that the chip's top level takes, with a checked manifest, in `build/handoff/<level>` (`HANDOFF_RUN` names the run; `make handoff_bad_input` shows the manifest failing) |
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
- `doc/integration.rst`: integration notes for the chip's top level: the hand-off views, pins, bump plan, keep-out, clocks, resets, scan and power
- `doc/own_checks.rst`: the checks that the sign-off command does not make
- `doc/design_review.rst`: the design review table
- `doc/protocol_models.rst`: the Murphi models and what they found
- `runs/`: the run table and records

## Open items

- The top's IR figure from the sign-off (2.35% on VDD in run 32) comes from
  drawing each partition copy's whole current at one node in its middle. The
  top's own cells read 1.91% on VDD, 0.1 points under the top's share, at the
  south-east corner of the south edge. The pending row names it a fault of the
  tool.
- The top stays open while the partition's own run is open (`levels`).
- The partition is judged by its own bench at its pins (`tb/ime_channel_tb.sv`),
  which catches 27 of 30 and 19 of 20 mutants in the mutant check alone, and
  holds the one-cycle skid bound through the read-hit bound at the pins. Its
  full sign-off has not run with that bench yet, so run 29 stays open. The
  survivors, whose proofs were undecided, are in `runs/mutants.rst`.
- `make signoff` has not run whole on a clean checkout since run 19. The
  layouts it would build now equal the working build's (run 30), and both
  sign-offs and the own checks ran on those layouts (runs 29, 31 and 32). A
  sign-off started beside the partition's finds no partition run to take power
  from, so `make signoff` runs them one after the other.
- Writes alone peak at 51.2 GB/s, because a fabric port's write beats are taken
  one every two cycles.
- The SRAM Liberty views are typical only, so every figure that rests on them
  is an estimate.
- The IR analysis of the top rests on an assumed bump grid (each rail every
  43.2 um), stated in the integration notes.
