# pacg: PA array code generator

`pacg` turns the polar sample stream of a digital front end into the unit-cell
codes of a switched-capacitor PA array. Each `core_clk` cycle it takes one
sample (12-bit amplitude, 14-bit phase), interpolates it four times through a
polyphase filter, predistorts each output through AM-AM and AM-PM tables held
in eight SRAMs, splits the amplitude into 127 thermometer and 5 binary cells,
rotates the thermometer cells by data-weighted averaging and remaps them to
the array's physical order. It drives a 528-bit unit-cell word to the PA array
driver and four 14-bit phase words to the phase modulator, 11 cycles after
each sample. Control is APB4 on its own asynchronous clock.

The block is one flat partition on ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V,
100 C), in a fixed outline of 147.852 x 93.15 um, with every third M7 track
left to the top. Release 2.0 is its 1.2 GHz grade (833 ps at SS) in the same
outline and pins. Release 3.0 is release 1.1's function at 889 ps in a slot a
fifth smaller, 132.732 x 82.89 um, with the same ports on the same edges.

![Release 1.0, routed](runs/pacg_routed.png) ![Release 3.0, routed](runs/pacg_3_0_routed.png)

The pictures are release 1.0's routed block (left), which release 1.1
shares, and release 3.0's (right), at the same scale. Release 2.0's is
`runs/pacg_2_0_routed.png`.

## Status

Four releases are built from this checkout, and all four are **signed
off**.

| Release | `core_clk` | Contents | Layout | Verdict | Figures from |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 889 ps | the block as first handed off | run 17: RTL frozen at `f4b8a41`, built at `5bf6654` | `SIGNOFF PASS`, 31 checks with `--release` at `544f523` (`runs/17_signoff_report.txt`); again 31 checks beside release 1.1 on the checkout of `87b71c8`, every recorded figure within its bound (`runs/18_release_1_0_signoff.txt`) | the release run, and own checks on run 17 |
| 1.1 | 889 ps | adds `STATUS.underrun`, a metal-only ECO on release 1.0's spare cells | run 18: run 17 with eleven spares rewired | `SIGNOFF PASS`, 32 checks with `--release` at `6fcb254`, its planted fault caught (`runs/18_release_report.txt`); figures recorded by a run of 30 checks at `3d45b37` (`runs/18_signoff_report.txt`) | those runs, and own checks on run 18 |
| 2.0 | 833 ps | release 1.1's function at 1.2 GHz, laid out again on all layers in release 1.0's slot | run 22: release 1.1's patched RTL synthesized at 833 ps, M5 and M7 straps at half pitch | `SIGNOFF PASS`, 32 checks with `--release` on the tree committed as `8cb9344`, bench, coverage, mutants and gate simulation passing with the grade's bench patch and the 11 planted faults caught (`runs/22_grade_release_report.txt`, `runs/22_grade_signoff.rst`); before the patch, `SIGNOFF FAIL` on the bench's underrun run alone (`runs/22_release_report.txt`) | the full run with `--record` on the tree committed as `a0f9538`, the release runs, and own checks on run 22 |
| 3.0 | 889 ps | release 1.1's function in a slot a fifth smaller (die 132.732 x 82.89 um), laid out again on all layers | run 24: release 1.1's synthesized netlist in the new outline, band at 19.44 um, release 2.0's grid | `SIGNOFF PASS`, 32 checks with `--release` on the tree committed as `1afe3c7`, the 11 planted faults caught (release 1.0's nine layout and scan faults and release 1.1's underrun fault, twice) (`runs/24_compact_release_report.txt`) | the full run with `--record` started on the tree of `5768461`, the release run, and own checks on run 24 |

