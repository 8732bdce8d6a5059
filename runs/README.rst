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

Run 04 (``04_check_failures.rst``) records the flow's own checks seen failing once on bad inputs.

Cells by unit
-------------

Synthesis of the RTL at ``7c51461`` with every module kept (``make synth-units``) gives 19,218
cells, against 18,519 for the flat netlist that is laid out. Instances of one module are summed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Branch multipliers and sums (``pacg_branch``, 4)
     - 7,986
   * - Window compare and output registers (``pacg_output``, 4)
     - 3,918
   * - Predistortion (``pacg_predistort``, 4)
     - 1,864
   * - Table pairs (``pacg_table_pair``, 4)
     - 1,510
   * - Phase delay (``pacg_phase_delay``)
     - 1,104
   * - Phase interpolator (``pacg_phase_interp``)
     - 948
   * - Control (``pacg_control``)
     - 632
   * - Segmentation and pointer (``pacg_segment``)
     - 467
   * - Input and tap line (``pacg_input``)
     - 435
   * - APB bridge (``pacg_apb_bridge``)
     - 213
   * - Top-level glue (``pacg``)
     - 68
   * - Synchronizers and reset synchronizers (5)
     - 38
   * - Clock gates (27) and SRAMs (8)
     - 35

The flat netlist has 18,519 cells at ``TAPS = 4``, 16,336 at 3 and 20,550 at 5 (same settings,
flat). Run 03 placed 19,938 cells before the clock tree.
