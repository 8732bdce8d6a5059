Run 26: floorplans for four wide SRAMs
======================================

Release 4.0 puts one ``fakeram_256x64`` a phase into release 3.0's slot. We
took its synthesized netlist (20,866 cells, 4,087 registers) through the
floorplan, placement, the clock tree and global route with the macros in two
arrangements, each in a folder of its own:

.. code-block:: text

   make wide-trial WIDE_ARRANGEMENT=own      build/wide/trial_own
   make wide-trial WIDE_ARRANGEMENT=shared   build/wide/trial_shared

* **Own channel.** Each macro upright at the east end of a quarter of the
  core, its pin edge facing a channel of 15.92 um to its west.
* **Shared channel.** The macros of phases 0 and 1, and of 2 and 3, mirrored
  and upright, facing each other across a channel of 31.58 um, the two pairs
  0.54 um apart on their pinless edges.

Both start at 58.1% utilization and put every pin where release 3.0's LEF has
it (723 signal pins). The shared arrangement first stopped in the spare cell
stage, because placement put every control and APB register north of the
band and the southern control island found none (``flow/spares.tcl``: too
few registers ... (south)). The island now faces the units' middle from the
band's lower edge when that happens, which releases 1.0 to 3.0 never reach,
and the run went on. Release 3.0's floorplan and spare stages give the same
DEFs, byte for byte, with the changed scripts.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (global route, after repair)
     - Own channel
     - Shared channel
     - Release 3.0 (run 24)
   * - Setup at SS
     - +19.3 ps
     - +16.1 ps
     - +43.0 ps
   * - Hold at FF
     - +7.4 ps
     - +5.3 ps
     - +7.5 ps
   * - Overflow at the end of global route
     - 0
     - 0
     - 0
   * - Tightest spot
     - 94% at (62.7, 18.2) um
     - 94% at (76.4, 17.1) um
     - 91% at (73.0, 17.1) um
   * - Routing resources used
     - 23.4%
     - 23.0%
     - 21.9%
   * - Wire length
     - 203.0 mm
     - 202.1 mm
     - 191.5 mm
   * - Standard cell area
     - 3,851.9 um2
     - 3,871.2 um2
     - 3,772.8 um2

The worst setup paths at SS after global route, from the trial databases:

.. code-block:: text

   own channel
   g_phase[1].u_branch.product_high[3][17]$_DFF_P_/D      19.27
   g_phase[3].u_predistort.ampm_value[11]$_DFF_P_/D       21.31
   g_phase[3].u_predistort.amam_value[12]$_DFF_P_/D       21.60
   g_phase[0].u_predistort.ampm_value[11]$_DFF_P_/D       21.74
   u_phase_interp.g_phase[3].step[12]$_DFF_P_/D           24.28

   shared channel
   g_phase[0].u_branch.product_high[0][17]$_DFF_P_/D      16.10
   g_phase[0].u_branch.product_high[3][17]$_DFF_P_/D      16.47
   g_phase[1].u_branch.product_high[0][17]$_DFF_P_/D      16.51
   u_phase_interp.theta[41]$_DFF_P_/D                     18.93

Both are bound by the branch multipliers north of the band and, in the own
channel, by the interpolation multipliers of predistortion south of it, as
release 3.0 was. None of the worst paths runs through a macro pin. Neither
reaches the +43.0 ps that release 3.0 had at this stage, and we did not find
why: the paths are the same kind, in the same units. The routed block of the
own channel reached +19.4 ps alone and +9.7 ps with the top's wires after
its ECO rounds (run 27), enough for the swap's 5 ps guard.

The congestion maps (``make wide-trial-map``, ``runs/pacg_4_0_congestion_own.png``
and ``runs/pacg_4_0_congestion_shared.png``) show each gcell's usage on its
fullest layer, from the router's guides, with each layer's counts scaled to
the router's own demand and resource for that layer. The guides cover more
gcells than the routes (1.9 times on M4 and 3 times on M3), so the map shows
where demand lies rather than exact figures. Blue is below half, green to
yellow up to 90%, red up to 100% and white above, grey a macro with nothing
over it. In both, the demand lies in the channel mouths and along the south
band. Single gcells above 100% are scattered there (2,498 of 34,018 in the
own channel, 2,647 in the shared), and the router's own count is 0% of the
die above 100%. OpenROAD's own heat map could not be saved without a
display (GUI-0066, GUI-0078), so these maps are the project's.

We took the own channel: it keeps 3 ps more setup and 2 ps more hold, 19 um2
fewer cells, and needs no fallback in the spare stage. Neither trial was
routed in detail. Their databases stay in ``build/wide/trial_*`` and are not
release results.