Release 2.0 was open until its bench was mended. The bench's underrun run
waited for an `apb_clk` edge that gives a `STATUS` read exactly one possible
execution edge, and at 833 ps there is none, since six `core_clk` periods
(4,998 ps) fall short of one APB period and 60 ps. The grade's own bench
patch, `eco/grade_bench.patch`, applied to the grade's copy after release
1.1's, judges such reads against both candidate edges, as the interface
description allows, until each of eight phase bins holds reads with the
setting edge before, between and on the candidates. At 889 ps the run is
unchanged. The locked files stay as they were, so releases 1.0 and 1.1 keep
their benches (`runs/22_grade_signoff.rst`, design review G9). The grade's
register interface bench also runs its core reset test at `apb_clk` 8.34 ns,
which catches a mutant of the reset guard that survived at 833 ps (design
review G10).

From a fresh clone of `b0b6fdf` with `build/` empty, `make signoff
THREADS=8` rebuilt all four releases and ran each one's sign-off in 75 min
54 s, with exit status 0, while DRC runs of further seeds shared the machine.
Releases 1.0, 1.1, 2.0 and 3.0 gave `SIGNOFF PASS` with 31, 31, 32 and 32
checks, and the 68 own checks of the four releases passed. The synthesized
netlists, DEF, routed netlists, LEF, Liberty, SPEF, SDC and scan description
of each release came out equal byte for byte to those of runs 17, 18, 22 and
24 in the working build, and each GDS differs from theirs only in the dates
of its library and cell records. The commits after `b0b6fdf` change only
documents and records, except `f9ec265`, which makes the copy of a release's
LEF and Liberty into `views/` one make procedure; its recipes expand to the
same commands, and the copies it made left the committed views unchanged.
`.ci/run` on a clean clone of `b0b6fdf` with an empty
HOME passed 21 of 21 steps in 16 min 38 s, release 3.0's six among them,
while a DRC run and the seed sampling shared the machine.

`make` builds all four. Releases 1.1, 2.0 and 3.0 take their RTL and bench
changes as patches in `eco/`, applied to copies, so the frozen sources still
rebuild release 1.0 unchanged. The constraints and layout scripts are shared.
The core period, the outline, the macro halo, the SRAM pair gap, the band's
position, the south pin pitch, the M5 and M7 strap pitches, the clock tree's
leaf order, the SRAM power of the drop check and the floorplan check's
utilization bound are parameters, with release 1.0's values as defaults.

### Release 3.0, the smaller slot's targets

Figures of layout run 24, from sign-off's full run with `--record`, started
on the tree of `5768461` (`runs/24_signoff_report.txt`), and the project's own
checks on run 24, with release 1.1's beside them in
`runs/24_compact_layout.rst`.

