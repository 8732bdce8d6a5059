Layout runs
===========

Every run is timed at SS (0.63 V, 100 C) for setup and at FF for hold, with scan flops and clock
gates in, 5% derates, and 27 ps of setup and 8 ps of hold uncertainty. SRAM timing rests on the
typical-only view with a 10% derate, so every slack here is an estimate.

Placed runs
-----------

These runs reach detailed placement. Clocks are ideal, so hold is shown at SS only as a guide.
Overflow is that of global placement, and none was checked for DRC.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Placement overflow
     - DRC
     - Cell area
     - Record
   * - 01
     - stand-in, not the design
     - detailed placement
     - -85.2 ps
     - -93.4 ps
     - not reported
     - 0.10
     - not run
     - 3,151 um2
     - ``01_stand_in.rst``
   * - 02
     - RTL after ``fe0122b``
     - detailed placement
     - -31.5 ps
     - -167.6 ps
     - -9.5 ps
     - 0.10
     - not run
     - 3,038 um2
     - ``02_first_rtl.rst``
   * - 03
     - RTL at ``7c51461``
     - detailed placement
     - +1.6 ps
     - 0.0 ps
     - -10.4 ps
     - 0.10
     - not run
     - 3,099 um2
     - ``03_port_buffers.rst``
   * - 05
     - RTL at ``88fb45f``, ``TAPS = 5``
     - detailed placement
     - +5.7 ps
     - 0.0 ps
     - -8.9 ps
     - 0.10
     - not run
     - 3,452 um2
     - ``05_taps5.rst``

Routed runs
-----------

