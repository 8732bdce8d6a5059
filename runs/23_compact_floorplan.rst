Run 23: floorplans for the smaller slot
=======================================

Release 3.0 must fit release 1.1's function into a die of at most
11,018.0 um2. We took the core of 2,418 sites by 299 rows (130.572 x 80.73 um,
die 132.732 x 82.89 um), SRAM pairs 0.54 um apart with 0.7 um halos, release
2.0's grid, and the ``pa_*`` pins at 0.240 um, and put release 1.1's
synthesized netlist through placement, the clock tree and global route with
the SRAM band at three heights. The netlist is the one release 1.1 was
compared with (20,623 cells), and it starts at 57.85% utilization.

The floorplan check passed on all three: channels of 15.52 um, every channel
row 14.094 um with a tap, 0.7 um halos with no cell inside, every placed cell
under a ``VDD`` and a ``VSS`` followpin, all 529 ``pa_*`` pins at the table's
positions, 692 reserved M7 tracks obstructed.

.. list-table::
   :header-rows: 1

   * - Band at
     - Setup at SS after placement
     - After the tree and global route, before / after repair
     - Overflow
     - Tightest spot of global route
     - Wire length
     - Cell area
   * - 17.28 um
     - +8.1 ps
     - +19.4 / +23.7 ps
     - 0
     - 95% at (66.1, 14.8) um, south band
     - 191.3 mm
     - 3,777.0 um2
   * - 19.44 um
     - +14.6 ps
     - +43.5 / +43.0 ps
     - 0
     - 91% at (73.0, 17.1) um, south band
     - 191.5 mm
     - 3,772.8 um2
   * - 21.60 um
     - -21.8 ps
     - +20.0 / +20.9 ps
     - 1 (M2)
     - 96% at (39.9, 63.8) um, north band
     - 196.0 mm
     - 3,775.2 um2

Release 1.0 at the same stage (run 17's flow): +33.1 ps after repair, 91% in
its tightest spot, 197.2 mm of wire, 16.7% of the routing resources, against
21.9% here. Lowering the band squeezes the south band's window compare and
output registers, and raising it squeezes the multipliers, whose path from
the coefficient registers through the partial products was the worst at
placement with the band at 21.60 um. Each tree put every register on level
6, with 224.4 to 236.9 ps of insertion at the band's 19.44 um.

The picture ``pacg_3_0_placed.png`` shows the placed block with the band at
19.44 um: the channels filled with the table registers and hold buffers, the
south band dense along the output pins, and empty spots in the channels'
north and south ends.

The band at 19.44 um was taken into the plan (specification, Smaller slot).
The other two runs were not routed in detail, and their databases were not
kept.