| Target | Measured | Source |
| --- | --- | --- |
| Setup at SS at 889 ps, hold at SS / TT / FF, shift at 10 ns | setup +59.1 ps; hold +25.4 / +15.1 / +6.4 ps; shift setup +579.7 ps, hold +6.4 ps | sign-off slack |
| ECO margins with the top's wires on the reserved tracks (0 ps setup, 6 ps hold, flow extraction) | setup at SS +33.0 ps, hold at FF +6.1 ps; block alone +47.9 and +6.3 ps | `make compact-reserved-tracks` |
| Die area at most 11,018.0 um2, width 1.55 to 1.65 times the height | die 132.732 x 82.89 um, 11,002.2 um2, 1.601:1; core 130.572 x 80.73 um | sign-off goals, `make compact-check-floorplan` |
| Same ports on the same edges in the same order | frozen passes with release 1.0's ports and pin order; pins on their edges and layers; no side pin beside the band | sign-off frozen, `make compact-check-floorplan` |
| `pa_*` pins at exactly 0.240 um, centred on the south edge | all 529 at the integration notes' positions, x 2.988 to 129.708 um, in the placed DEF and the LEF | `make compact-check-floorplan`, `make compact-check-pins` |
| Starting utilization at most 59% (the plan's bound) | 57.85% of the core; 63.3% final | `make compact-check-floorplan`, sign-off placement |
| SRAM channels, taps and rails | channels of 15.52 um with 0.7 um halos, every channel row 14.094 um with a tap, every placed cell under a `VDD` and a `VSS` followpin | `make compact-check-floorplan`, sign-off placement and grid |
| Port budgets | met | sign-off sdc, constrained, slack |
| SLVT share | 14.0% (at most 25%) | `make compact-check-slvt` |
| Static IR drop, 1.5 mW per SRAM | 0.54% on VDD and 0.56% on VSS at the workload's 43.90 mW (sign-off); 0.78% and 0.84% at TT with default activity, 73.66 mW (own check); the block's share restated as 0.85% of each rail | sign-off ir, `make compact-ir-drop` |
| M7 reservation, M8 and M9 for power | no block shape on any of the 692 reserved tracks, nothing but supplies above M7 | `make compact-check-backend` |
| Throughput, latency | 4.0 samples a cycle; 11 cycles on both outputs | sign-off bench (workload run) |
| Clock tree | every register on level 6; insertion 241.4 / 179.9 / 147.6 ps at SS / TT / FF (bound 250); register skew 14.6 ps at SS; port registers within 7.9 ps of their mean (sign-off) | `make compact-check-clock`, sign-off clocks |
| Scan | 8 chains, 570 flops in each of chains 0 to 6, 85 on `apb_clk`; every chain shifts | `make compact-scan-shift` |
| Four-state reset check | no control output unknown | `make compact-sim-xcheck` |
| Spares | 216 in 18 islands of 12, by release 1.0's rules | `make compact-check-floorplan` |
| Routing | no overflow at global route (91% in the tightest spot), 0 router violations | run 24, sign-off routing |
| DRC, LVS | 0 markers outside the stock rules, LVS clean | sign-off drc, lvs |
| DRC windows | all 126 drawn by the release run and 25 further seeds, no marker outside the stock rules; the seeds were picked from 289 sampled draws | `runs/24_drc_windows.rst` |
| Planted faults | 11 of 11 with `--release`: release 1.0's nine layout and scan faults planted in this release's build, and release 1.1's underrun fault, planted once for the bench's underrun run and once for the four-state reset check | sign-off faults |
| Bench, coverage, mutants, gate simulation | 16 of 16 bench runs; coverage 100% of lines and branches; mutants 100% and 100%; gate simulation 24 of 24 | sign-off bench, coverage, mutants, gatesim |
| Equivalence | the equivalence checker proves the synthesized, placed and routed netlists equal to the RTL in full; sign-off's equiv proves routed equal to synthesized | `make compact-equivalence`, `compact-equivalence-layout`, `compact-equivalence-routed`; sign-off equiv, rtl |
| Power on the workload at TT, wire length | 43.90 mW (release 1.1: 43.96 mW), by group in the integration notes; 142.8 mm of wire (release 1.1: 148.6 mm) | sign-off power, `make compact-power-groups` |

### Release 2.0, the grade's targets

Figures of run 22, from sign-off's full run with `--record` on the tree
committed as `a0f9538` (`runs/22_signoff_report.txt`) and the project's own
checks, with release 1.1's beside them in `runs/22_grade_grid.rst`. The
release run with the grade's bench patch left every recorded figure as it
was, and its bench, coverage, mutant and fault figures are below.

| Target | Measured | Source |
| --- | --- | --- |
| Setup at SS at 833 ps, hold at SS / TT / FF, shift at 10 ns | setup +28.7 ps; hold +26.3 / +15.2 / +8.8 ps; shift setup +545.1 ps, hold +8.8 ps | sign-off slack |
| ECO margins with the top's wires on the reserved tracks (0 ps setup, 6 ps hold, flow extraction) | setup at SS +3.0 ps, hold at FF +8.7 ps; block alone +21.8 and +9.2 ps | `make grade-reserved-tracks` |
| Same slot | frozen passes with release 1.0's ports, pins, pin order and outline; the LEF equals release 1.0's but for its first line (725 pins equal) | sign-off frozen, `views/2.0/pacg.lef` |
| Port budgets, 56 ps less than at 889 ps | met; the input class keeps +13.0 ps with the top's wires, after the 5% derate on the insertion (design review G2) | sign-off sdc, constrained, slack |
| Starting utilization in release 1.0's outline | 46.28% (release 1.0: 46.03%), bound 48% | `make grade-check-floorplan`, `make grade-utilization-fails` |
| SLVT share | 10.1% (at most 25%) | `make grade-check-slvt` |
| Static IR drop, 1.6 mW per SRAM | 0.58% on VDD and 0.53% on VSS at the workload's 46.97 mW (sign-off); 1.18% and 1.23% at TT with default activity, 88.7 mW (own check), inside the block's 1.67% share | sign-off ir, `make grade-ir-drop` |
| M7 reservation, M8 and M9 for power | no block shape on a reserved track, nothing but supplies above M7 | `make grade-check-backend` |
| Throughput, latency | 4.0 samples a cycle; 11 cycles on both outputs | sign-off bench (workload run) |
| Clock tree | every register on level 6; insertion 244.9 / 180.0 / 146.7 ps at SS / TT / FF (bound 250); register skew 15.5 ps at SS; port registers within 3.7 ps of their mean (sign-off) | `make grade-check-clock`, sign-off clocks |
| Scan | 8 chains, 570 flops in each of chains 0 to 6, 85 on `apb_clk`; every chain shifts | `make grade-scan-shift` |
| Four-state reset check | no control output unknown; `STATUS` and `PARAM` read after each reset | `make grade-sim-xcheck` |
| Spares | 216 in 18 islands of 12, two flops each, by release 1.0's rules | `make grade-check-floorplan` |
| Equivalence | the equivalence checker proves the synthesized, placed and routed netlists equal to the grade's RTL in full; sign-off's equiv proves routed equal to synthesized; sign-off's rtl compares routed with the RTL, with 732 of 13,237 points (register next states) on 64 random runs | `make grade-equivalence`, `grade-equivalence-layout`, `grade-equivalence-routed`; sign-off equiv, rtl |
| Bench, coverage, mutants, gate simulation | 16 of 16 bench runs pass with the grade's bench patch, the underrun run with 2 reads of one candidate edge and 30 of two; coverage 100% of lines and branches; mutants 30 of 30 and 20 of 20; gate simulation 24 of 24; draws with `--seed 2` and `--seed 3` leave none and the two of release 1.0's draw | sign-off bench, coverage, mutants, gatesim; `runs/22_grade_signoff.rst` |
| Planted faults | 11 of 11 with `--release`: release 1.0's nine layout and scan faults planted in the grade's build, and release 1.1's underrun fault, planted once for the bench's underrun run and once for the four-state reset check | sign-off faults |
| DRC, LVS, routing | 0 markers outside the stock rules in the windows drawn, LVS clean, 0 router violations | sign-off drc, lvs, routing |
| DRC windows | all 150 drawn by the release run and 34 further seeds, no marker outside the stock rules; the last 23, 5 of standard cells and 18 mostly over the SRAM black boxes, by 16 seeds picked from the draws of 200 more | `runs/22_drc_windows.rst` |
| Power on the workload at TT | 46.97 mW against release 1.1's 43.96 mW; by group in the integration notes | sign-off power, `make grade-power-groups` |

### Release 1.0, the block's targets

On the routed layout of run 17, `signoff run signoff/pacg.toml --release`
gave `SIGNOFF PASS` with 31 checks, the 18 planted faults among them, at
`544f523` (`runs/17_signoff_report.txt`). Its figures were recorded just
before by a run of the checks that give them, since sign-off refuses
`--record` with `--release`. Run 17 holds 216 spare cells, the planned
six-level clock tree and an ECO that closes against the block alone and with
the top's wires on the reserved M7 tracks (`runs/17_closure.rst`).

| Item | Target | Measured | Source |
| --- | --- | --- | --- |
| `core_clk` at SS, 0.63 V, 100 C | 889 ps | met, setup slack +43.5 ps | sign-off slack |
| Hold, SS / TT / FF | no violation | +22.2 / +13.2 / +8.7 ps | sign-off slack |
| Shift mode at 10 ns | no violation | setup +568.0 ps, hold +8.7 ps | sign-off slack |
| Setup and hold uncertainty | 27 ps / 8 ps | in both modes' SDC | sign-off sdc |
| DFE input budget | 400 ps | met | sign-off sdc, slack |
| PA array word output budget | 355 ps | met | sign-off sdc, slack |
| Phase word output budget | 445 ps | met | sign-off sdc, slack |
| APB input and output budget | 2.5 ns on `apb_clk` | met | sign-off sdc, slack |
| Port registers from their mean arrival | 30 ps | 5.7 ps (sign-off), 4.3 ps at SS (own check) | sign-off clocks, `make check-clock` |
| Register clock skew at SS | 25 ps | 11.0 ps (sign-off), 12.1 ps (own check) | sign-off clocks, `make check-clock` |
| Latest clock insertion, SS / TT / FF | 250 ps, from the planned tree | 238.0 / 176.0 / 143.7 ps, every register on level 6 | `make check-clock` |
| Clock slew at TT | 60 ps | 20.8 ps | sign-off clocks |
| Starting utilization | 46% | 46.03% of the frozen core | `make check-floorplan` |
| Final utilization (cells, taps and macros) | | 50.6% | sign-off placement |
| Outline | about 1.6:1, fixed; die at most 13,772.5 um2 | die 147.852 x 93.15 um (13,772.4 um2), core 145.692 x 90.99 um | sign-off placement, goals |
| SLVT share of cells | at most 25% | 13.3% | `make check-slvt` |
| Static IR drop per rail | 2%, 1.5 mW per SRAM | 0.96% on VDD, 0.75% on VSS at the workload's 43.96 mW (sign-off); 1.67% at TT with default activity, 80.8 mW (own check) | sign-off ir, `make ir-drop` |
| M7 reservation | every third track untouched | no block shape within a reserved track's keep-out, nothing but supplies above M7 | `make check-m7`, `make check-layers` |
| Timing with the top's wires on the reserved tracks | no violation, the ECO's margins kept | setup at SS +17.2 ps, hold at FF +6.0 ps (block alone +37.1 and +6.1 ps; flow extraction) | `make reserved-tracks` |
| Throughput | 4 samples a cycle | 4.0 | bench workload |
| Latency, amplitude and phase | equal, at most 14 cycles | 11 cycles, mismatch 0 | bench, every run |
| Size, requirements' estimate | about 47,000 placed cells | not a target: see below | |
| Size, corrected planned size | about 25,700 placed cells at `TAPS = 5`; 52,000 planned, and sign-off's size check allows 1.5 times that, 78,000 synthesized cells, in every release | 20,664 synthesized, 26,271 placed (234 spare and tie cells) | sign-off size, placement |
| Spare cells | capacity for a metal-only change | 216 in 18 islands, 0.76% of the cell area | `make check-floorplan`, `runs/16_spare_cells.rst` |
| DRC, LVS, routing | clean | 0 markers outside the stock rules, LVS clean, 0 router violations | sign-off drc, lvs, routing |
| DRC windows drawn | every window of 10 um | 148 of 150 drawn by the release run and 37 further seeds, no marker outside the stock rules; 2 never drawn | `runs/17_drc_windows.rst` |
| Bench, coverage, mutants, netlist simulation | pass | 11 of 11 runs; lines and branches 100%; mutants 100% and 100%; synthesized and routed netlists pass every run | sign-off bench, coverage, mutants, gatesim |
| Planted faults | each caught | 18 of 18 (10 layout, scan and four-state faults, 8 RTL and model faults) | sign-off faults, `--release` |
| Equivalence | netlists equal to the RTL | the equivalence checker proves the synthesized, placed and routed netlists equal to the RTL in full (scan outputs left out); sign-off's equiv proves routed equal to synthesized; sign-off's rtl compares routed with the RTL, with 732 of 13,234 points on random runs | `make equivalence`, `make equivalence-layout`, `make equivalence-routed`; sign-off equiv, rtl |
| Scan | 8 chains, 0 to 6 within one flop | 570 (six chains), 569, and 85 on `apb_clk`; every chain shifts | `make scan-description`, `make scan-shift` |
| Power on the workload at TT | no limit | 43.96 mW; logic 6.7 mW over the whole run, split by group in `runs/17_power_sram.rst` | sign-off power, `make power-groups` |

The block is flat, so there is no timing across a hierarchy to check. The
requirements' estimate of about 47,000 placed cells does not follow from the
function: `TAPS` of 3, 4 and 5 gave 16,336, 18,519 and 20,550 synthesized
cells, so `TAPS` is 5 and the planned size is corrected to the measured one,
about 25,700 placed cells. The limits give twice that, 52,000 cells, as the
planned figure, and sign-off's size check holds the synthesized netlist of
each release to 1.5 times it, 78,000 cells.

### Release 1.1, the ECO's targets

Release 1.1's sign-off gives release 1.0's figures but for setup at SS
(+43.4 against +43.5 ps) and the synthesized cell count of its patched RTL
(20,615 against 20,664). The table gives the ECO's own targets
(`runs/18_underrun_eco.rst`).

| Target | Measured | Source |
| --- | --- | --- |
| Metal only: no cell added, removed, resized or moved | 0, 0, 0, 0; base layers, ports, pins, pin order, outline equal; the clock tree equal but for the flag's flop | sign-off frozen, goals |
| Fewest masks: nothing on M6 and above or V5 and above | V5 to M9 unchanged; M2 to M5 and V1 to V4 changed (8 masks), M1 unchanged | sign-off frozen, `scripts/compare_gds_layers` |
| Sign-off in both modes | `SIGNOFF PASS`, 32 checks with `--release`; setup at SS +43.4 ps, hold at SS / TT / FF +22.2 / +13.2 / +8.7 ps | `signoff run signoff/pacg_eco.toml --release` at `6fcb254` |
| Equivalence with the patched RTL | the equivalence checker proves the routed netlist equal to the patched RTL in full; sign-off's equiv proves it equal to the patched RTL synthesized; sign-off's rtl leaves 735 of 13,237 points on random runs | `make eco-equivalence`, sign-off equiv, rtl |
| ECO margins with the top's wires (0 ps setup, 6 ps hold) | setup at SS +17.1 ps, hold at FF +6.0 ps; block alone +37.0 and +6.1 ps (flow extraction) | `make eco-reserved-tracks` |
| Tests of the flag | a new bench run and every `STATUS` read checked against the model; mutants 100% and 100%; the planted fault caught at a release | sign-off bench, mutants, faults |
| Spares | 11 of 216 used (5 in `table_2`, 5 in `branch_west`, 1 in `branch_centre`), 205 left | `doc/integration.rst` |
| DRC where the change lies | the 27 windows crossed by changed nets drawn by ten seeds, no marker outside the stock rules | `runs/18_underrun_eco.rst` |
| LEF pins | unchanged: the LEF equals release 1.0's but for its first line | `views/1.1/pacg.lef` |

## Open items

Nothing is pending at sign-off of any of the four releases, and
`tb/pending` is empty. These points are not covered by sign-off:

- The grade's bench patch is now one of the locked files. In zero-delay
  simulation the design executes every read at its first candidate edge,
  so the reads with the setting edge between their two candidates all
  returned 0, and the allowance for 1 is never used.
  Reads with three or more candidate edges are judged only where the flag
  holds over all of them, as in release 1.1.
- Release 1.1's flag is in no scan chain, so ATPG neither loads nor observes
  it, and a capture of `response_data[3]` under a `STATUS` read sees an
  unknown.
- Mutant draws with `--seed 2` and `--seed 3` left 4 and 6 survivors in the
  register interface of release 1.0. A register interface bench
  (`tb/pacg_regs_tb.sv`, an extra bench of all four sign-off configurations)
  resets each domain alone in mid-transfer at eight phases, reads from the
  first APB edge that can take a transfer after each reset, checks the edge
  of `apb_pready`, and runs the handshake with `apb_clk` at 8.9 and 20 ns
  (and 8.34 ns in release 2.0) and `core_clk` at 29.3 ns. Sign-off's draws
  now catch 8 of the 10 in each release, the
  request synchronizer's reset value and the early acknowledge among them.
  The other two change no port in a cycle that the interface defines: a
  `finish` that ignores the core-in-reset flag changes only `apb_prdata`
  after a read ended by `apb_pslverr`, and phase 3's AM-PM SRAM enabled
  without the valid is read only where no group or table read takes the
  data (`runs/19_test_holes.rst`). The bench also showed two limits of the
  handshake far from the specified clock ratio, which the interface
  description now states.
- A flag that cleared one edge after the move from `idle` to `active` cannot
  be seen at a port: two executions are at least eight `core_clk` edges
  apart, so the first read after a start executes eight edges after it, or
  16 edges after the stop when the start is written in `draining`, and never
  on the edge where the late clear would show (interface description, Reads
  near a start).
- The four-state reset check reads `STATUS` and `PARAM` from the first APB
  edge that can take a transfer after each reset and fails on any unknown
  bit. It catches release 1.1's planted underrun fault on the patched copy
  and a `STATUS` bit without its reset.

- The SRAM has a typical-only Liberty view, so every figure on a path through
  it, and its power, is an estimate, with a 10% derate on its timing. The
  integration notes give the budget that a real view must meet (the chip
  enable's hold at FF binds: a real view may ask at most 66.5 ps, 66.2 ps in
  release 2.0 and 67.6 ps in release 3.0), and `runs/17_power_sram.rst` the
  power by group.
- With the top's wires on the reserved M7 tracks, hold at FF keeps 6.0 ps in
  releases 1.0 and 1.1, and setup at SS keeps 3.0 ps in release 2.0, by the
  flow's extraction. Sign-off times the block alone.
- In release 1.0 the DRC deck checked 148 of the die's 150 windows over the
  release run and 37 further seeds, with no marker outside the stock rules.
  The other 2, in the SRAM band, came up in no draw and are unchecked
  (`runs/17_drc_windows.rst`). In release 3.0 the release run and 25
  further seeds checked all 126 windows (`runs/24_drc_windows.rst`).
- Release 3.0 keeps hold at FF with the top's wires on the reserved tracks
  at the ECO's 6 ps margin (+6.1 ps by the flow's extraction), and its
  restated share of the drop (0.85% of each rail) leaves the top 1.15%. The
  top's drop down to the block's M9 pins in the new place is the top's to
  judge.
