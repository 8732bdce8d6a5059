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
left to the top.

![Routed block](runs/pacg_routed.png)

## Status

The block is **signed off**. On the routed layout of run 13 (RTL frozen at
`f4b8a41`, layout built at `fa438d7`), the whole sign-off run gives
`SIGNOFF PASS`, and `make signoff` at `bf7a66e` repeats it: 13 of 13 own checks
pass, and the sign-off run passes 29 checks, its figures within 2% of
`runs/signoff.csv`. The figures below come from that run and from the
project's own checks on the same layout. `runs/13_signoff_report.txt` keeps
the report.

| Item | Target | Measured | Source |
| --- | --- | --- | --- |
| `core_clk` at SS, 0.63 V, 100 C | 889 ps | met, setup slack +38.6 ps | sign-off slack |
| Hold, SS / TT / FF | no violation | +21.7 / +14.3 / +8.0 ps | sign-off slack |
| Shift mode at 10 ns | no violation | setup +598.8 ps, hold +8.0 ps | sign-off slack |
| Setup and hold uncertainty | 27 ps / 8 ps | in both modes' SDC | sign-off sdc |
| DFE input budget | 400 ps | met | sign-off sdc, slack |
| PA array word output budget | 355 ps | met | sign-off sdc, slack |
| Phase word output budget | 445 ps | met | sign-off sdc, slack |
| APB input and output budget | 2.5 ns on `apb_clk` | met | sign-off sdc, slack |
| Port registers from their mean arrival | 30 ps | 8.7 ps (sign-off), 6.3 ps at SS (own check) | sign-off clocks, `make check-clock` |
| Register clock skew at SS | 25 ps | 17.9 ps (sign-off), 17.8 ps (own check) | sign-off clocks, `make check-clock` |
| Clock slew at TT | 60 ps | 34.3 ps | sign-off clocks |
| Starting utilization | 46% | 46.03% of the frozen core | `make check-floorplan` |
| Final utilization (cells, taps and macros) | | 49.8% | sign-off placement |
| Outline | about 1.6:1, fixed | die 147.852 x 93.15 um, core 145.692 x 90.99 um | sign-off placement |
| SLVT share of cells | at most 25% | 12.8% | `make check-slvt` |
| Static IR drop per rail | 2%, 1.5 mW per SRAM | 0.76% at the workload's 43.4 mW (sign-off); 1.61% at TT with default activity, 79.9 mW (own check) | sign-off ir, `make ir-drop` |
| M7 reservation | every third track untouched | no block shape on any of 770 reserved tracks, nothing but supplies above M7 | `make check-m7`, `make check-layers` |
| Timing with the top's wires on the reserved tracks | no violation | setup at SS +11.4 ps, hold at FF +2.4 ps (flow extraction) | `make reserved-tracks` |
| Throughput | 4 samples a cycle | 4.0 | bench workload |
| Latency, amplitude and phase | equal, at most 14 cycles | 11 cycles, mismatch 0 | bench, every run |
| Size, requirements' estimate | about 47,000 placed cells | not a target: see below | |
| Size, corrected planned size | about 25,700 placed cells at `TAPS = 5`; ceiling 52,000 synthesized cells | 20,664 synthesized, 25,727 placed | sign-off size, placement |
| DRC, LVS, routing | clean | 0 markers outside the stock rules, LVS clean, 0 router violations | sign-off drc, lvs, routing |
| Bench, coverage, mutants, netlist simulation | pass | 11 of 11 runs; lines and branches 100%; mutants 100% and 100% | sign-off bench, coverage, mutants, gatesim |
| Equivalence | proved | synthesized, placed and routed netlists equal to the RTL | sign-off equiv, rtl; `make equivalence-layout` |
| Scan | 8 chains, 0 to 6 within one flop | 570 (six chains), 569, and 85 on `apb_clk`; every chain shifts | `make check-floorplan`, `make scan-shift` |

