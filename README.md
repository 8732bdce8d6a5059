# pacg: PA array code generator

`pacg` turns the polar sample stream of a digital front end into the unit-cell
codes of a switched-capacitor PA array. Each `core_clk` cycle it takes one
sample (12-bit amplitude, 14-bit phase), interpolates it four times through a
polyphase filter, predistorts each output through AM-AM and AM-PM tables held
in SRAMs, splits the amplitude into 127 thermometer and 5 binary cells,
rotates the thermometer cells by data-weighted averaging and remaps them to
the array's physical order. It drives a 528-bit unit-cell word to the PA array
driver and four 14-bit phase words to the phase modulator, 11 cycles after
each sample. Control is APB4 on its own asynchronous clock.

The block is one flat partition on ASAP7 at 1.125 GHz (889 ps at SS), in a
fixed outline of 147.852 x 93.15 um, with every third M7 track
left to the top. Release 2.0 is its 1.2 GHz grade (833 ps at SS) in the same
outline and pins. Release 3.0 is release 1.1's function at 889 ps in a slot a
fifth smaller, 132.732 x 82.89 um, with the same ports on the same edges.
Release 3.1 is release 3.0's layout with data path cells moved to higher
threshold flavors, for 66% less standard-cell leakage. Release 4.0 holds
both tables of a phase in one 256x64 SRAM, four macros in place of eight, in
release 3.0's slot and pins, laid out again and ending with release 3.1's
threshold swap. Releases 1.2, 2.1, 3.2 and 4.1 are releases 1.1, 2.0, 3.1
and 4.0 with the reset gate of the register interface, an ECO of one cell on
each routed database: in the earlier releases a transfer set up right after
an APB reset held across fewer than two `apb_clk` edges executes twice.

![Release 4.0, routed](runs/pacg_4_0_routed.png)

Release 4.0 routed (run 27).

## Status

Ten releases are built from this checkout, and all ten are **signed
off**. Releases 1.0 to 4.0 keep the fault of the register interface's bridge
after a short APB reset, and each is replaced by its mended release (1.2,
2.1, 3.2, 4.1). From a fresh clone of `53c9205` with `build/` empty,
`make signoff THREADS=8` rebuilt all ten releases, passed their 155 own
checks and gave `SIGNOFF PASS` for each (30 to 31 checks), with no step
failed (152 min), and left the committed views unchanged. The verdicts
below are the `--release` runs. `.ci/run` on a clean clone of `4690178`
with an empty HOME passed 34 of 34 steps in 539 s. The release notes give
each release's record.

| Release | `core_clk` | Contents | Layout | Verdict |
| --- | --- | --- | --- | --- |
| 1.0 | 889 ps | the block as first handed off | run 17, RTL frozen at `f4b8a41`, built at `5bf6654` | `SIGNOFF PASS`, 31 checks with `--release` at `544f523` |
| 1.1 | 889 ps | adds `STATUS.underrun`, a metal-only ECO on release 1.0's spare cells | run 18, run 17 with eleven spares rewired | `SIGNOFF PASS`, 32 checks with `--release` at `6fcb254` |
| 2.0 | 833 ps | release 1.1's function at 1.2 GHz, laid out again in release 1.0's slot | run 22 | `SIGNOFF PASS`, 32 checks with `--release` on `8cb9344`, with the grade's bench patch |
| 3.0 | 889 ps | release 1.1's function in a slot a fifth smaller, laid out again | run 24 | `SIGNOFF PASS`, 32 checks with `--release` on `1afe3c7` |
| 3.1 | 889 ps | release 3.0 with data path cells at higher threshold flavors, an ECO on its routed database | run 25 | `SIGNOFF PASS`, 32 checks with `--release` on `b04015b` |
| 4.0 | 889 ps | release 1.1's function with one 256x64 table SRAM a phase in release 3.0's slot, laid out again, then swapped | run 27 | `SIGNOFF PASS`, 32 checks with `--release` on `dc9cead` |
| 1.2 | 889 ps | release 1.1 with the reset gate, an ECO on its routed database | run 28 | `SIGNOFF PASS`, 32 checks with `--release` on `f690411` |
| 2.1 | 833 ps | release 2.0 with the reset gate, an ECO on its routed database | run 28 | `SIGNOFF PASS`, 32 checks with `--release` on `f690411` |
| 3.2 | 889 ps | release 3.1 with the reset gate, an ECO on its routed database | run 28 | `SIGNOFF PASS`, 32 checks with `--release` on `f690411` |
| 4.1 | 889 ps | release 4.0 with the reset gate, an ECO on its routed database | run 28 | `SIGNOFF PASS`, 32 checks with `--release` on `f690411` |

## Targets and results

