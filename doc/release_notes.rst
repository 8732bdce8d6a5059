Release notes, pacg 1.0 (draft)
===============================

Release 1.0 is the ``pacg`` block as chip integration receives it: the PA
array code generator hardened flat on ASAP7 at 1.125 GHz (889 ps at SS,
0.63 V, 100 C) in the fixed outline of 147.852 x 93.15 um, with every third
M7 track left to the top. The RTL is frozen at ``f4b8a41`` with
``TAPS = 5``.

This draft is written against layout run 13, the signed-off layout. The final
layout still changes (spare cells, an ECO against the top's wires, the clock
tree), so every view, size and figure below is run 13's until the views are
rebuilt from the final layout and this file is updated with them.

Contents
--------

The release holds the RTL with its testbench and reference model, the
constraints of both modes, the flow from synthesis to GDS, the sign-off
configuration, the documents and the hand-off views. The integration notes
describe the views as the top sees them, and the interface note gives the
behaviour at the ports and registers.

The LEF and Liberty views are the block's timing and placement contract with
the top. They are committed in ``views/`` and listed under ``[[rebuilt]]`` in
``signoff/pacg.toml``, so that sign-off fails when they differ from a fresh
build. Netlists, GDS and SPEF are built and never committed.

Views
-----

Sizes are those of the build of run 13's routed database.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size
     - Make target
   * - Layout
     - ``build/backend/final.gds``
     - 45.1 MB
     - ``make gds``
   * - Abstract
     - ``build/backend/views/pacg.lef``, committed as ``views/pacg.lef``
     - 138.9 kB
     - ``make lef``, ``make release-views``
   * - Timing model at SS (0.63 V, 100 C)
     - ``build/backend/views/pacg_ss.lib``, committed as ``views/pacg_ss.lib``
     - 2.09 MB
     - ``make liberty``, ``make release-views``
   * - Timing model at TT
     - ``build/backend/views/pacg_tt.lib``, committed as ``views/pacg_tt.lib``
     - 2.06 MB
     - ``make liberty``, ``make release-views``
   * - Timing model at FF
     - ``build/backend/views/pacg_ff.lib``, committed as ``views/pacg_ff.lib``
     - 1.99 MB
     - ``make liberty``, ``make release-views``
   * - Routed netlist with scan chains, clock tree and repair buffers
     - ``build/backend/views/pacg.v``
     - 3.05 MB
     - ``make netlist``
   * - Parasitics at SS, TT and FF
     - ``build/backend/views/pacg_ss.spef``, ``pacg_tt.spef``, ``pacg_ff.spef``
     - 24.8, 24.8 and 24.6 MB
     - ``make spef``
   * - Constraints, functional mode
     - ``build/backend/views/pacg_func.sdc``
     - 291.7 kB
     - ``make sdc``
   * - Constraints, shift mode
     - ``build/backend/views/pacg_shift.sdc``
     - 297.1 kB
     - ``make sdc``
   * - Scan chain description
     - ``build/backend/views/pacg_scan_chains.txt``
     - 191.8 kB
     - ``make scan-description``

``make`` with no target builds all of them. The netlist leaves out tap and
filler cells. The GDS has empty cells for the eight ``fakeram7_256x32``
instances, because the kit has no layout for them.

Rebuilding the views
--------------------

The views follow from the committed files and the routed database
``build/backend/final.odb``. From a clean checkout, ``make signoff-build``
runs synthesis, the layout, every view and the layout checks. On an existing
routed database:

#. ``make`` builds every view.
#. ``make release-views`` copies the LEF and the three Liberty views into
   ``views/``. Each opens with the line that names this target.
#. ``signoff run signoff/pacg.toml --only rebuilt --out build/signoff/rebuilt``
   compares the committed views with the built ones. Two builds of run 13's
   views were equal byte for byte, and the check passed 4 of 4 items
   (``build/signoff/rebuilt``).
#. The changed files in ``views/`` are committed with the run that made them.