Slack is sign-off's (``--only slack,electrical,clocks``) where it was run, else the flow's own
figure on its extracted layout, marked "flow". From run 14 on, every routed run also gives the
flow's slack on both extractions of ``make reserved-tracks``, with the reserved M7 tracks empty and
with the top's wires on them. Overflow is that of the last global route, and DRC gives the router's
violations and the rules of sign-off's deck that stock blocks do not break.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS at FF
     - Route overflow
     - DRC
     - Cell area
     - Record
   * - 06
     - run 03 (``TAPS = 4``)
     - clock tree
     - +37.6 ps (flow, placed)
     - 0
     - +6.8 ps (flow, placed)
     - not routed
     - not run
     - 3,266 um2
     - ``06_clock_tree_sram.rst``
   * - 07
     - run 05 (``TAPS = 5``)
     - GDS and views
     - +40.2 ps
     - 0
     - +7.7 ps
     - 0
     - router 0, deck not run
     - 3,719.1 um2
     - ``07_first_route.rst``
   * - 08
     - run 05
     - GDS and views
     - +38.0 ps
     - 0
     - +5.9 ps
     - 0
     - router 0, deck V7.M7.EN.1 (5 in 36 of 150 windows)
     - 3,679.2 um2
     - ``08_clock_leaf_layers.rst``
   * - 09
     - ``6576750``, synchronizer ports whole
     - GDS and views
     - +38.1 ps (flow)
     - 0
     - +7.2 ps (flow)
     - 0
     - router 0, deck 0 (36 windows)
     - not kept
     - ``09_via_enclosure.rst``
   * - 10
     - ``6576750``
     - GDS and views
     - +46.4 ps
     - 0
     - +6.9 ps
     - 0
     - router 0, deck 0 (36 windows)
     - 3,692.7 um2
     - ``10_static_drop.rst``
   * - 11
     - run 10 with the top's M7 wires
     - timing of a copy
     - +33.5 ps (SS, reserved tracks wired)
     - 0
     - +6.5 ps (FF, reserved tracks wired)
     - as run 10
     - as run 10
     - as run 10
     - ``11_top_tracks.rst``
   * - 12
     - RTL at ``f4b8a41`` (frozen), from synthesis
     - GDS, views and a whole sign-off run
     - +33.1 ps (sign-off)
     - 0
     - +8.3 ps (sign-off)
     - 0
     - 0 router; 0 outside the stock rules
     - 3,725 um2
     - ``12_signoff.rst``
   * - 13
     - RTL at ``f4b8a41``, constraints at ``fa438d7``
     - GDS, views and a whole sign-off run: SIGNOFF PASS
     - +38.6 ps (sign-off)
     - 0
     - +8.0 ps (sign-off)
     - 0
     - 0 router; 0 outside the stock rules
     - 3,737 um2
     - ``13_scan_bounds.rst``
   * - 14
     - run 13, planned clock tree
     - GDS, views, own checks; sign-off slack, electrical and clocks
     - +29.1 ps (sign-off)
     - 0
     - +10.5 ps (sign-off)
     - 0
     - 0 router; deck not run
     - 3,791 um2
     - ``14_clock_tree_plan.rst``
   * - 15
     - run 13 from ``10_finish``, ECO against both extractions
     - ECO, views and sign-off's slack, electrical, clocks and routing
     - +38.6 ps (sign-off); +26.1 / +11.4 ps (flow, empty / wired)
     - 0
     - +8.2 ps (sign-off); +8.6 / +7.6 ps (flow, empty / wired)
     - not read
     - 0 router; deck not run
     - 3,737.8 um2
     - ``15_top_wire_eco.rst``
   * - 16
     - run 13 with 216 spare cells in 18 islands
     - GDS, views, sign-off structure, placement, routing, lvs, slack and clocks
     - +37.6 ps (sign-off)
     - 0
     - +8.0 ps (sign-off)
     - 0
     - 0 router; deck not run
     - 3,788 um2
     - ``16_spare_cells.rst``
   * - 17
     - runs 14 to 16 joined: spare cells, planned tree, ECO on both extractions
     - GDS, views, own checks, sign-off with ``--release``
     - +43.5 ps (sign-off); +37.1 / +17.2 ps (flow, empty / wired)
     - 0
     - +8.7 ps (sign-off); +6.1 / +6.0 ps (flow, empty / wired)
     - 3 tracks
     - 0 router; 0 outside the stock rules (``17_drc_windows.rst``)
     - 3,833.6 um2
     - ``17_closure.rst``
   * - 18
     - run 17 with the underrun flag of release 1.1 built from 11 spare
       cells, metal only
     - ECO stage, GDS, views, own checks, sign-off of the ECO configuration
     - +43.4 ps (sign-off); +37.0 / +17.1 ps (flow, empty / wired)
     - 0
     - +8.7 ps (sign-off); +6.1 / +6.0 ps (flow, empty / wired)
     - not run (no placement or global route)
     - 0 router; 0 outside the stock rules in the 27 changed windows
       (``18_underrun_eco.rst``)
     - 3,833.6 um2
     - ``18_underrun_eco.rst``
   * - 20
     - release 1.1's patched RTL at 833 ps (release 2.0), release 1.0's flow
     - GDS, views, own checks, sign-off without ``--release``
     - +29.1 ps (sign-off); +22.8 / +0.7 ps (flow, empty / wired)
     - 0
     - +9.5 ps (sign-off); +8.9 / +8.6 ps (flow, empty / wired)
     - 14 tracks
     - 0 router; 0 outside the stock rules (36 windows of the default draw)
     - 3,880.2 um2
     - ``20_speed_grade.rst``
   * - 21
     - run 20 with M5 straps at 2.7 um
     - GDS, views, own checks, sign-off with ``--record``
     - +30.3 ps (sign-off); +22.5 / +2.7 ps (flow, empty / wired)
     - 0
     - +9.3 ps (sign-off); +9.3 / +8.9 ps (flow, empty / wired)
     - 2 tracks
     - 0 router; 0 outside the stock rules (36 windows of the default draw)
     - 3,879.8 um2
     - ``21_grade_m5_grid.rst``
   * - 22
     - run 21 with M7 straps at 2.688 um as well (release 2.0)
     - GDS, views, own checks, sign-off with ``--record`` and ``--release``
     - +28.7 ps (sign-off); +21.8 / +3.0 ps (flow, empty / wired)
     - 0
     - +8.8 ps (sign-off); +9.2 / +8.7 ps (flow, empty / wired)
     - 1 track
     - 0 router; 0 outside the stock rules (``22_drc_windows.rst``)
     - 3,880.2 um2
     - ``22_grade_grid.rst``
   * - 23
     - release 1.1's netlist in the smaller slot, band at 17.28, 19.44 and 21.60 um
     - global route
     - +23.7 / +43.0 / +20.9 ps (flow, global route)
     - 0
     - +5.4 / +7.5 / +7.1 ps (flow, global route)
     - 0 / 0 / 1 track
     - not routed
     - 3,777.0 / 3,772.8 / 3,775.2 um2
     - ``23_compact_floorplan.rst``
   * - 24
     - run 23 with the band at 19.44 um (release 3.0)
     - GDS, views, own checks, sign-off with ``--record`` and ``--release``
     - +59.1 ps (sign-off); +47.9 / +33.0 ps (flow, empty / wired)
     - 0
     - +6.4 ps (sign-off); +6.3 / +6.1 ps (flow, empty / wired)
     - 0
     - 0 router; 0 outside the stock rules (``24_drc_windows.rst``)
     - 3,812.7 um2
     - ``24_compact_layout.rst``
   * - 25
     - run 24 with data path cells moved to higher threshold flavors (release 3.1)
     - threshold swap, GDS, views, own checks, sign-off with ``--release`` and ``--record``
     - +14.2 ps (sign-off); +5.7 / +5.0 ps (flow, empty / wired)
     - 0
     - +9.6 ps (sign-off); +9.5 / +9.5 ps (flow, empty / wired)
     - 0
     - 0 router; 0 outside the stock rules (``25_drc_windows.rst``)
     - 3,812.7 um2
     - ``25_leakage_swap.rst``
   * - 26
     - release 4.0's netlist, a channel a macro and a channel for two
     - global route (and, for comparison, detailed route, ECO and swap)
     - +20.4 / +20.1 ps (flow, global route)
     - 0
     - +6.7 / +7.3 ps (flow, global route)
     - 0 / 0
     - not checked
     - 3,891.8 / 3,879.5 um2
     - ``26_wide_floorplan.rst``
   * - 27
     - release 4.0, a channel a macro, ECO at 5 ps, threshold swap
     - swap, GDS, views, own checks, sign-off with ``--record`` and ``--release``
     - +13.1 ps (sign-off); +5.7 / +5.0 ps (flow, empty / wired)
     - 0
     - +8.1 ps (sign-off); +7.7 / +6.6 ps (flow, empty / wired)
     - 0
     - 0 router; 0 outside the stock rules (``27_drc_windows.rst``)
     - 3,932.9 um2
     - ``27_wide_layout.rst``
   * - 28
     - releases 1.1, 2.0, 3.1 and 4.0 with the reset gate (1.2, 2.1, 3.2, 4.1), one cell added by ECO
     - ECO, GDS, views, own checks, sign-off with ``--record`` and ``--release``
     - as each mended release (flow, empty / wired): +37.0 / +17.1, +21.8 / +3.0, +5.7 / +5.0, +5.7 / +5.0 ps
     - 0
     - as each mended release: +6.2 / +6.0, +9.2 / +8.7, +9.5 / +9.5, +7.7 / +6.6 ps
     - 0
     - 0 router; 0 outside the stock rules in the release runs and the ECO's windows (``28_reset_gate.rst``)
     - one ``AND5x1`` more than each mended release
     - ``28_reset_gate.rst``

