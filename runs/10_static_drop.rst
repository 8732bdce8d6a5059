Run 10: static drop and a stronger M7 and M8 grid
=================================================

Sign-off's drop check needs the bench's power figure, which is not yet
available, so the flow now measures the static drop itself (``make ir-drop``).
Power is taken at TT (0.70 V, 25 C) on the extracted layout with the timer's
default activity (0.1 transitions a period at the inputs, propagated through
the logic), and 1.5 mW is added to each SRAM. Each rail is fed over its M9
supply pins, at a point every 2.16 um along each pin. M8 and M9 have no
resistance in the platform and take 0.01 kohm/um at the least width (0.4 ohm
a square).

First measurement
-----------------

On the grid of run 09 the drop missed the 2% limit on both rails, with
53.9 mW in all (41.9 mW of cells and 12 mW of SRAMs, before the SRAMs' own
view was counted as well):

.. code-block:: text

   VDD: worst drop 19.70 mV, 2.814% of 0.70 V
   VSS: worst drop 21.50 mV, 3.071% of 0.70 V

The worst points were in the logic of the north band (VDD at (86.8, 91.0) um
in the top row, VSS at (73.0, 81.0) um), not at the SRAMs. The M7 straps are
one track wide, at 12.5 ohm/um, and every 168 tracks (10.75 um). Current from
an M8 strap reaches the M6 straps half way between two M8 straps (5.4 um
away) only along them. Each change below was tried alone on the routed
database, with the grid rebuilt in a scratch session:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - Run 09 (M5 and M6 at 5.4 um, M7 every 168 tracks, M8 at 10.8 um)
     - 2.81%
     - 3.07%
   * - M5 at 2.7 um
     - 2.19%
     - 2.71%
   * - M6 at 2.7 um
     - 2.44%
     - 2.17%
   * - M7 every 84 tracks
     - 2.01%
     - 1.97%
   * - M7 every 56 tracks
     - 1.77%
     - 1.62%
   * - M7 every 42 tracks
     - 1.61%
     - 1.41%
   * - M8 at 5.4 um
     - 2.09 to 2.42%
     - 1.23 to 2.17%
   * - M7 every 84 tracks and M8 at 5.4 um
     - 1.36%
     - 1.45%

Fix
---

The M7 straps now come every 84 tracks (5.376 um) and the M8 straps every
5.4 um (1.6 um wide, 1.1 um apart), so every M6 strap is at most 2.7 um from
an M8 strap of its net. This takes 2 of every 56 block tracks on M7 (3.6%,
against 1.8% before) and nothing else a signal could use, since M8 carries
only power. Sign-off's DRC stayed clean on its 36 windows. The stock rule
V7.M8.AUX.2, which sign-off does not judge, now has 4,377 markers there, with
the V7 arrays under twice as many M8 straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09 grid
     - Run 10 grid
   * - Static drop VDD / VSS at TT (own analysis)
     - 2.81% / 3.07%
     - 1.41% / 1.49%
   * - Power in the analysis
     - 53.9 mW
     - 79.4 mW
   * - M7 demand in global route
     - not recorded
     - 7.3% of its resource
   * - Tightest global-route spot, overflow
     - 87%, 0
     - 87%, 0
   * - Setup WNS at SS / hold WNS at FF (flow, extracted, after the ECO)
     - +38.1 / +7.2 ps
     - +38.0 / +7.2 ps
   * - Router violations
     - 0
     - 0
   * - Standard-cell area after the ECO (taps, fill and macros aside)
     - not kept
     - 3,692.7 um2

The power of run 10 counts the SRAMs' own view (25.3 mW for the eight) and
1.5 mW on top of each, where the first measurement put 1.5 mW in place of the
view. The drop hardly moves with it (1.39% and 1.44% with 1.5 mW in place of
the view), because each SRAM's current stays in its own M5 grid and the worst
points lie in the logic.

Sign-off's slack, electrical and clock checks passed on this layout, against
run 08:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 08
     - Run 10
   * - Setup slack (SS)
     - +38.0 ps
     - +46.4 ps
   * - Hold slack (FF)
     - +5.9 ps
     - +6.9 ps
   * - Clock skew / port skew
     - 15.9 / 7.2 ps
     - 13.4 / 7.4 ps
   * - Clock latency (mean at SS) / clock slew
     - not recorded / 35.8 ps
     - 220.9 / 42.9 ps

Crossings
---------

Structure passed, but the crossing search still failed on this layout's
netlist, with 52 crossings that no entry lists (96 in run 08):

.. code-block:: text

   fail unlisted/func: 52 crossings with no [[crossing]] entry: apb_rst_n (asynchronous)
   to u_apb_bridge.u_acknowledge_sync.stage (apb_clk), core_rst_n (asynchronous) to
   segment_reset_n (core_clk), core_rst_n (asynchronous) to u_apb_bridge.u_hold_gate.u_icg.ENA (apb_clk)

The raw resets still reach the regional reset registers and the bridge with
``test_mode`` held at 0. The cause is now inside each reset synchronizer, in
the synthesized netlist itself: its test-mode mux is mapped to one
``OA222x2`` cell that keeps the consensus term of the mux, so the raw reset
has a path to the output that the held select does not block:

.. code-block:: text

   OA222x2_ASAP7_75t_L \u_core_reset_sync._13_  (
     .Y(_04348_),
     .A1(\u_core_reset_sync._05_ ),      // inverted test_mode
     .A2(core_rst_n),
     .B1(test_mode),
     .B2(\u_core_reset_sync._06_ ),      // retime[1]
     .C1(core_rst_n),
     .C2(\u_core_reset_sync._06_ )
   );

``u_core_ready_sync`` and ``u_apb_reset_sync`` have the same cell. Keeping the
synchronizers' ports whole stopped the term from spreading into the logic
behind them, but not this one. It has to be removed in synthesis or in the
wrapper, for example with the mux built from a cell that synthesis may not
restructure. The layout flow does not change this logic.

The analysis was seen failing on the grid of run 09, as above. Sign-off's
own drop check was not run, and it may take other resistances for M8 and M9.
The block's share of the drop at the top is not yet set, and the 2% here is
the whole limit.