The SPEF and Liberty views come from a copy of the layout with a wire on
every reserved M7 track (``make reserved-tracks`` builds it), so a change to
the routed database rebuilds that copy as well.

Figures of the release run
--------------------------

These are the figures of run 13 (whole sign-off run ``SIGNOFF PASS``, and
``make signoff`` at ``bf7a66e`` with 13 of 13 own checks passing). The final
layout's run replaces them.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Run 13
   * - ``core_clk`` setup at SS
     - 889 ps
     - +38.6 ps slack
   * - Hold at SS, TT and FF
     - no violation
     - +21.7, +14.3 and +8.0 ps
   * - Shift mode at 10 ns
     - no violation
     - setup +598.8 ps, hold +8.0 ps
   * - Setup and hold uncertainty
     - 27 ps and 8 ps
     - in both modes' constraints
   * - DFE input, PA word output, phase word output budgets
     - 400, 355 and 445 ps
     - met
   * - APB input and output budget
     - 2.5 ns on ``apb_clk``
     - met
   * - Port registers from their mean clock arrival
     - 30 ps
     - 8.7 ps (sign-off), 6.3 ps at SS (own check)
   * - Register clock skew at SS
     - 25 ps
     - 17.9 ps (sign-off), 17.8 ps (own check)
   * - Starting utilization
     - 46%
     - 46.03%
   * - SLVT share of cells
     - at most 25%
     - 12.8%
   * - Static IR drop per rail, 1.5 mW per SRAM
     - 2%
     - 0.76% (sign-off, workload activity)
   * - M7 reservation
     - every third track untouched
     - no block shape on any of the 770 reserved tracks
   * - Throughput
     - 4 samples a cycle
     - 4.0
   * - Latency, amplitude and phase
     - equal, at most 14 cycles
     - 11 cycles, mismatch 0
   * - Cell count
     - at most 52,000 synthesized
     - 20,664 synthesized, 25,727 placed
   * - Die area
     - at most 13,772.5 um2
     - 13,772.4 um2 (147.852 x 93.15 um)
   * - DRC, LVS and routing
     - clean
     - 0 markers outside the stock rules, LVS clean, 0 router violations
   * - Equivalence
     - proved
     - synthesized, placed and routed netlists equal to the RTL
   * - Scan
     - 8 chains, 0 to 6 within one flop
     - 570 (chains 0 to 5), 569 and 85 flops, every chain shifts

Open items
----------

* Every view and figure above is run 13's. The views are rebuilt, the
  release run repeated and this table replaced once the final layout lands.
* The sections of the integration notes on the SRAM timing budget and the
  spare cells are still to be written.

Known limits
------------

* The SRAM has a typical-only Liberty view and no power model. Every timing
  figure on a path through it is an estimate with a 10% derate, and its power
  of 1.5 mW is an assumption, so the drop figures rest on it too.
* The kit has no SRAM layout. The GDS holds empty cells for the macros, and
  LVS and DRC take them as their LEF pins.
* ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
* The DRC deck runs on 36 of the die's 150 windows, the ones that sign-off
  draws. The kit has no antenna rules.
* ASAP7 has one RC set, so the three SPEF files differ only in how the
  coupling to the top's wires on the reserved tracks is counted (twice at SS,
  once at TT, not at FF).
* With those wires in place, hold at FF keeps 2.4 ps and setup at SS
  11.4 ps by the flow's extraction.
* The clock tree check's insertion bound of 280 ps has about 25 ps of margin
  at SS (254.6 ps). A netlist before the RTL freeze reached 291 ps, and the
  cause was not found.
* The locked limits give the scan ports a budget in shift mode only. In
  functional mode the constraints bound them by one core period, like the
  resets, with no hold check.
* The planned size of 47,000 placed cells does not follow from the function.
  ``TAPS`` is 5, the largest accepted value, and the specification carries the
  measured size.
* Chain 7 shifts on ``apb_clk``. A top that joins it to a ``core_clk`` chain
  must add its own lock-up latch.
