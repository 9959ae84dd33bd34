# Oxlip-IME

Oxlip-IME is the inline memory encryption engine of a client application
processor. It sits between four 256-bit fabric ports and eight 16-bit
LPDDR5X-6400 channel controllers and encrypts every 64-byte line in counter
mode: each 64-bit chunk is XORed with PRINCE (128-bit key, 12 rounds) of the
line address, a 16-bit line counter and the chunk index. The block is eight
hardened channel partitions (`ime_channel`, four SRAM macros each) and a shared
top (`oxlip_ime`), on ASAP7 without the SLVT mask at 800 MHz.

![Top level after routing, run 45, whose layout run 55 rebuilt byte for byte](runs/images/top_routed.png)

Both levels are signed off. Run 55, one `make signoff` on a clean checkout
of commit b67c7f0 with an empty `build/`, rebuilt both levels to GDS and gave
`SIGNOFF PASS ime_channel: 28 passed` and `SIGNOFF PASS oxlip_ime: 29 passed`,
and the 11 own-check steps passed in the same call (15 of 15 steps in all,
`runs/clean_signoff.rst`). This is **release 1.0** (`runs/release_1_0.rst`;
its runs used commit f7cc012). It was made on the layouts of run 45, which
are byte for byte those of run 55: both levels passed their release runs on
that build, `SIGNOFF PASS ime_channel: 29 passed` (run 48) and `SIGNOFF PASS
oxlip_ime: 30 passed; not applicable: frozen, antenna, rebuilt,
faults` (run 53), each with its figures within 2% of the committed record,
and `make handoff` wrote every view with a checked manifest (run 54, 30
files). Every open item is listed below.

## Release 1.1, in progress

Release 1.1 recovers the hold padding and clock area of release 1.0 at their
causes, with no change to the RTL, the bench or the constraints: the
partition's tree has fewer levels with its clock gates among their registers,
the top's stock tree is replaced by a designed trunk to the partitions' pins
and to taps over the band (*Oxlip-IME specification*, section *Clock
distribution*), the scan chains of both levels are ordered by clock branch,
and the fabric input registers are clocked 15 ps early at SS. It is **not
signed off yet**: the whole `make signoff` of release 1.1 has not run. The
figures below are those of the layouts that commit 3095a5f builds (runs 58
and 63) and of the runs on them; runs 57 to 67 are recorded in
`runs/release_1_1.rst`.