- The clock tree's level count follows the builder's leaf clustering, which
  flips between neighbouring sizes and also depends on the trees built before
  it in the same session. The stage tries four planned sizes and stops when
  none gives six levels. Release 2.0 tries size 16 first.

## Documents

| Document | Contents |
| --- | --- |
| `doc/spec.rst` | specification: function, pipeline, registers, resets, floorplan, grid, clock tree, scan |
| `doc/interface.rst` | ports, budgets, registers, APB timing, resets and request ordering, as seen from outside |
| `doc/integration.rst` | hand-off views, pins, supply, clocks, port budgets, resets, scan and IR budget for chip integration, with release 3.0's `pa_*` pin positions (`doc/pa_pins_3_0.rst`, written by `make compact-pin-table`) |
| `doc/release_notes.rst` | notes of releases 3.0, 2.0, 1.1 and 1.0: what changed, the views with their files and make targets, figures and known limits |
| `doc/design_review.rst` | review findings of the plan, their fixes and the tests that cover them |
| `runs/README.rst` | table of layout runs, with a record of each run that decided something |
| `tools/README.rst` | the synthesis, layout, simulation and equivalence tools, their versions and the steps each runs |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys, Verilator, KLayout and the sign-off command `signoff`, plus
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. Results go to `build/`, which may be a link to a cache
folder.

