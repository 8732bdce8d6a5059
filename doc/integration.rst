Integration notes
=================

The ``pacg`` block is hardened once, flat, on ASAP7 and placed once in each of
the four transmit chains. It sits between the DFE, which abuts its north edge,
and the PA array driver, which abuts its south edge. The phase modulator lies
across a channel to the east. Port behaviour, registers and resets are in the
PA array code generator interface, and the function in the specification.

Layout figures below come from layout run 13, whose whole sign-off run
passes.

Hand-off views
--------------

The Makefile builds every view from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Block layout with the standard cells merged. The kit has no layout for
       ``fakeram7_256x32``, so the eight SRAM instances are empty in the GDS.
   * - LEF
     - Outline, 723 signal pins and the supply pins. M1 to M6 and M8 are
       obstructed over the die apart from the pins. On M7 the reserved tracks
       are left free and the rest is obstructed. ``VDD`` (13) and ``VSS``
       (14) pins are the M9 straps, 1.6 um wide at a 10.8 um pitch, and M9 is
       not obstructed, so the top feeds the block from above.
   * - Netlist
     - Routed Verilog with scan flops and stitched chains. The SRAMs appear as
       ``fakeram7_256x32`` instances.
   * - SPEF
     - Parasitics of the routed block, extracted from a copy with a wire on
       every reserved M7 track. Their coupling is counted twice in the SS
       file, once in TT and not at all in FF. ASAP7 has one RC set.
   * - SDC
     - ``func`` and ``shift`` modes, with the port budgets below.
   * - Liberty
     - Timing views at SS (0.63 V, 100 C), TT and FF, each written in a
       session of its own from the same copy, from constraints without the
       driving cell. Setup is closed at SS and hold at SS and FF.

Floorplan and layers
--------------------

The die is 147.852 x 93.15 um with a core of 145.692 x 90.99 um, fixed at
RTL freeze from 46% starting utilization of the synthesized cells with scan
flops (3,293 um2) and the eight macros (2,809 um2).

* Signal routing uses M1 to M7. M8 and M9 carry the block's power grid.
* M7 runs north to south at a 0.064 um pitch. Every third track, index 0, 3,
  6 and so on from the first track inside the die, belongs to the top for the
  other chains' calibration and control buses. The block puts no wire, via or
  pin on those tracks, and a flow check verifies this on every layout.
* Vias from M6 to M8 land on unreserved M7 tracks only.
* The SRAMs sit in a band across the middle of the block. The phase words
  cross that band over the macros on M5 and M6.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - South
     - ``pa_word``, ``pa_valid``
     - M5
   * - East
     - ``pm_phase``, ``pm_valid``, below the SRAM band
     - M4
   * - North
     - ``dfe_valid``, ``dfe_amp``, ``dfe_phase``, over the multiplier band,
       phase bits toward the east
     - M5
   * - West
     - APB, ``core_clk`` (just north of the SRAM band), ``apb_clk``, resets,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M4 and M6

The south edge follows the driver's unit-cell order. Counting from the west,
slot ``4*m + k`` carries ``pa_word[132*k + m]``, physical cell ``m`` of phase
``k``, so the four phases of one cell sit together:

.. code-block:: text

   slot    0    1    2    3    4    5  ...  527
   bit     0  132  264  396    1  133  ...  527

The binary cells (physical cells 64 to 68) take slots 256 to 275. At the
planned width the 528 slots get about 0.28 um each, close to six M5 tracks.
``pa_valid`` follows slot 527 at the east end of the south edge. The other
pins of run 13 lie as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - South
     - M5
     - ``pa_word[527:0]``, ``pa_valid``
     - x 1.21 to 146.65
   * - North
     - M5
     - ``dfe_valid``, ``dfe_amp[11:0]``
     - x 53.20 to 80.08
   * - North
     - M5
     - ``dfe_phase[13:0]``
     - x 111.37 to 138.44
   * - East
     - M4
     - ``pm_phase[55:0]``, ``pm_valid``
     - y 3.23 to 21.76
   * - West
     - M4
     - APB pins
     - y 74.36 to 89.96
   * - West
     - M6
     - ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n``
     - y 69.39, 70.42, 71.44, 72.40
   * - West
     - M4
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - y 5.63 to 74.17

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``core_clk``
     - 1.125 GHz (889 ps at SS)
     - 10 ns from the tester
   * - ``apb_clk``
     - 200 MHz
     - 10 ns from the tester