The block is flat, so there is no timing across a hierarchy to check. The
requirements' estimate of about 47,000 placed cells does not follow from the
function: `TAPS` of 3, 4 and 5 gave 16,336, 18,519 and 20,550 synthesized
cells, so `TAPS` is 5 and the planned size is corrected to the measured one,
about 25,700 placed cells. The specification's ceiling on the synthesized
netlist is twice that, 52,000 cells.

## Open items

Nothing is pending at sign-off. These points are not covered by it:

- The SRAM has a typical-only Liberty view, so every figure on a path through
  it, and its power, is an estimate, with a 10% derate on its timing. The
  integration notes give the budget that a real view must meet, and
  `runs/14_power_sram.rst` the power by group.
- The locked limits give the scan ports a budget in shift mode only. In
  functional mode the constraints bound them by one core period, like the
  resets, and the layout stages add a 444 ps budget of their own for repair.
- With the top's wires on the reserved M7 tracks, run 13 kept 2.4 ps of hold
  at FF and 11.4 ps of setup at SS. The ECO now repairs against that
  extraction as well as the block alone. On run 15 (run 13's finished
  database, ECO again) both keep the ECO's margins: hold at FF is 7.6 ps
  wired and 8.6 ps alone, setup at SS 11.4 and 26.1 ps (flow extraction).
  Run 15 passes sign-off's slack, electrical, clocks and routing groups, but
  no whole sign-off run has been made on it. The views handed to the top are
  built from the wired copy.
- The clock tree now follows a planned six-level structure with an insertion
  bound of 250 ps (the planned 237 ps at SS with 5% margin). Its layout
  (run 14, `runs/14_clock_tree_plan.rst`) measures 239.4 ps at SS and passes
  sign-off's slack, electrical and clocks, but has not had a whole sign-off
  run, so the figures above are still those of run 13.
- The DRC deck runs on the 36 of the die's 150 windows that sign-off draws.

## Documents

| Document | Contents |
| --- | --- |
| `doc/spec.rst` | specification: function, pipeline, registers, resets, floorplan, grid, clock tree, scan |
| `doc/interface.rst` | ports, budgets, registers, APB timing, resets and request ordering, as seen from outside |
| `doc/integration.rst` | hand-off views, pins, supply, clocks, port budgets, resets, scan and IR budget for chip integration |
| `doc/release_notes.rst` | draft notes of release 1.0: every view with its file, size and make target, figures and known limits |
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
| `make ci` | the test command of CI: bench, coverage and mutants, the four-state reset check, the flow through detailed placement, equivalence of the placed netlist, the floorplan check and its failing case, early sign-off; its last line counts the steps passed and failed |
| `make` | every hand-off view from the routed database: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, the SDC of both modes and the scan chain description |
| `make release-views` | copies the LEF and Liberty views into `views/`, where they are committed and sign-off holds them to the built ones |
| `make signoff-build` | every result from the RTL to the routed GDS and the hand-off views, with the layout checks |
| `make signoff` | the views, the project's own checks, then the whole sign-off run, which plants the project's faults (`[[fault]]` in `signoff/pacg.toml`, patches in `tests/faults/`) and sees each caught (the RTL and model faults only with `--release`) |
| `make scan-shift` | shift simulation through all eight scan chains of the routed netlist |
| `make ir-drop`, `make reserved-tracks` | static drop at TT, and timing with the top's wires on the reserved M7 tracks |
| `make sram-budget` | slack of each SRAM pin class at SS and FF, and the setup, hold and clock-to-output that a real memory view may have |
| `make power-groups` | power at TT and SS on the workload's activity, by clock tree, registers, combinational logic and SRAMs |

Only `SIGNOFF PASS` from `signoff run signoff/pacg.toml` signs the block off.
An item that does not pass stands in `signoff/pending` with its figure; the
list is empty at run 13, so the file is absent.