Sign-off figures were recorded at the commit in each column's heading, and
the release run held them within their bounds. Planted faults, and release
2.0's bench, coverage and mutants, are the release run's. The rest come from
the project's own checks and further DRC draws on the same run. Release 1.1's
sign-off gives release 1.0's figures but for setup at SS and the synthesized
cell count. Releases 1.2, 2.1, 3.2 and 4.1 (run 28, sign-off record on
`8d9f748`) give the figures of the release that each mends, but for the
synthesized cells (20,637, 20,899, 20,637 and 20,990) and shift setup in
3.2 and 4.1 (+476.5 and +525.1 ps), with one cell added by the ECO. The
release notes give each release's full table and the source of every figure.

| Target | 1.0 (1.1), runs 17 (18), `544f523` (`3d45b37`) | 2.0, run 22, `a0f9538` | 3.0, run 24, `5768461` | 3.1, run 25, `aafcecb` | 4.0, run 27, `f25defd` |
| --- | --- | --- | --- | --- | --- |
| `core_clk` setup at SS, 889 ps (2.0: 833 ps) | +43.5 (+43.4) ps | +28.7 ps | +59.1 ps | +14.2 ps | +13.1 ps |
| Hold at SS / TT / FF | +22.2 / +13.2 / +8.7 ps | +26.3 / +15.2 / +8.8 ps | +25.4 / +15.1 / +6.4 ps | +29.8 / +17.2 / +9.6 ps | +24.9 / +15.4 / +8.1 ps |
| Shift mode at 10 ns, setup and hold | +568.0, +8.7 ps | +545.1, +8.8 ps | +579.7, +6.4 ps | +496.8, +9.6 ps | +565.9, +8.1 ps |
| Port budgets 400 / 355 / 445 ps, APB 2.5 ns | met | met | met | met | met |
| Setup and hold with the top's wires, 0 / 6 ps margins | +17.2 (+17.1), +6.0 ps | +3.0, +8.7 ps | +33.0, +6.1 ps | +5.0, +9.5 ps | +5.0, +6.6 ps |
| Clock insertion at SS / TT / FF, 250 ps | 238.0 / 176.0 / 143.7 ps | 244.9 / 180.0 / 146.7 ps | 241.4 / 179.9 / 147.6 ps | 241.3 / 179.8 / 147.5 ps | 241.7 / 180.7 / 147.2 ps |
| Register skew at SS, 25 ps | 11.0 ps | 15.5 ps | 14.6 ps | 14.5 ps | 12.3 ps (own check) |
| Die at most 13,772.5 um2 (3.0 on: 11,018.0 um2) | 13,772.4 um2 | as 1.0 | 11,002.2 um2 | as 3.0 | as 3.0, same pins |
| Starting utilization 46% (2.0: 48%, 3.0 on: 59%) | 46.03% | 46.28% | 57.85% | as 3.0 | 58.27% |
| SLVT share, at most 25% | 13.3% | 10.1% | 14.0% | 2.8% | 2.6% |
| Static IR drop 2% per rail, `VDD` / `VSS` | 0.96% / 0.75% | 0.58% / 0.53% | 0.54% / 0.56% | 0.54% / 0.56% | 0.77% / 0.78% |
| M7 reservation untouched | no block shape (1.1: V5 to M9 unchanged) | no block shape | no block shape | every layer unchanged | no block shape |
| 4 samples a cycle, latency at most 14 cycles | 4.0, 11 cycles | 4.0, 11 cycles | 4.0, 11 cycles | 4.0, 11 cycles | 4.0, 11 cycles |
| Synthesized cells, at most 78,000 | 20,664 (20,615) | 20,925 | 20,615 | 21,190 | 21,082 |
| DRC markers outside the stock rules; LVS | 0 in 148 of 150 windows (1.1: 27 changed); clean | 0 in all 150; clean | 0 in all 126; clean | 0 in all 126; clean | 0 in 114 of 126 windows, 12 over SRAMs undrawn; clean; clean |
| Bench runs, coverage, mutants | 11 of 11, 100%, 100% and 100% | 16 of 16, 100%, 30 of 30 and 20 of 20 | 16 of 16, 100%, 100% and 100% | 16 of 16, 100%, 100% and 100% | 16 of 16, 100%, 100% and 100% |
| Planted faults caught | 18 of 18 (1 of 1) | 11 of 11 | 11 of 11 | 12 of 12 | 12 of 12 |
| Power on the workload at TT | 43.96 mW | 46.97 mW | 43.90 mW | 43.66 mW | 43.49 mW |
| Standard-cell leakage at TT (3.1, 4.0: at most half of the start's) | not measured | not measured | 71.4 uW | 24.1 uW | 25.1 uW (59.7 before the swap) |

## Open items

Nothing is pending at sign-off, and `tb/pending` is empty. The release notes
give these points in full:

- Releases 1.0 to 4.0 execute a transfer set up right after an APB reset
  held across fewer than two `apb_clk` edges twice, once at once and once
  after the seventh edge. Releases 1.2, 2.1, 3.2 and 4.1 mend it.
- The reset gate's term changes asynchronously, so a reset caught at the edge
  that takes a transfer can leave the request register metastable (design
  review, row A1). This rests on the structure, not on a simulation.
- The clock ratio is limited: the `apb_clk` period must lie between 2.25 and
  11.3 `core_clk` periods in releases 1.0 to 4.0, and be at least 1.5 in the
  mended releases (interface description, Clock ratio).
- Every SRAM figure is an estimate on a typical-only view. In release 4.0 a
  real SS view may ask at most 59.5 ps of setup on write data, since the swap
  slowed those paths.
- With the top's wires, hold at FF is at its 6 ps margin in releases 1.0,
  1.1 and 3.0, setup keeps 3.0 ps in 2.0, and 3.1 and 4.0 keep the swap's
  5 ps of setup. Sign-off times the block alone.
- Release 1.0 leaves 2 of its 150 DRC windows unchecked, and release 4.0
  12 of its 126, all over SRAMs (`runs/27_drc_windows.rst`). The mended
  releases' DRC runs drew every window that holds the ECO's nets, and their
  other windows hold the mended releases' layout unchanged
  (`runs/28_reset_gate.rst`).
- The top keeps 1.15% of the drop with release 3.0 and 1.0% with 4.0.
- Release 3.1's sign-off read a netlist that its swap's make had synthesized
  again with the RVT libraries; the make is mended.
- Only release 4.0's Liberty views carry the block's leakage.
- Two mutants survive in release 1.0, a late clear of release 1.1's flag is
  invisible at the ports, and the grade's bench patch never uses its
  allowance for a read of 1.

## Documents

| Document | Contents |
| --- | --- |
| `doc/spec.rst` | specification: function, pipeline, registers, resets, floorplan, grid, clock tree, scan |
| `doc/interface.rst` | ports, budgets, registers, APB timing, resets and request ordering, as seen from outside |
| `doc/integration.rst` | hand-off views, pins, supply, clocks, budgets, resets, scan and IR budget, with `doc/pa_pins_3_0.rst` |
| `doc/release_notes.rst` | each release's changes, views, make targets, figures and open items |
| `doc/design_review.rst` | findings of the plan's reviews, their fixes and tests |
| `runs/README.rst` | table of layout runs and their records |
| `tools/README.rst` | the tools, their versions and the steps each runs |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys, Verilator, KLayout and the sign-off command `signoff`, plus
the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. Results go to `build/`, which may be a link to a cache
folder. Releases 1.1, 2.0, 3.0 and 4.0 take their RTL and bench changes as
patches in `eco/`, applied to copies, so the frozen sources still rebuild
release 1.0 unchanged. Release 3.1 changes only the threshold flavors of release 3.0's
routed database.

| Command | What it does |
| --- | --- |
| `make ci` | the test command of CI: each release's bench, its flow through placement with the floorplan checks and their failing cases, the proof of the placed netlist and early sign-off, and the benches of releases 1.1, 2.0 and 4.0, in five groups side by side; its last line counts the steps passed and failed |
| `make` | every hand-off view of the six releases, under `build/` |
| `make signoff` | for each release in turn, the views, the project's own checks and the whole sign-off run with its planted faults |
| `make eco-layout`, `make eco-views` | release 1.1's ECO stage on release 1.0's routed database, and its views |
| `make grade-TARGET`, `make compact-TARGET` | a target of release 1.0 made for release 2.0 or 3.0 |
| `make leakage-layout`, `make leakage-TARGET` | release 3.1's threshold swap on release 3.0's routed database, and any later target made for it |
| `make wide-layout`, `make wide-TARGET`, `make wide-swap-TARGET` | release 4.0's layout and swap, and any target made for it before or after the swap |
| `make gate-R-layout`, `make gate-R-TARGET` | the reset gate's ECO stage for release R (1.2, 2.1, 3.2 or 4.1) on the routed database of the release it mends, and any target made for it |

The release notes list the other targets under each release. Only `SIGNOFF
PASS` from the machine's `signoff` command signs a release off, from
`signoff run` with `signoff/pacg.toml` (1.0), `pacg_eco.toml` (1.1),
`pacg_1200.toml` (2.0), `pacg_compact.toml` (3.0), `pacg_leakage.toml`
(3.1), `pacg_wide.toml` (4.0), or `pacg_1_2.toml`, `pacg_2_1.toml`,
`pacg_3_2.toml` and `pacg_4_1.toml` (1.2, 2.1, 3.2, 4.1). An item that does not
pass stands in `signoff/pending` or, for the locked testbench, `tb/pending`,
with its figure. `signoff/pending` is absent.