Run 28 is releases 1.2, 2.1, 3.2 and 4.1, each an ECO of one gate on the routed database of
release 1.1, 2.0, 3.1 or 4.0, built in ``build/gate_1_2`` to ``build/gate_4_1``.
Runs 26 and 27 are release 4.0, release 1.1's function with one 64-bit table SRAM a phase in
release 3.0's slot, built in ``build/wide``. ``pacg_4_0_congestion_own.png`` and
``pacg_4_0_congestion_shared.png`` are run 26's congestion maps, and ``pacg_4_0_routed.png`` run
27's routed block.
Runs 20 to 22 are release 2.0, the 1.2 GHz grade, built in ``build/grade`` and timed at 833 ps.
Run 25 is release 3.1, run 24's layout with data path cells moved to higher threshold flavors,
built in ``build/leakage``. Its picture ``pacg_3_1_flavors.png`` shows the placed cells in the
colour of their flavor: RVT green, LVT orange, SLVT red, the SRAMs grey.
Runs 23 and 24 are release 3.0, release 1.1's function in the smaller slot (die 132.732 x 82.89 um),
built in ``build/compact`` at 889 ps. The picture ``pacg_3_0_placed.png`` is run 23's placement with
the band at 19.44 um, and ``pacg_3_0_routed.png`` run 24's routed block. ``pacg_routed.png``, at
the same scale, is run 17's routed block, which release 1.1 shares, and ``pacg_2_0_routed.png`` is
run 22's.
Record ``19_test_holes.rst`` and ``underrun_bench_833.rst`` change no layout: they record the tests
added for release 1.1's open items and the underrun bench that runs at 833 ps. Record
``22_grade_signoff.rst`` changes no layout either: it records the grade's bench patch, with which
run 22 gives ``SIGNOFF PASS`` with ``--release``.

