Run 12: the frozen RTL to GDS, and the first whole sign-off run
===============================================================

This run took the RTL at ``f4b8a41`` from synthesis to GDS and the hand-off
views at four threads (``make signoff-build``), ran the project's own checks,
and then the whole sign-off run (``signoff run signoff/pacg.toml``). Two RTL
changes came in since run 10, both from sign-off and the bench: the reset
synchronizers' test-mode bypass is written as gates (``0b7bb08``), and the
core side holds off requests for 31 cycles after a core reset (``f4b8a41``).

Sign-off
--------

The first whole run on this layout gave:

.. code-block:: text

   OPEN  sdc          21 of 23 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for pacg: run once with --record, and commit it
   SIGNOFF FAIL pacg (not signed off): 27 passed; failed: record; open: sdc

Every other check passed: bench, coverage, mutants, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, slack, clocks, electrical, constrained, exceptions
and goals. A second whole run with ``--record`` wrote ``runs/signoff.csv``.
The sdc items are the scan ports' functional-mode budgets, which the locked
limits do not give:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]]
        gives input_ns (the SDC has [0, 0.444] ns against the mean clock arrival at SS)
   fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 4 more: no [[timing.port]]
        gives output_ns (the SDC has [0, 0.444] ns against the mean clock arrival at SS)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
   * - Setup slack at SS / TT / FF
     - +33.1 / +207.4 / +261.2 ps
   * - Hold slack at SS / TT / FF
     - +27.8 / +14.2 / +8.3 ps
   * - Clock skew, port skew, mean latency at SS, clock slew
     - 13.1 ps, 5.2 ps, 223.3 ps, 34.9 ps
   * - Power on the workload, static drop
     - 43.5 mW, 0.76% (5.3 mV)
   * - Cells synthesized, placed
     - 20,664, 25,532
   * - Die, core, utilization with taps and macros
     - 147.85 x 93.15 um, 145.69 x 90.99 um, 49.8%
   * - Wire length, vias
     - 145,678 um, 240,675
   * - DRC markers outside the stock rules, router violations
     - 0, 0
   * - Coverage, mutants caught (all, control)
     - 100% lines and branches, 96.7% and 100%

Own checks
----------

On the same layout: the M7 reservation, the abstract, the routing layers and
the SLVT share (12.2%) pass, and each of these checks fails on its planted bad
input. The clock tree check gives register skew of 14.5, 12.0 and 10.8 ps and
a latest insertion delay of 260.2, 188.9 and 148.3 ps at SS, TT and FF, with
port registers within 8.3 ps of their mean. The static drop at TT with the
timer's default activity is 1.66% on VDD and 1.79% on VSS (79.6 mW). Timed
with the top's wires on the reserved tracks, setup at SS falls from +26.6 to
+15.9 ps and hold at FF from +8.2 to +6.3 ps by the flow's extraction. The
scan shift simulation passes on all eight chains.

Two builds of the RTL before the guard (``0b7bb08``), at eight and at four
threads, both gave a latest insertion delay of 291.3 ps at SS, over the
check's bound of 280 ps, with register skew of 13.4 ps. The tree of the
frozen RTL came out at 260.2 ps. The cause of the 31 ps difference, for a
netlist that differs by a five-bit counter, was not found. The bound leaves
about 20 ps at SS, so a later netlist can miss it.

Not run: the DRC deck on more than the 36 of 150 windows that sign-off
draws. SRAM timing rests on the typical-only view with its 10% derate, so the
slacks through it are estimates.