| figure | release 1.0 (run 55) | release 1.1 layouts | from |
|---|---|---|---|
| hold buffers, partition | 5,739 | 1,348 | run 58 |
| hold buffers, top | 31,133 | 9,043 | run 63 |
| placed standard cells, partition and top | 38,231 and 138,139 | 33,363 and 117,633 | runs 58 and 63 |
| partition's latest register after its `clk` pin, late, SS | 449 ps | 280 ps | run 58, extracted |
| partitions' registers from the band's mean, SS and FF | not designed | -10.0 to +1.6 ps and +2.8 to +13.5 ps (aim: within 10 ps) | run 63, `final_trunk.rpt` |
| partitions' `clk` pins after the block's, late, SS | 422.7 to 443.4 ps | 322.7 to 335.4 ps (aim: at most 300 ps) | run 63 |
| band's registers after the block's `clk` pin, late, SS | 907.8 ps at most | 612.9 ps at most (aim: at most 650 ps) | run 63 |
| partition sign-off | pass | 28 passed, failed on `record` alone (the figures moved from release 1.0's); setup +47.4 ps, hold +6.4 ps | run 59 |
| top sign-off | pass | 12 checks run, all passed (slack, electrical, power, IR, size, layout); setup +19.2 ps, hold +4.6 ps | run 65 |
| flat timing on the sign-off's extraction | pass | 32 of 32; setup +18.7 ps, hold +4.2 ps | run 67 |
| block power, 2:1 workload at TT (estimate) | 310.74 mW | 303.95 mW (clock 23.71 -> 19.98 mW) | runs 59, 65 |
| static IR drop, partition and top | 0.42% and 2.05% | 0.36% and 2.00% | runs 59, 65 |

![Clock nets on M6 and M7 of the top, run 63](runs/images/top_trunk.png)

## Targets and results

Figures are those of run 55 at commit b67c7f0, the two sign-offs and the own
checks of one `make signoff`, unless the row names another run. The release
runs on run 45's identical layouts (48 and 53) and the recorded runs 45 and 50
gave the same figures. The runs are listed in `runs/runs.rst`; runs 45 to 52,
54 and 55 are recorded in `runs/clean_signoff.rst`, and runs 48 and 53 with
the release in `runs/release_1_0.rst`.

| target | limit | measured | from |
|---|---|---|---|
| SLVT instances, every level | 0 | 0 at both levels (no SLVT view exists in the set-up) | Vt mix report |
| RVT share of standard-cell instances | at least 30% | partition 97.0% of 38,231, top 90.4% of 138,139 | Vt mix report |
| core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.25 ns | partition +61.8 ps; top +13.5 ps; flat +15.0 ps, +58.4 ps across the partitions' pins | sign-off slack; flat timing on the sign-off's routed views |
| hold at FF (and SS, TT) | met | partition +7.6 ps; top +4.2 ps; flat +4.2 ps, +8.3 ps across the partitions' pins | sign-off slack; flat timing |
| scan shift at 100 MHz | met | partition setup +6,732.6 ps, hold +7.6 ps; top setup +876.6 ps, hold +4.2 ps | sign-off slack, mode `shift` |
| read request to keystream, counter hit | at most 13 cycles | 13 (probe bench, three seeds); 19 of the derived 20 cycles at the partition's pins | keystream probe; partition bench |
| read beat pin to fabric pin | at most 8 cycles | 8 | top bench, `+test=latency` |
| block throughput, 2:1 reads to writes | at least 102.4 GB/s | 102.502 GB/s (75.315 with random channel bits) | top bench, `+test=workload` |
| reads alone, writes alone | at least 102.4 GB/s each | 102.400 and 102.400 GB/s; also at each walk offset 0 to 3 in run 43 | top bench, `+test=stream` |
| outline | partition at most 18,817 um2, top at most 303,989 um2 | 79.920 x 235.440 um (18,816 um2), 799.632 x 380.160 um (303,988 um2) | sign-off placement |
| partition utilization | 52% | 52.2% at the floorplan | `floorplan_size.rpt` |
| plain channels between partitions | at most 12 um | 11.664 um | floorplan check |
| keep-out 45 x 45 um at 0.4 W on the midline | no cells, signals only on M7 | centre (319.7, 190.1), no cell, no wire or via on M1 to M6 | floorplan check |
| static IR drop | 0.5% partition, 2.5% top, 3% in all | partition 0.42%; top 2.05% on VSS (1.54% on VDD); 2.47% in all | sign-off ir; IR split check |
| DRC and LVS | clean | partition DRC (39 of 192 windows) and LVS clean; top DRC (624 of 3,120 windows) and LVS clean | sign-off drc and lvs |
| coverage, each level | 90% of lines and branches | partition 99.7% and 99.4%, top 99.8% and 98.8%, no exclusion | sign-off coverage |
| mutants, each level | 26 of 30 and 14 of 20 | partition 26 of 30 and 19 of 20, top 27 of 30 and 16 of 20 | sign-off mutants |
| partition size | about 24,000 instances | 29,198 synthesized cells, 38,231 standard cells placed, at `KEY_SLOTS` = 4 | `runs/keyslots.rst` |
| top size | 60,000 synthesized cells (the sign-off bars 90,000) | 59,749 synthesized cells, 59,687 counted by the sign-off (buffers and ties aside); 138,139 standard cells placed | sign-off size and placement |
| power, 2:1 workload at TT | reported | partition 36.83 mW, block 310.74 mW (SRAMs from typical-only views) | sign-off power |

## RTL freeze

The RTL was frozen at commit e18e906. Since then it changed for reasons named
in each commit: the write path at one beat per cycle per port and the read
merge at the full rate for every walk (a review of writes alone at 51.2 GB/s),
the partition's write-data FIFO (writes alone at 76.8 GB/s, then an
equivalence proof left without an answer), the top's `IDLE` register (a review
case of a flush with writes still in the split), and the skid stage holding
its words inverted (the top's size against the sign-off's bar). Runs 44 on
changed only constraints and layout scripts.

