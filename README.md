# Oxlip-IME

Oxlip-IME is the inline memory encryption engine of a client application
processor. It sits between four 256-bit fabric ports and eight 16-bit
LPDDR5X-6400 channel controllers and encrypts every 64-byte line in counter
mode: each 64-bit chunk is XORed with PRINCE (128-bit key, 12 rounds) of the
line address, a 16-bit line counter and the chunk index. The block is eight
hardened channel partitions (`ime_channel`, four SRAM macros each) and a shared
top (`oxlip_ime`), on ASAP7 without the SLVT mask at 800 MHz.

![Top level after routing, run 76](runs/images/top_routed_run73.png)

Both levels are signed off at commit 8dd33e7. Run 76, one `make signoff` on
a clean checkout of that commit with an empty `build/`, rebuilt both levels
to GDS and gave `SIGNOFF PASS ime_channel: 28 passed` and `SIGNOFF PASS
oxlip_ime: 29 passed`, and the own-check steps passed in the same call (15 of
15 steps in all). Its layouts are byte for byte those of runs 69 and 73, of
which the picture is. The record is `runs/ring_status_defects.rst`. Later
commits change the benches, documents and records only.

That commit mends four faults of the RTL that release 1.0 (commit b67c7f0)
shipped, each with a test that fails on the RTL before it: a ring access cut
by a core reset now completes with status 1 and the ring keeps answering, the
ring stop's held request keeps its fields through a ring reset, the status
clear removes only what the last `STATUS` read returned, and a read line or
fill that answers a request the controller has not taken is dropped and
counted. *Oxlip-IME interface* states the rules. The layouts also carry the
clock distribution of release 1.1 (below), which is not released.

## Clock distribution

The layouts carry the clock work planned for release 1.1: the partition's
tree with fewer levels and its clock gates among their registers, a designed
trunk from the top's `clk` pin to the partitions' pins and to taps over the
band (*Oxlip-IME specification*, section *Clock distribution*), scan chains
ordered by clock branch, and fabric input registers clocked a little early.
Release 1.1 is not released. Its aims on run 76 (`make clock_inventory`):

| figure | release 1.0 (run 55) | run 76 | aim |
|---|---|---|---|
| hold buffers, partition and top | 5,739 and 31,133 | 1,521 and 6,445 | at most 3,000 and 12,000 |
| placed standard cells, partition and top | 38,231 and 138,139 | 33,824 and 116,590 | |
| partition's latest register after its `clk` pin, late, SS | 449.2 ps | 267.5 ps | at most 350 ps |
| partitions' `clk` pins after the block's, late, SS | 422.7 to 443.4 ps | 285.5 to 291.4 ps | at most 300 ps |
| band's registers after the block's `clk` pin, late, SS | 907.8 ps at most | 558.3 ps at most | at most 650 ps |
| partitions' registers from the band's mean, SS and FF | not designed | -6.0 to -0.0 ps and +6.7 to +11.2 ps (run 73, `final_trunk.rpt`) | within 10 ps |
| block power, 2:1 workload at TT (estimate) | 310.74 mW | 307.08 mW (clock 23.71 -> 21.12 mW) | below 310.74 mW |

![Clock nets on M6 and M7 of the top, run 73](runs/images/top_trunk_run73.png)

## Targets and results

Figures are those of run 76 at commit 8dd33e7, the two sign-offs and the own
checks of one `make signoff` (`runs/ring_status_defects.rst`), unless the
row names another run. The runs are listed in `runs/runs.rst`.

