Run 11: timing with the top's wires on the reserved M7 tracks
=============================================================

Sign-off times the block with the reserved M7 tracks empty, but the top lays
its buses on them, and every block wire on M7 sits on track 1 or 2 of three,
right beside one of them. The top's wires also cross every M6 wire of the
block from above. This run times the routed layout of run 10 with those wires
in place (``make reserved-tracks``).

Method
------

* A copy of the routed DEF gets one M7 wire on each of the 770 reserved
  tracks, 32 nm wide, over the whole die height. The reservation's
  obstructions are taken out of the copy, and each wire gets a pin at the
  north edge, since the extractor passes over a net with no terminal. The GDS,
  the database and the abstract are not touched.
* Both the copy and the routed DEF itself are extracted with the platform's
  rules, with the couplings kept by pairs of nets.
* The coupling of each block net to the top's wires is then grounded at
  twice its value for setup (every top wire switching against the block's
  wire) and left out for hold (switching with it). Couplings between the
  block's own nets stay grounded at their value, as in sign-off. The timer
  takes the first file for late paths and the second for early ones, at SS
  and at FF, so a late capture clock in a hold check also carries the doubled
  coupling.

This is a Miller factor on grounded capacitance, not a crosstalk analysis, so
the aggressors' slews and timing windows are not counted.

Results
-------

803 nets of the block couple to the top's wires, 894.8 fF in all, at most
9.1 fF on one net. Clock nets couple too, where the top's wires cross their M6
wires (2.3 fF on ``clknet_leaf_45_core_clk``, out of 8.8 fF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tracks empty
     - Top's wires in place
   * - Setup WNS / TNS at SS
     - +36.6 ps / 0
     - +33.5 ps / 0
   * - Hold WNS / TNS at SS
     - +19.8 ps / 0
     - +17.4 ps / 0
   * - Setup WNS / TNS at FF
     - +252.2 ps / 0
     - +246.8 ps / 0
   * - Hold WNS / TNS at FF
     - +7.5 ps / 0
     - +6.5 ps / 0

The block still closes, with hold at FF above the 6 ps that the ECO stage
keeps, so nothing was changed in the layout. The worst setup path did change,
to one that crosses on M7. Its nets ``_00763_`` and ``_00764_`` carry 7.4 and
7.2 fF of coupling to the top's wires:

.. code-block:: text

   setup endpoints within 50 ps of the worst, by loss of slack (ps):
       -25.7  slack    33.5  g_phase[2].u_predistort.amam_value[12]$_DFF_P_/D
       -16.2  slack    36.3  g_phase[0].u_branch.product_low[4][17]$_DFF_P_/D
       -12.9  slack    39.9  g_phase[0].u_branch.product_low[4][16]$_DFF_P_/D
   hold endpoints within 50 ps of the worst, by loss of slack (ps), at FF:
        -2.6  slack    10.4  g_phase[0].u_pair.write_enable$_DFF_P_/SI
        -2.4  slack    10.0  u_control.access_state[1]$_DFFE_PP_/SI

A path that closes today with less than about 26 ps of slack and a long M7
run would therefore fail once the top is in. Keeping critical nets off M7 or
spacing them from the reserved tracks was not needed here, and it would cost
M7 capacity on the crossing of the SRAM band.

Hand-off views
--------------

The SPEF and Liberty views now come from the copy with the top's wires: the
SS view grounds their coupling at twice its value, TT at once and FF not at
all. The SS view's minimum period for ``core_clk`` is 855.3 ps, which is the
889 ps period less the 33.5 ps of setup slack above. The FF view is the
pessimistic one for hold and the SS view for setup, so setup at FF and hold
at SS read slightly optimistic from these views.

The abstract obstructed M9 over the whole die, the supply pins included, which
hid those pins from a top that feeds the block from above. The block's only
M9 metal is the pins, so the M9 obstruction is now dropped. M1 to M6 and M8
stay obstructed over the die, and M7 is obstructed everywhere but the reserved
tracks and one spacing on each side of them. A new check
(``make check-abstract``) holds the abstract to this, and fails on the
unedited abstract with three faults (M7 obstructed over the reserved tracks,
and the VDD and VSS pins under the M9 obstruction).

Not run: a crosstalk analysis with timing windows, and sign-off on the views
themselves. SRAM timing rests on the typical-only view with its 10% derate, so
every slack here is an estimate.