## Release 1.0

Release 1.0 is commit b67c7f0 (signed off by run 55) and its records in
`runs/release_1_0.rst` and `runs/clean_signoff.rst`. It rebuilds from a
clean checkout of that commit with an empty `build/`: `make signoff` remakes
both layouts and both sign-offs, and `make handoff` its views. The work on
release 1.1 changes the clock distribution, the scan order and the layout
scripts, and no RTL, testbench or constraint.

## Rebuilding the views

`make handoff` on a checkout whose `build/` is empty runs both levels' flows
to GDS and writes every view that the chip's top level takes into
`build/handoff/<level>`, with `build/handoff/manifest.txt` (sizes, checksums,
commit and run; `HANDOFF_RUN` names the run). Nothing under `build/` is
committed. The views of release 1.0 and their checksums are listed in
`runs/release_1_0.rst`; the GDS files carry their writing date, so their
checksums differ from one build to the next.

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
| `make signoff` | about four hours alone on the machine (run 55: 3 hours 52 minutes): both levels to GDS, the sign-off of each, then the floorplan, Vt mix, scan shift (partition and top), four-state (block and partition), latency, IR split and flat timing checks on the final layouts (`SIGNOFF_RECORD=1` writes `runs/signoff.csv`, `SIGNOFF_RELEASE=1` applies the release bars and compares with the committed record) |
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
- The top's hold slack is +4.2 ps at FF (`fab3_req_addr[9]`), and the top
  carries about 31,100 hold buffers, because its fabric inputs have a minimum
  delay of 0. Release 1.1's layouts carry 9,043 (run 63).
- Release 1.1 is not signed off: its whole `make signoff` on a clean checkout
  has not run, and the top's DRC, LVS, timing audit, bench, gate-level
  simulation, equivalence and mutants have not run on its layouts. The open
  items of release 1.1 stand in `tb/pending`.
- Release 1.1's partitions and band are not level within 10 ps at FF: run 63
  puts the partitions' registers +2.8 to +13.5 ps after the band's mean at FF
  (-10.0 to +1.6 ps at SS). The taps' delay cells halve from SS to FF while
  the partitions' path, half of it wire, falls by a third, and the two halves
  of the trunk route about 10 ps apart.
- The top's cell count moves with each partition layout by some 300 to 400
  cells, because synthesis maps the logic behind the `ch` pins against the
  partition's timing view (60,080 in run 44, 59,749 in run 45). Release 1.0
  was signed off against a bar of 60,000 cells; the plan is now the measured
  60,000 synthesized cells, which the sign-off bars at 90,000.
- The 2:1 workload with every fabric port starting its walk on channel 0 reads
  92.16 GB/s, from head-of-line blocking on the split's in-order write data
  (`runs/read_stream.rst`). The official runs walk from channel 2p.
- The partition's utilization at the floorplan is 52.2%, 0.2 point over the
  plan's 52%, inside the fixed outline.
- The DRC deck runs on a fifth of each level's windows (39 of 192 in the
  partition), so a marker outside them is not seen.
- The partition's bench carries its own copies of the channel controller
  model and of the reference package (`tb/ime_channel_ctrl.sv`,
  `tb/ime_channel_ref_pkg.sv`), adapted from the top's with renamed signals;
  the duplicates scan lists them, and they are not yet one model.
- The SRAM Liberty views are typical only, so every figure that rests on them
  is an estimate.
- The IR analysis of the top rests on an assumed bump grid (each rail every
  43.2 um), stated in the integration notes.
