Run 01: flow brought up on a stand-in netlist
=============================================

Before the RTL was in the repository, the stages were brought up on a stand-in of our own with the
top-level ports of the plan, eight ``fakeram7_256x32`` instances under ``g_phase[k]``, two clock
gates, the synchronizers and about 23,000 cells of datapath. It was never committed, and no figure
of it stands for the design. Three failures of that bring-up decided how the flow works.

What failed and what we changed
-------------------------------

* The scan swap could not change a ``DFFHQNx1`` into an ``SDFHx1`` in place, because the scan
  flop has two more pins. The stage now replaces each flop by its twin under the same name and
  reconnects D, CLK and QN.
* Every unstitched SI pin was an unconstrained endpoint, which the stage's constraint check
  rejected. Until stitching, each scan flop's SI now reads its own QN, which keeps the pin timed
  and adds no wire for the placer.
* With the reserved M7 tracks obstructed at the floorplan, the grid generator dropped every M7
  strap that stood beside an obstruction, and only 17 fragments were left. The reserved tracks
  are now left out of the track pattern at the floorplan and obstructed right after the grid is
  built. The grid generator also measures a strap's offset to its centre, so the offset was set
  to put VDD on track 19 and VSS on track 20.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 143.26 x 89.64 um
   * - Placed setup WNS / TNS at SS (ideal clocks)
     - -85.2 ps / -93.4 ps

Nothing of this run was routed, and its timing is of the stand-in only.
