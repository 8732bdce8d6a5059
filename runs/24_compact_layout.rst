Run 24: release 3.0 in the smaller slot
=======================================

Run 24 is the floorplan of run 23 with the SRAM band at 19.44 um, taken
through the clock tree, routing and the two ECO rounds with release 1.0's
flow and settings, at ``THREADS = 4``. Nothing was changed between the trial
and this run: the global route had no overflow, 91% in its tightest spot and
+43.0 ps of setup at SS, so detailed routing started from it.

.. code-block:: text

   router violations: 0
   input ss_wired: setup WNS 33.0 ps, TNS 0.0 ps, hold WNS 4.6 ps, TNS 0.0 ps
   input ff_wired: setup WNS 214.5 ps, TNS 0.0 ps, hold WNS -0.1 ps, TNS -0.1 ps
   ECO: repairing setup 33.0 ps against 0.0, hold -0.1 ps against 6.0
   ECO: 506 cells added, 103 resized
   ECO: nothing to repair (setup 33.0 ps, hold 6.1 ps)

The first ECO round met the 6 ps hold margin at FF with the top's wires on
the reserved tracks, and the second had nothing to repair. Sign-off's full
run with ``--record`` gave ``SIGNOFF PASS`` with 31 checks
(``24_signoff_report.txt``).

Release 1.1 against release 3.0
-------------------------------

Release 1.1 is run 17's layout with eleven spares rewired (run 18), so its
placement figures are run 17's. Slack, power, wire length and drop are
sign-off's unless marked, the margins with the top's wires are ``make
reserved-tracks`` (flow extraction), and the clock figures are the project's
clock check at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 17 and 18)
     - Release 3.0 (run 24)
   * - Die
     - 147.852 x 93.15 um, 13,772.4 um2
     - 132.732 x 82.89 um, 11,002.2 um2
   * - Core
     - 145.692 x 90.99 um, 13,256.5 um2
     - 130.572 x 80.73 um, 10,541.1 um2
   * - Starting utilization, release 1.1's netlist
     - 46.0%
     - 57.85%
   * - Final utilization (cells, taps and macros)
     - 50.6%
     - 63.3%
   * - Placed cells, cell area
     - 26,271, 3,833.6 um2
     - 26,071, 3,812.7 um2
   * - Wire length
     - 148.6 mm
     - 142.8 mm
   * - Overflow, tightest spot of the last global route
     - 0, 89%
     - 0, 91%
   * - Setup at SS
     - +43.4 ps
     - +59.1 ps
   * - Hold at FF
     - +8.7 ps
     - +6.4 ps
   * - With the top's wires: setup at SS, hold at FF (margins 0 and 6 ps)
     - +17.1 ps, +6.0 ps
     - +33.0 ps, +6.1 ps
   * - Clock insertion at SS / TT / FF, latest register
     - 238.0 / 176.0 / 143.7 ps
     - 241.4 / 179.9 / 147.6 ps
   * - Register skew at SS (sign-off, own check)
     - 11.0 ps, 12.1 ps
     - 14.6 ps, 18.3 ps
   * - SLVT share
     - 13.3%
     - 14.0%
   * - Power on the workload at TT
     - 43.96 mW
     - 43.90 mW
   * - Drop, sign-off (workload), ``VDD`` / ``VSS``
     - 0.96% / 0.75%
     - 0.54% / 0.56%
   * - Drop, own check (default activity), ``VDD`` / ``VSS``
     - 1.67% / 1.66% (80.8 mW)
     - 0.78% / 0.84% (73.66 mW)

The smaller core shortened the wires by 3.9% and the clock tree's power with
them (1.97 against 2.00 mW by power groups). Setup improved by 15.7 ps, since
the multipliers' operands travel less far. Hold at FF is held at the ECO's
6 ps margin with the top's wires, as in release 1.1. The drop fell to half,
although the same current flows in a core 1.26 times smaller: release 2.0's
grid puts an M5 strap within 1.35 um of every cell. Sign-off's worst drop
is at the supply pins of the easternmost SRAM (``g_phase[3].u_ampm_ram``),
3.92 mV on ``VSS``. The clock tree kept six levels and its 250 ps bound at SS, with 8.6 ps
of room, 3.4 ps less than release 1.1's.

Rebuild of the other releases
-----------------------------

The floorplan, grid and floorplan check now take the outline, macro halo,
pair gap, band position and south pin pitch as settings. With their defaults,
releases 1.0, 1.1 and 2.0 were built again from their synthesized netlists
on this machine: the floorplan, grid and placed DEF of release 1.0, the
placed DEF of release 2.0, the routed DEF, routed netlist and LEF of all three,
and their Liberty views came out equal byte for byte to those of runs 17, 18
and 22, and the synthesized netlists of releases 1.0 and 2.0 too.

Not done in this run: the DRC windows beyond those that the sign-off runs
drew are recorded in ``24_drc_windows.rst``.
