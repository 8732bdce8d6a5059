Run 22: release 2.0, M5 and M7 straps at half pitch
===================================================

Run 22 is release 2.0. It is run 21 with the M7 straps of the core grid at
half release 1.0's pitch as well (``GRID_M7_PITCH = 2.688``, every 42 tracks,
still on the block's own tracks), so that the block's drop keeps to the 1.67%
of each rail that release 1.1 left it (design review row G1). The M7 straps
now take 7.2% of the M7 tracks, against 3.6%. M8, M9 and the supply pins are
release 1.0's, so the LEF is unchanged.

The layout was first built at four threads beside run 21 and then again at
eight in ``build/grade``. Both gave the same DEF byte for byte.

::

    input ss_wired: setup WNS -9.9 ps, TNS -9.9 ps, hold WNS 13.6 ps, TNS 0.0 ps
    input ff_wired: setup WNS 185.4 ps, TNS 0.0 ps, hold WNS 3.2 ps, TNS 0.0 ps
    ECO: repairing setup -9.9 ps against 0.0, hold 3.2 ps against 6.0
    ECO: 498 cells added, 139 resized
    ...
    ECO: nothing to repair (setup 3.0 ps, hold 8.7 ps)

    power 88.68 mW, with 1.6 mW added to each of 8 SRAMs
    VDD: worst drop 8.27 mV, 1.181% of 0.70 V
    VSS: worst drop 8.62 mV, 1.231% of 0.70 V

Overflow after global route fell to one track, and detailed routing had 0
violations.

Sign-off
--------

The full run with ``--record`` (``runs/22_signoff_report.txt``) passed 27
checks, frozen among them with release 1.0's ports, pins, pin order and
outline, and the 9 layout and scan faults. It left bench, coverage, mutants
and gate simulation open on the locked bench's underrun run, which cannot run
at 833 ps (run 20), so its verdict is ``SIGNOFF OPEN``::

    PASS  slack        42 of 42 items passed, 124 s
    PASS  frozen       4 of 4 items passed, 128 s
    PASS  ir           2 of 2 items passed, 1003 s
    OPEN  bench        15 of 16 items passed, 811 s
    SIGNOFF OPEN pacg_1200 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim;
      not applicable: antenna, levels, record

The release run is reported in ``runs/22_release_report.txt``.

Release 1.1 against release 2.0
-------------------------------

Release 1.1's layout is run 18, which is run 17 with eleven spares rewired,
so its placement figures are run 17's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 18)
     - Release 2.0 (run 22)
   * - ``core_clk`` period
     - 889 ps
     - 833 ps
   * - Setup at SS, sign-off
     - +43.4 ps
     - +28.7 ps
   * - Hold at SS / TT / FF, sign-off
     - +22.2 / +13.2 / +8.7 ps
     - +26.3 / +15.2 / +8.8 ps
   * - Setup at SS, flow, alone / top's wires (margin 0 ps)
     - +37.0 / +17.1 ps
     - +21.8 / +3.0 ps
   * - Hold at FF, flow, alone / top's wires (margin 6 ps)
     - +6.1 / +6.0 ps
     - +9.2 / +8.7 ps
   * - Endpoints below 0 ps at the first detailed placement (flow)
     - 4, worst -32.8 ps (run 17 at 889 ps)
     - 4, worst -18.2 ps
   * - SLVT share of cells
     - 13.3%
     - 10.1%
   * - Synthesized cells
     - 20,615
     - 20,925
   * - Placed cells (spare and tie cells included)
     - 26,271
     - 26,349
   * - Cell area
     - 3,833.6 um2
     - 3,880.2 um2
   * - Starting utilization in the frozen core
     - 46.03%
     - 46.28%
   * - Wire length
     - 148,643 um
     - 149,860 um
   * - Clock insertion at the latest register, SS / TT / FF
     - 238.0 / 176.0 / 143.7 ps
     - 244.9 / 180.0 / 146.7 ps
   * - Register skew at SS (own check)
     - 12.1 ps
     - 15.5 ps
   * - Power on the workload at TT (sign-off)
     - 43.96 mW
     - 46.97 mW
   * - Static drop, sign-off, ``VDD`` / ``VSS``
     - 0.96% / 0.75%
     - 0.58% / 0.53%
   * - Static drop, own check at default activity, ``VDD`` / ``VSS``
     - 1.67% / 1.66% (80.8 mW)
     - 1.18% / 1.23% (88.7 mW)

Sign-off's drop fell although power rose, because the denser M5 and M7 straps
shorten every path from a rail to the M8 grid.

Not checked here: the DRC windows beyond those the release run draws are in
``runs/22_drc_windows.rst``.