Run 10's static drop at TT is 1.41% on VDD and 1.49% on VSS by the flow's own analysis.

Record ``17_power_sram.rst`` analyses the layout of run 17 and changes nothing in it: power by
group at TT and SS on the workload's activity, and the SRAM timing budget.

Cell area is the placed standard-cell area without taps and macros. The core was
141.53 x 88.56 um in runs 02 and 03, 145.75 x 90.99 um in runs 05 to 08, and is
145.53 x 90.99 um from run 09 on, since the outline follows the netlist until it is frozen. The
eight SRAMs take 2,809 um2 of it.

The picture ``pacg_placed.png`` shows the placed block of the last run, without the power grid
and the M7 obstructions: the SRAM pairs across the middle band, the ``pa_word`` pins along the
south edge, the DFE pins on the north edge, the phase words on the east edge below the band,
and the APB, clock, reset and scan pins on the west edge.

Run 04 (``04_check_failures.rst``) records the flow's own checks seen failing once on bad inputs.

Cells by unit
-------------

Synthesis of the RTL of run 05 (``TAPS = 5``) with every module kept (``make synth-units``) gives
21,388 cells, against 20,628 for the flat netlist that is laid out. Instances of one module are
summed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Branch multipliers and sums (``pacg_branch``, 4)
     - 9,926
   * - Window compare and output registers (``pacg_output``, 4)
     - 3,932
   * - Predistortion (``pacg_predistort``, 4)
     - 1,856
   * - Table pairs (``pacg_table_pair``, 4)
     - 1,505
   * - Phase delay (``pacg_phase_delay``)
     - 1,104
   * - Phase interpolator (``pacg_phase_interp``)
     - 1,057
   * - Control (``pacg_control``)
     - 646
   * - Input and tap line (``pacg_input``)
     - 528
   * - Segmentation and pointer (``pacg_segment``)
     - 474
   * - APB bridge (``pacg_apb_bridge``)
     - 221
   * - Top-level glue (``pacg``)
     - 66
   * - Synchronizers and reset synchronizers (5)
     - 38
   * - Clock gates (27) and SRAMs (8)
     - 35

With the same settings the flat netlist had 16,336 cells at ``TAPS = 3``, 18,519 at 4 and
20,550 at 5 (RTL of run 03). Run 05 placed 22,170 cells before the clock tree.
