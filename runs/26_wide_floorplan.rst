Run 26: floorplans for four wide SRAMs
======================================

Release 4.0 puts one ``fakeram_256x64`` a phase into release 3.0's slot. We
took its synthesized netlist (21,086 cells, 4,091 registers) through the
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

Both start at 58.3% utilization and put every pin where release 3.0's LEF has
it (723 signal pins). The shared arrangement first stopped in the spare cell
stage, because placement put every control and APB register north of the
band and the southern control island found none (``flow/spares.tcl``: too
few registers ... (south)). The island now faces the units' middle from the
band's lower edge when that happens, which releases 1.0 to 3.0 never reach,
and the run went on. Release 3.0's floorplan and spare stages give the same
DEFs, byte for byte, with the changed scripts.

Results
-------

The trials were first run on the RTL before each pair got its own register
for the half that a write replaces, and taken again on the final RTL, whose
figures these are. The first pass gave +19.3 and +16.1 ps of setup and +7.4
and +5.3 ps of hold at global route, in the same order as below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Own channel
     - Shared channel
     - Release 3.0 (run 24)
   * - Setup at SS, global route after repair
     - +20.4 ps
     - +20.1 ps
     - +43.0 ps
   * - Hold at FF, global route after repair
     - +6.7 ps
     - +7.3 ps
     - +7.5 ps
   * - Overflow at the end of global route
     - 0
     - 0
     - 0
   * - Tightest spot
     - 100% at (47.9, 17.1) um
     - 93% at (50.2, 18.2) um
     - 91% at (73.0, 17.1) um
   * - Routing resources used
     - 23.9%
     - 22.5%
     - 21.9%
   * - Wire length at global route
     - 209.3 mm
     - 197.1 mm
     - 191.5 mm
   * - Standard cell area
     - 3,891.8 um2
     - 3,879.5 um2
     - 3,772.8 um2
   * - Routed, after the ECO rounds: setup at SS alone / with the top's wires
     - +24.2 / +14.9 ps
     - +26.6 / +19.1 ps
     - +47.9 / +33.0 ps (before its ECO)
   * - Routed, after the ECO rounds: hold at FF alone / with the top's wires
     - +7.9 / +6.8 ps
     - +6.0 / +6.1 ps
     - +1.6 / -0.1 ps (before its ECO)
   * - After the swap: setup / hold with the top's wires
     - +5.0 / +6.6 ps
     - +5.1 / +6.1 ps
     -
   * - Standard-cell leakage at TT by the swap's tables, before / after
     - 72.56 / 31.16 uW
     - 72.29 / 30.29 uW
     -

The worst setup paths at SS after global route, from the trial databases:

.. code-block:: text

   own channel
   u_phase_interp.g_phase[0].step[12]$_DFF_P_/D           20.37
   g_phase[3].u_predistort.ampm_value[11]$_DFF_P_/D       21.60
   u_phase_interp.theta[27]$_DFF_P_/D                     21.78
   u_phase_interp.theta[26]$_DFF_P_/D                     23.98
   g_phase[2].u_predistort.amam_value[12]$_DFF_P_/D       25.19

   shared channel
   g_phase[0].u_branch.product[2][23]$_DFF_P_/D           20.09
   g_phase[3].u_branch.sum[14]$_DFF_P_/D                  26.08
   g_phase[0].u_branch.product_high[0][17]$_DFF_P_/D      28.12
   g_phase[1].u_branch.product[3][23]$_DFF_P_/D           28.14

Both are bound by the branch multipliers north of the band, the phase
interpolator and, in the own channel, the interpolation multipliers of
predistortion south of it, as release 3.0 was. None of the worst paths runs
through a macro pin. Neither reaches the +43.0 ps that release 3.0 had at
this stage, and we did not find why: the paths are of the same kind, in the
same units.

The congestion maps (``make wide-trial-map``, ``runs/pacg_4_0_congestion_own.png``
and ``runs/pacg_4_0_congestion_shared.png``) show each gcell's usage on its
fullest layer, from the router's guides, with each layer's counts scaled to
the router's own demand and resource for that layer. The guides cover more
gcells than the routes (1.9 times on M4 and 3 times on M3 in the first
pass), so the map shows where demand lies rather than exact figures. Blue is
below half, green to yellow up to 90%, red up to 100% and white above, grey
a macro with nothing over it. In both, the demand lies in the channel mouths
and along the south band. Single gcells above 100% are scattered there
(2,405 of 34,018 in the own channel, 2,362 in the shared), and the router's
own count is 0% of the die above 100%. OpenROAD's own heat map could not be
saved without a display (GUI-0066, GUI-0078), so these maps are the
project's.

Both arrangements route, meet the swap's guard and reach the same setup at
global route. The shared channel uses 6% less wire and routes with 4 ps
more setup, while the own channel keeps 0.7 ps more hold with the top's
wires before the swap and 0.5 ps more after it. Hold with the top's wires is
the margin that a top has found short (release 3.0 closed at +6.1 ps), so
we took the own channel, which also needs no fallback for the spare cells.
The shared trial's databases (placed, routed and swapped) stay in
``build/wide/trial_shared`` and are not release results.