| target | limit | measured | from |
|---|---|---|---|
| SLVT instances, every level | 0 | 0 at both levels (no SLVT view exists in the set-up) | Vt mix report |
| RVT share of standard-cell instances | at least 30% | partition 96.4% of 33,824, top 87.8% of 116,590 | Vt mix report |
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.25 ns | partition +70.5 ps; top +8.3 ps; flat +8.5 ps, +70.0 ps across the partitions' pins | sign-off slack; flat timing on the sign-off's routed views |
| hold at FF (and SS, TT) | met | partition +10.3 ps; top +6.9 ps; flat +7.4 ps, +9.9 ps across the partitions' pins | sign-off slack; flat timing |
| scan shift at 100 MHz | met | partition setup +7,076.5 ps, hold +10.3 ps; top setup +877.2 ps, hold +6.9 ps | sign-off slack, mode `shift` |
| read request to keystream, counter hit | at most 13 cycles | 13 (probe bench, three seeds); 19 of the derived 20 cycles at the partition's pins | keystream probe; partition bench |
| read beat pin to fabric pin | at most 8 cycles | 8 | top bench, `+test=latency` |
| block throughput, 2:1 reads to writes | at least 102.4 GB/s | 102.502 GB/s (77.517 with random channel bits) | top bench, `+test=workload` |
| reads alone, writes alone | at least 102.4 GB/s each | 102.400 and 102.400 GB/s | top bench, `+test=stream` |
| outline | partition at most 18,817 um2, top at most 303,989 um2 | 79.920 x 235.440 um (18,816 um2), 799.632 x 380.160 um (303,988 um2) | sign-off placement |
| partition utilization | 52% | 52.2% at the floorplan | `floorplan_size.rpt` |
| plain channels between partitions | at most 12 um | 11.664 um | floorplan check |
| keep-out 45 x 45 um at 0.4 W on the midline | no cells, signals only on M7 | no cell, no wire or via on M1 to M6 | floorplan check |
| static IR drop | 0.5% partition, 2.5% top, 3% in all | partition 0.43% on VSS (0.38% on VDD); top 2.01% on VSS (1.51% on VDD); 2.44% in all | sign-off ir; IR split check |
| DRC and LVS | clean | both levels clean: DRC on the deck's windows (624 of 3,120 at the top), LVS whole | sign-off drc and lvs |
| coverage, each level | 90% of lines and branches | partition 99.7% and 99.3%, top 99.8% and 98.7%, no exclusion | sign-off coverage |
| mutants, each level | 26 of 30 and 14 of 20 | partition 27 of 30 and 18 of 20, top 26 of 30 and 16 of 20; with the later benches 27 of 30 and 19 of 20 (run 77), 27 of 30 and 18 of 20 (run 80) | sign-off mutants |
| partition size | about 24,000 instances | 29,525 synthesized cells counted by the sign-off, 33,824 standard cells placed, at `KEY_SLOTS` = 4 | sign-off size and placement |
| top size | 60,000 synthesized cells (the sign-off bars 90,000) | 61,046 counted by the sign-off (buffers and ties aside); 116,590 standard cells placed | sign-off size and placement |
| power, 2:1 workload at TT | reported | partition 36.11 mW, block 307.08 mW (SRAMs from typical-only views) | sign-off power |

## RTL freeze

The RTL was frozen at commit e18e906. Since then it changed for reasons named
in each commit: the write path at one beat per cycle per port and the read
merge at the full rate for every walk (a review of writes alone at 51.2 GB/s),
the partition's write-data FIFO (writes alone at 76.8 GB/s, then an
equivalence proof left without an answer), the top's `IDLE` register (a review
case of a flush with writes still in the split), and the skid stage holding
its words inverted (the top's size against the sign-off's bar). Runs 44 to
68 changed only constraints and layout scripts. Commits d7035c2 and 8dd33e7
mend the four faults named above, each with a failing test
(`runs/ring_status_defects.rst`).

## Release 1.0

Release 1.0 is commit b67c7f0 (signed off by run 55) and its records in
`runs/release_1_0.rst` and `runs/clean_signoff.rst`. It rebuilds from a
clean checkout of that commit with an empty `build/`: `make signoff` remakes
both layouts and both sign-offs, and `make handoff` its views. Its RTL has
the four faults that commit d7035c2 mends.

## Rebuilding the views

