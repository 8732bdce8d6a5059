Run 07: first route to GDS and hand-off views
=============================================

This is the first run of the back end on the design at TAPS of 5, from the
placed database of run 05 through the clock tree, global and detailed
routing, fill, the ECO stage, the GDS and the views. Timing is at SS and FF in
one session for the flow's own figures, and in one session a corner for the
sign-off figures (``signoff run --only slack,electrical,clocks`` on a copy of
the configuration that points at ``build/backend``).

The route went through without a fault. Global routing ended with no
overflow, 16% of the routing resources in use and 82% of the capacity taken in
its tightest spot, and detailed routing left no violation. The stage logs
read:

.. code-block:: text

   router violations: 0
   fill: 2125 taps kept, 0 free sites left in the rows
   routed ff: setup WNS 265.8 ps, TNS 0.0 ps, hold WNS 2.9 ps, TNS 0.0 ps

Sign-off passed slack, electrical and clocks, but with only 1.7 ps of hold at
FF. Flat timing at a top has read hold inside a block 4 to 6 ps worse than the
block alone, so that figure leaves no room. The ECO stage now keeps 6 ps of
hold at FF on the routed database. It found the ends under that margin, added
511 hold buffers, legalized only the new cells (44 um2 free to move), routed
the 1,159 touched nets again and filled the rows, with no router violation
left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without ECO
     - ECO at 6 ps of hold
   * - Setup WNS at SS (flow, extracted)
     - +35.1 ps
     - +35.1 ps
   * - Setup TNS at SS
     - 0
     - 0
   * - Hold WNS at SS / FF (flow, extracted)
     - +17.0 / +2.9 ps
     - +24.1 / +7.5 ps
   * - Sign-off setup / hold slack
     - +40.2 / +1.7 ps
     - +40.2 / +7.7 ps
   * - Global-route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Standard-cell area (taps, fill and macros aside)
     - 3,679.8 um2
     - 3,719.1 um2
   * - Logic cells (taps, fill and macros aside)
     - 25,041
     - 25,552

The clock tree met its targets at every corner. By the project's check on
the extracted SPEF, register skew was 20.8 ps at SS, 14.7 ps at TT and
11.9 ps at FF, the port registers lay within 10.4 ps of their mean at SS, and
the latest insertion delay was 252.5 ps at SS. The insertion bound of the
check is set at 280 ps from this run. Sign-off read 16.5 ps of clock skew,
7.4 ps of port skew, 225 ps of mean latency and 34 ps of clock slew, and
passed slack, electrical and clocks with the ECO in, at 7.7 ps of hold at FF
in both modes.

The SLVT share is 10.6% of 25,552 logic cells after the ECO. The M7 check found no block
shape on any of the 771 reserved tracks, and no signal runs above M7.

An earlier trial of the ECO stage, on the routed database of TAPS of 4 with
its margins raised to 50 ps of setup and 8 ps of hold, moved setup at SS from
+46.9 to +49.9 ps and hold at FF from +4.1 to +9.6 ps, with 517 hold buffers
and no router violation.

Not run here: DRC and LVS decks, antennas, the power grid and IR drop, and
the rest of sign-off. The ECO stage has not yet met a setup miss on a
routed database of the design. SRAM timing rests on the typical-only view
with its 10% derate, so every slack here is an estimate.
