Run 21: the grade with M5 straps at 2.7 um
==========================================

Run 20 missed the project's own drop check (2.27% on ``VSS``). Its voltage
map put the worst drop on the M1 and M2 rails between M5 straps, in the
north-west quarter and just north of the SRAM band, so the first fix halves
the M5 pitch of the core grid (``GRID_M5_PITCH = 2.7`` for the grade). The
rails then carry their cells' current at most 1.35 um to a strap, against
2.7 um. Release 1.0 keeps 5.4 um. A run with the M7 straps at half pitch
instead (2.688 um, M5 as in run 20) was built beside it at four threads, to
tell which part of the grid limits.

.. list-table::
   :header-rows: 1

   * - Grid
     - Own drop check, ``VDD`` / ``VSS``
     - Overflow after global route
     - Setup at SS, flow, alone / top's wires
     - Hold at FF, flow, alone / top's wires
   * - release 1.0's (run 20)
     - 2.17% / 2.27%
     - 14 tracks
     - +22.8 / +0.7 ps
     - +8.9 / +8.6 ps
   * - M7 straps at 2.688 um
     - 1.74% / 1.84%
     - 13 tracks
     - +20.1 / +1.2 ps
     - +9.1 / +8.7 ps
   * - M5 straps at 2.7 um (run 21)
     - 1.66% / 1.76%
     - 2 tracks
     - +22.5 / +2.7 ps
     - +9.3 / +8.9 ps

The denser M5 did not crowd the router: overflow fell, and detailed routing
had 0 violations. Sign-off's full run on run 21 (``--record``) passed 27
checks, with setup +30.3 ps at SS and hold +9.3 ps at FF, and left bench,
coverage, mutants and gate simulation open on the locked bench's underrun
run (run 20). Its figures went to ``runs/signoff.csv``.

Run 21 met the 2% limit but not the block's share. Release 1.1 left the top
0.33% of each rail, so the block must keep to 1.67%, and 1.76% on ``VSS``
would take 0.09% from the top. The review of the plan found this (row G1 of
the design review). Run 22 halves the M7 pitch as well.