The two clocks are asynchronous and need no phase or frequency relation.
Every crossing is synchronized inside the block and bounded to 889 ps, so the
top declares the clocks asynchronous and does not balance one against the
other.

Port budgets count from the mean arrival of the clock at the block's port
registers, which sit within 30 ps of that mean. The top must therefore clock
the DFE, the PA array driver and the phase modulator so that their edges line
up with that mean arrival, which the Liberty views carry as the block's clock
latency. In run 13 the mean arrival of ``core_clk`` at the registers is
219.6, 160.5 and 126.6 ps at SS, TT and FF, and of ``apb_clk`` 128.6, 95.2 and
76.1 ps. Register skew is 17.9 ps and the port registers lie within 8.7 ps of
their mean. The budget, load and driver of every port are in the interface
note, section Ports.

Resets and start-up
-------------------

``core_rst_n`` and ``apb_rst_n`` are active low, asserted asynchronously and
released through synchronizers inside the block, so the top needs no reset
synchronizer of its own. Any pulse is caught, so both must be free of
glitches. Logic behind them is reset synchronously, and both clocks must run
while a reset is asserted. The interface note, section Resets, gives the
edge counts.

The two resets need no order and either can be applied alone.

* A core reset alone returns the datapath to ``idle`` and every register to
  its reset value, and keeps the table contents. APB transfers end with an
  error for a few ``apb_clk`` cycles after the release, so software waits
  five ``apb_clk`` cycles before its first transfer or retries on
  ``apb_pslverr``.
* An APB reset alone leaves transmission and the registers as they were. A
  transfer cut by it gets no response and may or may not have executed.

We expect this sequence at power-up:

#. Assert both resets with both clocks running, and hold ``test_mode`` and
   ``scan_en`` at 0.
#. Release the resets in any order.
#. Write the coefficients and ``CONFIG``. If predistortion is used, write all
   256 entries of both tables, because the SRAM contents at power-up are
   undefined and differ between copies.
#. Write 1 to ``TX_CTRL``.

To stop, write 0 to ``TX_CTRL``. The groups in flight leave within 12
``core_clk`` cycles, which is less than one APB transfer, so the next read of
``STATUS`` reports ``idle``. After a core reset the coefficients and ``CONFIG``
must be written again. The tables need not be.

In test mode a low reset pin asserts the reset directly, past the
synchronizers. Release still passes the synchronizers, so the pin must be
high for four clocks of its domain before a capture.

Scan
----

There are eight chains, shifted at 100 MHz with both clocks from the tester
and ``scan_en`` and ``test_mode`` held at 1. Chains 0 to 6 are balanced to
within one flop.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Length
     - Inversion
   * - 0 to 5
     - ``core_clk``
     - ``scan_in[i]``, ``scan_out[i]``
     - 570
     - true
   * - 6
     - ``core_clk``
     - ``scan_in[6]``, ``scan_out[6]``
     - 569
     - inverted
   * - 7
     - ``apb_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 85
     - inverted

The kit's scan flop has only an inverted output, so whether ``scan_out[i]``
shows the shifted data true or inverted depends on the chain. The table gives
it for the chains of run 13, as the shift simulation of the routed netlist
measured them. The stitch may change with a new layout, and the flow writes
the chains of each layout to its scan record.

No chain crosses a clock domain, so the block has no lock-up latch. A top that
joins chain 7 to a ``core_clk`` chain must add its own. Synchronizer flops are
kept out of the chains. The clock gates take ``scan_en`` as their test enable,
so gated registers shift.

