Run 16: spare cells for a metal-only change
==========================================

The block is placed in all four transmit chains and had no spare cells, so a
fault found after hand-off would have needed a new base layer set. This run
adds 18 islands of 12 spare cells each, as the specification derives them,
in a layout stage of their own between scan stitching and detailed
placement (``make spares``). Synthesis is that of run 13 and was not run
again. The layout stages and the back end ran at four threads with
``make signoff-build``, then ``make scan-shift scan-shift-fails`` and sign-off
with ``--only structure,placement,routing,lvs,slack,clocks``
(``build/signoff/spares``).

The stage reads the SRAM band and the channel of each pair from the macros,
the output pins from the ports, and the place of each unit from the median
of its registers. It writes ``build/layout/spares.txt``:

.. code-block:: text

   spare island table_0          at 16.8, 21.9 um
   spare island phase_out        at 140.5, 12.2 um
   spare cells: 216 in 18 islands, 29.1 um2, 0.84% of 3481.2 um2 of cells, 0.22% of the core
   spare flops left out of the setup check: 36

The share in that line is of the cell area before the clock tree. Of the
routed cell area the spares take 0.77%.

Two faults were met on the way, each in the first try of the stage:

* Marking a tie net dont_touch before its loads were connected stopped the
  stage, because the database refuses a connection to such a net. The nets
  are now marked once their island is complete.
* The first set of islands had two predistortion islands, each within 4 um
  of a table island, since the predistortion registers gather at the
  channel mouths. They became one island at the median of all four units,
  and the multiplier band took the freed island as a third.

The spare flops' clock pins are tied low, so every stage's constraint check
saw 36 unclocked pins. The checks now leave those pins out, and only those.
Repair in the clock tree and routing stages left the 18 tie nets alone, as
they are dont_touch.

Results
-------

Figures are sign-off's (``build/signoff/spares/report.json``) unless marked
as the flow's own checks. Run 13's come from its record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 16
   * - Setup slack at SS (sign-off)
     - +38.6 ps
     - +37.6 ps
   * - Hold slack at SS / TT / FF (sign-off)
     - +21.7 / +14.3 / +8.0 ps
     - +30.3 / +15.6 / +8.0 ps
   * - Shift mode at SS, setup and hold at FF (sign-off)
     - +598.8 ps, +8.0 ps
     - +578.9 ps, +8.0 ps
   * - Clock skew, port skew (sign-off)
     - 17.9 ps, 8.7 ps
     - 20.8 ps, 9.8 ps
   * - Register skew, latest insertion at SS (own check)
     - 17.8 ps, 254.6 ps
     - 20.9 ps, 261.2 ps
   * - Placed cells, cell area
     - 25,727, 3,737.0 um2
     - 26,221, 3,788.1 um2
   * - Spare and tie cells, their area
     - none
     - 216 and 18, 29.13 and 0.79 um2
   * - Utilization with taps and macros
     - 49.8%
     - 50.2%
   * - Wire length, router violations
     - 146,820 um, 0
     - 146,382 um, 0
   * - SLVT share (own check)
     - 12.8%
     - 11.2%
   * - Static drop at TT (own check)
     - 1.61%
     - 1.61% (VSS), 1.53% (VDD)
   * - With the top's wires: setup at SS, hold at FF (flow)
     - +11.4 ps, +2.4 ps
     - +30.0 ps, +5.8 ps

Placed cells grew by 494, of which 234 are spares and ties and the rest
came from the clock tree and its repair, which differ from run 13 once the
placement does.

Checks run on this layout, all passing: sign-off's structure, placement,
routing, lvs, slack and clocks, and in a second run its equiv, electrical
and constrained checks (``build/signoff/spares_extra``), which take the
spare flops without an entry; the floorplan check with its new spare cell
line and both failing cases; equivalence of the placed netlist with the
spares in it; early sign-off on the placed DEF; the scan shift through all
eight chains (lengths 570, 570, 570, 570, 570, 570, 569 and 85, as in run
13) and its failing cases; the back end's own checks and their failing
cases; the reserved-track timing and the static drop.

Not run on this layout: a whole sign-off run, and so the bench on the
netlists, the RTL check, crossings, DRC, power and static drop by sign-off,
and the record. The spare flops are unclocked registers with no fanout, and
only a whole run shows how the netlist simulation and the RTL check take
them.