| Command | What it does |
| --- | --- |
| `make ci` | the test command of CI: bench, coverage and mutants, release 1.1's bench on the patched copy, the four-state reset check, the flow through detailed placement, equivalence of the placed netlist, the floorplan check and its failing case, early sign-off; then release 2.0's lock, design and bench, whose underrun run takes the grade's bench patch, its underrun bench, its flow through detailed placement, the proof of its placed netlist, its floorplan checks and early sign-off; then release 3.0's lock, design and bench, its flow through detailed placement in the smaller outline, the proof of its placed netlist, its floorplan check and its failing cases, and early sign-off; its last line counts the steps passed and failed |
| `make` | every hand-off view of the four releases: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, the SDC of both modes and the scan chain description, in `build/backend/views` (1.0), `build/eco/backend/views` (1.1), `build/grade/backend/views` (2.0) and `build/compact/backend/views` (3.0) |
| `make compact-TARGET` | any target below for release 3.0, made in `build/compact` with its outline, halo, band position, pin pitch and grid (`make compact-views`, `make compact-ir-drop` ...) |
| `make compact-release-views`, `make compact-pin-table`, `make compact-check-pins` | copies release 3.0's LEF and Liberty into `views/3.0/`; writes the `pa_*` pins' table of the integration notes; holds the built LEF's pins to it |
| `make grade-TARGET` | any target below for release 2.0, made in `build/grade` with the 833 ps constraints and the grade's settings (`make grade-views`, `make grade-ir-drop` ...) |
| `make grade-release-views`, `make grade-underrun-bench` | copies release 2.0's LEF and Liberty into `views/2.0/`; runs the underrun bench at 833 ps |
| `make eco-layout`, `make eco-views` | release 1.1: the ECO stage on release 1.0's routed database, and its views |
| `make eco-bench`, `make eco-equivalence` | release 1.1: sign-off's lock, design and bench on the patched copy, and the proof of the routed netlist against the patched RTL |
| `make eco-release-views` | copies release 1.1's LEF and Liberty into `views/1.1/` |
| `make release-views` | copies the LEF and Liberty views into `views/`, where they are committed and sign-off holds them to the built ones |
| `make signoff-build` | every result from the RTL to the routed GDS and the hand-off views, with the layout checks |
| `make signoff` | for each of the four releases in turn, the views, the project's own checks, then the whole sign-off run, which plants the project's faults (`[[fault]]` in each configuration, patches in `tests/faults/`) and sees each caught (the RTL and model faults only with `--release`) |
| `make scan-shift` | shift simulation through all eight scan chains of the routed netlist |
| `make ir-drop`, `make reserved-tracks` | static drop at TT, and timing with the top's wires on the reserved M7 tracks |
| `make sram-budget` | slack of each SRAM pin class at SS and FF, and the setup, hold and clock-to-output that a real memory view may have |
| `make power-groups` | power at TT and SS on the workload's activity, by clock tree, registers, combinational logic and SRAMs |

Only `SIGNOFF PASS` from `signoff run signoff/pacg.toml` signs release 1.0
off, from `signoff run signoff/pacg_eco.toml` release 1.1, and from
`signoff run signoff/pacg_1200.toml` release 2.0, and from `signoff run
signoff/pacg_compact.toml` release 3.0. An item that does not pass
stands in `signoff/pending` or, for the locked testbench, `tb/pending`, with
its figure. `signoff/pending` is absent, and `tb/pending` is empty.
