Layout runs
===========

Each row is one run of the flow through detailed placement at SS (0.63 V, 100 C) with scan flops
and clock gates in, 5% derates and 27 ps of setup uncertainty. Clocks are ideal, since no run has
reached the clock tree, so hold is shown only as a guide. Overflow is that of global placement
(no run has been globally routed), and no run has been checked for DRC. SRAM timing rests on the
typical-only view with a 10% derate, so every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Placement overflow
     - DRC
     - Cell area
     - Record
   * - 01
     - stand-in, not the design
     - detailed placement
     - -85.2 ps
     - -93.4 ps
     - not reported
     - 0.10
     - not run
     - 3,151 um2
     - ``01_stand_in.rst``
   * - 02
     - RTL after ``fe0122b``
     - detailed placement
     - -31.5 ps
     - -167.6 ps
     - -9.5 ps
     - 0.10
     - not run
     - 3,038 um2
     - ``02_first_rtl.rst``
   * - 03
     - RTL at ``7c51461``
     - detailed placement
     - +1.6 ps
     - 0.0 ps
     - -10.4 ps
     - 0.10
     - not run
     - 3,099 um2
     - ``03_port_buffers.rst``

Cell area is the placed standard-cell area without taps and macros. The core is
141.53 x 88.56 um from run 02 on (12,534 um2), and the eight SRAMs take 2,809 um2 of it.

The picture ``pacg_placed.png`` shows the placed block of the last run, without the power grid
and the M7 obstructions: the SRAM pairs across the middle band, the ``pa_word`` pins along the
south edge, the DFE pins on the north edge, the phase words on the east edge below the band,
and the APB, clock, reset and scan pins on the west edge.
