Run 02: first placement of the RTL
==================================

The first run on the RTL (synthesized as it stood in the working tree after commit ``fe0122b``)
went through detailed placement at the 46% outline.

Outline
-------

The synthesized netlist has 18,519 cells, 3,770 of them registers. With every flop counted at the
area of its scan twin, the cells take 2,949.6 um2 and the eight SRAMs 2,809.0 um2. At 46% that
asks for a core of 12,519 um2, which at 1.6 to 1 and on whole sites and rows is 141.53 x 88.56 um
(328 rows). The die adds a margin of 1.08 um on every side. The SRAM band of four pairs then
needs 139.26 um, so it spans the core and leaves a gap of 0.76 um between pairs, which is blocked.

What failed
-----------

The floorplan check failed on the channel rows:

.. code-block:: text

   FAIL  short rows in the band: 624 row pieces under 14.0 um, first at [(11.448, 23.76), (11.448, 24.03)]

With an 18.04 um channel and 2 um halos, the rows were cut to whole sites inside 14.04 um and
came out at 259 sites (13.986 um), under the length at which a row beside a macro gets a tap.
The channel is now 261 sites plus the halos (18.094 um), which keeps at least 260 sites for
any offset of the macros from the site grid.

Timing at SS after detailed placement (ideal clocks, 5% derates, 27 ps uncertainty):

.. code-block:: text

   setup WNS -31.5 ps, TNS -167.6 ps, hold WNS -9.5 ps (ideal clocks)
   slack    levels startpoint                                          endpoint
   -31.5    23     g_phase[3].u_branch.coefficients[26]$_DFFE_PP_/QN   g_phase[3].u_branch.product_low[2][17]$_DFF_P_/D
   -22.5    22     g_phase[3].u_branch.coefficients[26]$_DFFE_PP_/QN   g_phase[3].u_branch.product_low[2][16]$_DFF_P_/D
   -16.9    21     u_input.taps[26]$_DFFE_PP_/QN                       g_phase[2].u_branch.product_low[2][17]$_DFF_P_/D

Every failing path ended in the partial-product registers of the branch multipliers (edge 1),
from a coefficient or a tap register, with 19 to 23 levels of logic.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Channel width
     - 18.04 um
     - 18.094 um
   * - Shortest channel row
     - 13.986 um
     - 14.04 um
   * - Floorplan check
     - 1 of 13 failed
     - all passed