Power and IR drop
-----------------

The block is held to a static drop of 2% on each rail, measured from its M9
supply pins (12.6 mV at the SS supply of 0.63 V). The analysis puts 1.5 mW on
each SRAM, 12 mW for the eight. The drop in the top's grid down to those pins
adds to ours, so the chip budget must give the top its own share on top of
the 2% held here. The block's power, from the activity of the sustained
workload run, is 43.4 mW in run 13, and the drop from the M9 pins is 0.76%
(5.3 mV) by sign-off. Run record 14 splits that power by group and corner. With the timer's default activity at TT (79.9 mW) the
project's own analysis gives 1.61%.

SRAM figures
------------

The eight ``fakeram7_256x32`` macros (8.36 x 42 um) have a typical-only
Liberty view and no power model. Timing at SS and FF uses that view with a
10% derate, so every figure that depends on the SRAMs is an estimate:

* setup and hold of the paths into and out of the macros,
* the SRAM power of 1.5 mW each and the drop that rests on it.

The block's port timing does not pass through the SRAMs, because every port
is registered. The SRAMs need about 50 ps of hold at every corner, which is
met by buffers inside the block. The kit's simulation model ORs each write
into the old word, so chip-level simulation must use the project's own model
behind ``pacg_table_ram``, which stores the written word.

SRAM timing budget
------------------

The kit's view of ``fakeram7_256x32`` gives 50 ps of setup and of hold on every
input and 218 ps from ``clk`` to ``rd_out``, whatever the slew and load. The
constraints derate the macro by 10% (late 1.10, early 0.90). A cell-delay
derate scales delay arcs only, so the clock-to-output is timed at 239.8 ps at
SS and 196.2 ps at FF, while setup and hold stay at 50 ps.

The table gives the worst slack of each pin class over the eight macros, and
the largest figure that a real SS or FF view may have before the block fails,
which is the view's figure plus that slack. Each slack is the lower of the
block alone and the block with the top's wires on the reserved M7 tracks
(the SPEF of the views). The figures come from ``make sram-budget`` on the
routed database of layout run 13 and rest on the typical-only view, so they
are estimates.

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
     - Setup slack at SS
     - Hold slack at FF
     - Largest figure of a real view
   * - Address
     - ``addr_in[7:0]``
     - 488.9 ps
     - 32.7 ps
     - setup 538.9 ps, hold 82.7 ps
   * - Write data
     - ``wd_in[31:0]``
     - 371.3 ps
     - 27.4 ps
     - setup 421.3 ps, hold 77.4 ps
   * - Write enable
     - ``we_in``
     - 529.9 ps
     - 22.7 ps
     - setup 579.9 ps, hold 72.7 ps
   * - Chip enable
     - ``ce_in``
     - 511.7 ps
     - 18.6 ps
     - setup 561.7 ps, hold 68.6 ps
   * - Read data
     - ``rd_out[31:0]``
     - 467.7 ps
     - 197.8 ps
     - clock-to-output 707.5 ps at SS as timed, no lower bound at FF

Hold at FF binds. A real FF view may ask at most 68.6 ps of hold on ``ce_in``
(at ``g_phase[1].u_ampm_ram``), against the 50 ps of the kit's view.
Setup at SS leaves over 370 ps on every input.

The read-data limit includes the derate. Under the 5% derate of the other
cells, a real SS view may take up to 673.8 ps from ``clk`` to ``rd_out``. At FF
the read paths keep their hold with no clock-to-output at all.

The SRAM clock pins join the register tree after it is built. In run 13 they
see the clock 40.3 to 61.6 ps after the mean register arrival at SS, and 22.6
to 31.6 ps after it at FF. A real view with another clock pin load moves that
arrival. A later clock at the macro takes from the input hold and read-data
setup slacks above, and adds to the other two.

Still open
----------

* The SRAM estimates above.
* With the top's wires on the reserved M7 tracks, hold at FF keeps 2.4 ps and
  setup at SS 11.4 ps (run 13). The views carry this.
