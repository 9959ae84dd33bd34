# Oxlip-IME

Oxlip-IME is the inline memory encryption engine of a client application
processor. It sits between four 256-bit fabric ports and eight 16-bit
LPDDR5X-6400 channel controllers and encrypts every 64-byte line in counter
mode: each 64-bit chunk is XORed with PRINCE (128-bit key, 12 rounds) of the
line address, a 16-bit line counter and the chunk index. The block is eight
hardened channel partitions (`ime_channel`, four SRAM macros each) and a shared
top (`oxlip_ime`), on ASAP7 without the SLVT mask at 800 MHz.

![Top level after routing](runs/images/top_routed.png)

The design is **not signed off**. The partition passed its full sign-off on
its final layout (run 40: `SIGNOFF PASS ime_channel`, 28 checks). The top on
its final layout (run 41) passed every check that it ran, DRC and the timing
audit (`clocks`, `sdc`, `constrained`, `exceptions`) aside, which were not run
on this layout. `make signoff` has not yet run whole on a clean checkout with
the present RTL. Every open item is in `signoff/pending` or in the list below.

## Targets and results

Figures are from run 40 (the partition's full sign-off), run 41 (the top's
sign-off without DRC and the timing audit, in `build/so_top41` and
`build/so_top41b`) and the own checks on those layouts, listed in
`runs/runs.rst` and recorded in `runs/closure_session.rst`, unless the row
names another run. The layouts of runs 40 and 41 come from the RTL of commit
6122e50. Commit 0ec6553 changed the partition's write-data FIFO to select its
entry by compare, so that the equivalence proof sees no x past its 14 entries.
The function is the same for every index the FIFO reaches, but the netlist is
new, and the next `make signoff` rebuilds both levels from it.

| target | limit | measured | from |
|---|---|---|---|
| SLVT instances, every level | 0 | 0 at both levels (no SLVT view exists in the set-up) | Vt mix report, runs 40 and 41 |
| RVT share of standard-cell instances | at least 30% | partition 98.5% of 37,461, top 90.2% of 137,005 | Vt mix report, runs 40 and 41 |
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.25 ns | partition +45.2 ps; top +10.1 ps; flat +11.1 ps, +20.6 ps across the partitions' pins | sign-off slack; flat timing on the flow's views, run 41 |
| hold at FF (and SS, TT) | met | partition +9.0 ps; top +0.8 ps; flat +7.3 ps | sign-off slack; flat timing, run 41 |
| scan shift at 100 MHz | met | top setup +931.5 ps, hold +7.3 ps (flat) | flat timing, run 41 |
| read request to keystream, counter hit | at most 13 cycles | 13 (probe bench, three seeds); 19 of the derived 20 cycles at the partition's pins | `runs/keystream_latency.rst`; partition bench, run 40 |
| read beat pin to fabric pin | at most 8 cycles | 8 | bench run `+test=latency`, run 41 |
| block throughput, 2:1 reads to writes | at least 102.4 GB/s | 102.5 GB/s (75.3 with random channel bits) | bench run `+test=workload`, run 41 |
| reads alone, writes alone | at least 102.4 GB/s each | 102.4 and 102.4 GB/s, also with each port's walk started at channel 0, p or 3p | bench run `+test=stream`, runs 41 and 43 |
| outline | partition at most 18,817 um2, top at most 303,989 um2 | 79.920 x 235.440 um (18,816 um2), 799.632 x 380.160 um (303,988 um2) | floorplan, runs 40 and 41 |
| partition utilization | 52% | 52.1% at the floorplan | `floorplan_size.rpt`, run 40 |
| plain channels between partitions | at most 12 um | 11.664 um | floorplan check, run 41 |
| keep-out 45 x 45 um at 0.4 W on the midline | no cells, signals only on M7 | centre (319.7, 190.1), no cell, no wire or via on M1 to M6 | floorplan check, run 41 |
| static IR drop | 0.5% partition, 2.5% top, 3% in all | partition 0.36%; top 2.04% on VSS and 1.54% on VDD at the partitions' middle nodes (1.48% and 0.65% at the top's own cells); 2.40% in all | sign-off ir, runs 40 and 41; IR split check, run 41 |
| DRC and LVS | clean | partition clean; top LVS clean, top DRC not run on the final layout (clean in run 29) | sign-off drc and lvs, runs 40 and 41 |
| coverage, each level | 90% of lines and branches | partition 99.7% and 99.3%, top 99.8% and 98.8%, no exclusion | sign-off coverage, runs 40 and 41 |
| mutants, each level | 26 of 30 and 14 of 20 | partition 26 of 30 and 19 of 20, top 27 of 30 and 16 of 20 | sign-off mutants, runs 40 and 41 |
| partition size | about 24,000 instances | 29,198 synthesized cells, 37,461 standard cells placed, at `KEY_SLOTS` = 4 | run 40, `runs/keyslots.rst` |
| top size | reported as it comes | 59,698 synthesized cells (the sign-off's bar is 60,000); 137,005 standard cells placed | run 41 |

## RTL freeze

The RTL was frozen at commit e18e906. Since then it changed for reasons named
in each commit: the write path at one beat per cycle per port and the read
merge at the full rate for every walk (a review of writes alone at 51.2 GB/s),
the partition's write-data FIFO (writes alone at 76.8 GB/s), the top's `IDLE`
register (a review case of a flush with writes still in the split), and the
skid stage holding its words inverted (the top's size against the sign-off's
bar).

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
| `make signoff` | both levels to GDS, the sign-off of each, then the floorplan, Vt mix, scan shift (partition and top), four-state (block and partition), latency, IR split and flat timing checks on the final layouts (`SIGNOFF_RECORD=1` writes `runs/signoff.csv`, `SIGNOFF_RELEASE=1` applies the release bars and compares with the committed record) |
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

- The top's DRC and its timing audit (`clocks`, `sdc`, `constrained`,
  `exceptions`) have not run on the final layout. Together they take over four
  hours at the top. DRC was clean in run 29; the VDD straps added on M8 since
  then have passed only the routing check. `signoff/pending` is empty, because
  every check that ran on the final layouts passed.
- `make signoff` has not run whole on a clean checkout with the present RTL,
  so no run has given `SIGNOFF PASS` at the top.
- The top's hold slack is +0.8 ps at FF on the `ch` inputs of `u_chan7`, after
  the last setup pass of the ECO stage sized the hold buffers there.
- The top carries 30,362 hold buffers. The partition's padding came down from
  7,993 to 5,140 buffers at its cause (`runs/hold_padding.rst`), while the
  top's rose with the new split, whose fabric inputs have a minimum delay of 0.
- The 2:1 workload with every fabric port starting its walk on channel 0 reads
  92.16 GB/s, from head-of-line blocking on the split's in-order write data
  (`runs/read_stream.rst`). The official runs walk from channel 2p.
- The partition's utilization at the floorplan is 52.1%, 0.1 point over the
  plan's 52%, inside the fixed outline.
- The top synthesizes to 59,698 cells against the sign-off's bar of 60,000.
- The partition's bench carries its own copies of the channel controller
  model and of the reference package (`tb/ime_channel_ctrl.sv`,
  `tb/ime_channel_ref_pkg.sv`), adapted from the top's with renamed signals;
  the duplicates scan lists them, and they are not yet one model.
- The SRAM Liberty views are typical only, so every figure that rests on them
  is an estimate.
- The IR analysis of the top rests on an assumed bump grid (each rail every
  43.2 um), stated in the integration notes.
