Run 05: TAPS of 5
=================

The RTL moved to ``TAPS = 5`` (commit ``88fb45f``, run with the RTL engineer's edits of the
bridge and top that were still in the working tree). The layout flow now takes ``TAPS`` from the
RTL's default, as sign-off does, so the outline followed from the new netlist.

Outline
-------

The flat netlist has 20,628 cells, 4,085 of them registers. With scan flops the cells take
3,297.4 um2, and with the SRAMs' 2,809.0 um2 the 46% outline is a core of 145.75 x 90.99 um
(13,261 um2). The SRAM band needs 139.26 um, which leaves 2.16 um between pairs, still blocked.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 03 (TAPS 4)
     - Run 05 (TAPS 5)
   * - Core
     - 141.53 x 88.56 um
     - 145.75 x 90.99 um
   * - Scan flops swapped (synchronizer flops kept)
     - 3,754 (10)
     - 4,069 (10)
   * - Chain lengths, core_clk / apb_clk
     - 524 to 525 / 84
     - 569 to 570 / 85
   * - Placed cells (taps and macros aside)
     - 19,938
     - 22,170
   * - SLVT share
     - 14.9%
     - 14.6%
   * - Setup WNS / TNS at SS
     - +1.6 / 0.0 ps
     - +5.7 / 0.0 ps
   * - Hold WNS (ideal clocks)
     - -10.4 ps
     - -8.9 ps
   * - Floorplan check
     - all passed
     - all passed
   * - Equivalence of the placed netlist
     - equivalent
     - equivalent

The worst setup paths are still the partial products of the branch multipliers:

.. code-block:: text

   slack    levels startpoint                                          endpoint
   5.7      24     g_phase[1].u_branch.coefficients[32]$_DFFE_PP_/QN   g_phase[1].u_branch.product_high[2][17]$_DFF_P_/D
   6.5      20     g_phase[0].u_branch.coefficients[54]$_DFFE_PP_/QN   g_phase[0].u_branch.product_high[4][17]$_DFF_P_/D
   10.7     23     g_phase[1].u_branch.coefficients[32]$_DFFE_PP_/QN   g_phase[1].u_branch.product_high[2][16]$_DFF_P_/D

Not run: clock tree, routing, DRC, hold repair and extraction.