`make handoff` on a checkout whose `build/` is empty runs both levels' flows
to GDS and writes every view that the chip's top level takes into
`build/handoff/<level>`, with `build/handoff/manifest.txt` (sizes, checksums,
commit and run; `HANDOFF_RUN` names the run). Nothing under `build/` is
committed. The views of release 1.0 and their checksums are listed in
`runs/release_1_0.rst`, and those of run 78 (the layouts of run 76, 30 files)
in `runs/ring_status_defects.rst`. The GDS files carry their writing date, so
their checksums differ from one build to the next.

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
| `make four_state`, `make four_state_channel` | four-state simulation after reset of the block and of the partition alone |
| `make model` | the two protocol models (needs the Debian package `rumur`; outside CI) |
| `make channel_final channel_views`, `make top_final` | the layout flows of the two levels to GDS, and the partition's hand-off views |
| `make top_handoff` | the top's hand-off views: Liberty for each corner, LEF, netlists, SPEF, constraints and GDS |
| `make handoff` | both levels to GDS, then every view that the chip's top level takes, with a checked manifest, in `build/handoff/<level>` (`HANDOFF_RUN` names the run; `make handoff_bad_input` shows the manifest failing) |
| `make signoff` | two to four hours alone on the machine (run 76: 2 hours 0 minutes; run 55: 3 hours 52 minutes): both levels to GDS, the sign-off of each, then the floorplan, Vt mix, scan shift (partition and top), four-state (block and partition), latency, IR split and flat timing checks on the final layouts (`SIGNOFF_RECORD=1` writes `runs/signoff.csv`, `SIGNOFF_RELEASE=1` applies the release bars and compares with the committed record) |
| `make own_checks` | Vt mix, scan shift of the partition and of the top, IR split and flat timing on the placed views |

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

- The layout rules' stamps name `build/` under the checkout, so a `make`
  call from another checkout with `BUILD=` on its command line compares the
  wrong synthesized netlist and remakes the partition's stages (seen once,
  with byte-identical results; see run 52 in `runs/clean_signoff.rst`). Run
  `make` only in the checkout that owns the build.
- The flat-timing check counts the top's port budgets from the top's own
  registers since commit 7daa698, as the top's sign-off does (review row
  W12); over every register it missed two top ports in run 45.
- The top's setup slack is +8.3 ps at SS and its hold slack +6.9 ps at FF,
  both on fabric port registers, whose inputs have a budget of 625 ps and a
  minimum delay of 0. The sign-off's extraction read those ends up to 15 ps
  worse than the flow's, so the top's ECO stage keeps 20 ps of setup margin.
- Release 1.1 is not released. Its partitions and band are not level within
  10 ps at FF: run 73 puts the partitions' registers +6.7 to +11.2 ps after
  the band's mean at FF (-6.0 to -0.0 ps at SS), because the taps' delay cells
  halve from SS to FF while the partitions' path, half of it wire, falls by a
  third. The row stands in `tb/pending`. Its other aims are met on run 76.
- The top counts 61,046 cells at the sign-off (61,161 synthesized), 1.7% over
  the plan's 60,000 and under the sign-off's bar of 90,000. Release 1.0 had
  59,687; the growth was not broken down by unit. The count also moves with
  each partition layout by some 300 to 400 cells, because synthesis maps the
  logic behind the `ch` pins against the partition's timing view.
- A `STATUS` read whose ring answer a ring reset cuts may still have marked
  the status, and the top bench's model can't know it; no bench case clears
  after such a read.
- The top bench's 12 runs took 33.1 s of simulation in run 75 and 27.2 s in
  run 80, and up to 38 s on a loaded machine, near the 40 s that the bench is
  held to.
- The benches' checks against mutant survivors (commits 86f6301 and 3102811)
  came after run 76. The partition's whole sign-off passed with them in run
  77, and the top's function checks (bench, coverage, gate-level simulation
  and mutants) in run 80, both on the layouts of run 76; the top's other
  checks were not run again.
- The 2:1 workload with every fabric port starting its walk on channel 0 reads
  92.16 GB/s, from head-of-line blocking on the split's in-order write data
  (`runs/read_stream.rst`). The official runs walk from channel 2p.
- The partition's utilization at the floorplan is 52.2%, 0.2 point over the
  plan's 52%, inside the fixed outline.
- The DRC deck runs on a fifth of each level's windows (39 of 192 in the
  partition, 624 of 3,120 at the top), so a marker outside them is not seen.
- The partition's bench carries its own copies of the channel controller
  model and of the reference package (`tb/ime_channel_ctrl.sv`,
  `tb/ime_channel_ref_pkg.sv`), adapted from the top's with renamed signals;
  the duplicates scan lists them, and they are not yet one model.
- The SRAM Liberty views are typical only, so every figure that rests on them
  is an estimate.
- The IR analysis of the top rests on an assumed bump grid (each rail every
  43.2 um), stated in the integration notes.
