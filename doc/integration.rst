Integration notes
=================

The ``pacg`` block is hardened once, flat, on ASAP7 and placed once in each of
the four transmit chains. It sits between the DFE, which abuts its north edge,
and the PA array driver, which abuts its south edge. The phase modulator lies
across a channel to the east. Port behaviour, registers and resets are in the
PA array code generator interface, and the function in the specification.

Layout figures below come from layout run 17, the layout of this release:
the RTL frozen at ``f4b8a41``, the layout built at ``5bf6654`` with 216 spare
cells, the planned six-level clock tree and an ECO against the top's wires.
Sign-off figures come from the release run on run 17
(``signoff run signoff/pacg.toml --release``), which gives ``SIGNOFF PASS``,
and from the runs of part of the checks made on the same layout before it.

Hand-off views
--------------

``make`` builds every view from the routed database. The release notes list
each file with its size and make target. The LEF and the three Liberty views
are also committed in ``views/``, and sign-off holds them equal to a fresh
build.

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
       (14) pins are the M9 straps, and M9 is not obstructed, so the top
       feeds the block from above. ``make check-abstract`` holds the LEF to
       these rules.
   * - Netlist
     - Routed Verilog with scan flops, stitched chains, the clock tree, the
       repair buffers and the spare cells, without taps and fill. The SRAMs
       appear as ``fakeram7_256x32`` instances.
   * - SPEF
     - Parasitics of the routed block, extracted from a copy with a wire on
       every reserved M7 track. Their coupling is counted twice in the SS
       file, once in TT and not at all in FF. ASAP7 has one RC set.
   * - SDC
     - One file for each mode, ``pacg_func.sdc`` and ``pacg_shift.sdc``,
       written from the routed layout with the drivers, loads, derates and
       port budgets that sign-off used. The budgets name the register nearest
       the mean clock arrival as their reference pin, so they apply to the
       netlist with its SPEF.
   * - Liberty
     - Timing views at SS (0.63 V, 100 C), TT and FF, each written in a
       session of its own from the functional constraints without the
       driving cell, so that no arc carries the clock port's driver. Setup
       is closed at SS and hold at SS and FF.
   * - Scan chain description
     - Ports, clock, length, output inversion and flop order of each chain,
       traced in the routed netlist and checked against the stitch record
       (section Scan and test mode).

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

Every signal pin on M4 and M5 is a 0.024 x 0.084 um rectangle that touches
its edge, and the four pins on M6 are 0.070 x 0.032 um. Positions below are
pin centres in um from the die's lower-left corner, taken from the LEF of run
17. Every pin has the same shape and place as in run 13.

.. list-table::
   :header-rows: 1
   :widths: 8 8 36 24 24

   * - Edge
     - Layer
     - Pins and order
     - First pin
     - Last pin
   * - South
     - M5
     - ``pa_word`` in slot order from west to east (below), then
       ``pa_valid``, at a pitch of 0.240 to 0.288 um
     - ``pa_word[0]``, x 1.212
     - ``pa_valid``, x 146.652
   * - North
     - M5
     - ``dfe_valid``, then ``dfe_amp[0]`` to ``dfe_amp[11]`` from west to
       east, at about 2.2 um
     - ``dfe_valid``, x 53.196
     - ``dfe_amp[11]``, x 80.076
   * - North
     - M5
     - ``dfe_phase[0]`` to ``dfe_phase[13]`` from west to east, at about
       2.1 um
     - ``dfe_phase[0]``, x 111.372
     - ``dfe_phase[13]``, x 138.444
   * - East
     - M4
     - ``pm_phase[0]`` to ``pm_phase[55]`` from south to north, then
       ``pm_valid``, at about 0.33 um
     - ``pm_phase[0]``, y 3.228
     - ``pm_valid``, y 21.756
   * - West
     - M4
     - ``scan_en``, ``test_mode``, then ``scan_in[i]`` and ``scan_out[i]``
       for chains 0 to 6 in turn from south to north, at 1.056 um
     - ``scan_en``, y 5.628
     - ``scan_out[6]``, y 21.372
   * - West
     - M6
     - ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n`` from south to
       north, just north of the SRAM band
     - ``core_clk``, y 69.392
     - ``apb_rst_n``, y 72.400
   * - West
     - M4
     - ``scan_in[7]``, ``scan_out[7]``, then the APB pins from south to north
       in port order (``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr``, ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``), each bus from bit 0
     - ``scan_in[7]``, y 74.028
     - ``apb_pslverr``, y 89.964

The south edge follows the driver's unit-cell order. Counting from the west,
slot ``4*m + k`` carries ``pa_word[132*k + m]``, physical cell ``m`` of phase
``k``, so the four phases of one cell sit together:

.. code-block:: text

   slot    0    1    2    3    4    5  ...  527
   bit     0  132  264  396    1  133  ...  527

The binary cells (physical cells 64 to 68) take slots 256 to 275. A
floorplan check holds the placed pins to this order on every layout.

Supply pins and the top's grid
------------------------------

The block's grid runs from M1 and M2 followpins through M5 and M6 straps to
M8 and M9 straps. Its supply pins are the M9 straps, 1.6 um wide, running
north to south from y 1.071 to 92.079 um at a pitch of 10.8 um for each net:

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Left edge of strap ``n``
   * - ``VSS``
     - 14
     - x = 2.28 + 10.8 n um, n = 0 to 13
   * - ``VDD``
     - 13
     - x = 5.88 + 10.8 n um, n = 0 to 12

M8 is obstructed over the whole block, so the top's grid meets the block on
M9 only. We expect the top to run its own M9 straps over the block on the
same 10.8 um pitch and offsets, so that each top strap lands on a block strap
along its length, or else to join every block strap from above the north and
south edges. Every strap must be fed. The drop figures below assume a supply
point every 2.16 um along each strap.

IR drop budget
--------------

The specification allows a static drop of 2% on each rail, and the drops of
the block and of the top's grid down to the block's M9 pins add, so the 2% is
shared between the two levels. The block's own share, with 1.5 mW on each
SRAM, is:

.. list-table::
   :header-rows: 1

   * - Analysis (run 17)
     - Power
     - ``VDD``
     - ``VSS``
     - Left to the top
   * - ``make ir-drop`` at TT, 0.70 V, the timer's default activity
     - 80.8 mW
     - 1.67% (11.7 mV)
     - 1.66% (11.6 mV)
     - 0.33% (2.3 mV)

Sign-off's drop analysis uses the activity of the sustained workload, which
gives 43.96 mW at TT on run 17 by sign-off's power check. The release run
reads 0.96% on ``VDD`` (6.7 mV) and 0.75% on ``VSS`` (5.3 mV) from the M9
pins. The block's own analysis at the timer's default activity is the
larger, so we ask the top to take the block's share as 1.67% of each rail
and keep its own to 0.33%. On the workload's activity alone the top would
have 1.04% of each rail. The block's own
analysis is in ``build/backend/ir/ir_drop.rpt``, and its SRAM power is an
assumption (section Known limits).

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

The two clocks are asynchronous and need no phase relation, but their periods
must keep a ratio because of the resets. The ``apb_clk`` period must lie
between 2.25 and 11.3 ``core_clk`` periods in releases 1.0, 1.1, 2.0, 3.0,
3.1 and 4.0, and be at least 1.5 ``core_clk`` periods in releases 1.2, 2.1,
3.2 and 4.1. The specified clocks give 5.6, and 6.0 in release 2.0. The
interface note, section Clock ratio, derives these limits. Every crossing is
synchronized inside the block and bounded to 889 ps, so the top declares the
clocks asynchronous and does not balance one against the other.

Port budgets count from the mean arrival of the clock at the block's port
registers, which sit within 30 ps of that mean. The top must therefore clock
the DFE, the PA array driver and the phase modulator so that their edges line
up with that mean arrival. The insertion delay of ``core_clk`` in run 17,
from ``make check-clock`` (``build/backend/checks/clock_*.log``), is:

.. list-table::
   :header-rows: 1

   * - ``core_clk``
     - SS
     - TT
     - FF
   * - Arrival at the 3,995 registers
     - 225.8 to 238.0 ps
     - 165.8 to 176.0 ps
     - 131.7 to 143.7 ps
   * - Mean arrival at the registers
     - 230.9 ps
     - 170.8 ps
     - 137.5 ps
   * - Mean arrival at the 744 port registers
     - 230.1 ps
     - 172.0 ps
     - 139.8 ps
   * - Register skew
     - 12.1 ps
     - 10.2 ps
     - 12.0 ps
   * - Port registers from their mean
     - 4.3 ps
     - 4.5 ps
     - 5.5 ps
   * - SRAM clock pins
     - 273.3 to 292.6 ps
     - 202.1 to 222.5 ps
     - 162.1 to 183.6 ps

These are late arrivals with the 5% derate, read on the parasitics with the
top's wires in place. Every register sits on level 6 of the planned tree, and
the check bounds the latest arrival at 250 ps at every corner. Sign-off's
clock check takes the midpoint of early and late arrival, and puts the mean at
the port registers 17 to 25 ps earlier:

.. list-table::
   :header-rows: 1

   * - Mean arrival at the port registers (sign-off, run 17)
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 205.4 ps
     - 152.4 ps
     - 122.8 ps
   * - ``apb_clk``
     - 99.3 ps
     - 74.4 ps
     - 60.5 ps

By the same check, the register clock skew is 11.0 ps and the port registers
lie within 5.7 ps of their mean at every corner.

The Liberty views carry the clock tree of each port as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which a top timer
uses when it balances its own tree against the block. At the smallest input
slew of the tables the views of run 17 read 178.8 and 254.8 ps for
``core_clk`` at SS, 134.2 and 197.3 ps at TT and 109.1 and 165.4 ps at FF.

Port budgets
------------

The delivered SDC files hold these budgets. Every input is driven by
``BUFx4_ASAP7_75t_L``, and the loads are 2 fF on ``pa_*``, 6 fF on ``pm_*``
and 4 fF on the other outputs. The smallest outside delay is 0 on every
clocked port, and hold is checked against it with 8 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``
     - ``shift``
   * - ``dfe_*`` in
     - 400 ps on ``core_clk``
     - 5 ns on ``core_clk``
   * - ``pa_*`` out
     - 355 ps on ``core_clk``
     - 5 ns on ``core_clk``
   * - ``pm_*`` out
     - 445 ps on ``core_clk``
     - 5 ns on ``core_clk``
   * - ``apb_*`` in and out
     - 2.5 ns on ``apb_clk``
     - 5 ns on ``apb_clk``
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - no budget, bounded to 889 ps, no hold check
     - 5 ns on ``core_clk``
   * - ``scan_in[7]``, ``scan_out[7]``
     - no budget, bounded to 889 ps, no hold check
     - 5 ns on ``apb_clk``
   * - ``core_rst_n``, ``apb_rst_n``
     - bounded to 889 ps, no hold check
     - bounded to 889 ps, no hold check
   * - ``scan_en``, ``test_mode``
     - held at 0
     - held at 1

The budgets of ``func`` are the specification's. In ``shift`` every port gets
half the 10 ns period. The interface note, section Ports, gives the same
figures from the block's side, with the share of each period that the block
keeps.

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
  its reset value, and keeps the table contents. The outputs are zero from
  the fourth ``core_clk`` edge after ``core_rst_n`` falls.
* After ``core_rst_n`` rises, a transfer whose setup phase ends by the third
  ``apb_clk`` edge ends with ``apb_pslverr`` and changes nothing. From the
  fourth edge the bridge takes transfers again, but a request that waits for
  the core executes on the 38th ``core_clk`` edge after the release (its
  reset ends on the fifth edge, a guard of 31 cycles follows, and the request
  is captured and executed on the next two edges), 33.8 ns at 1.125 GHz.
  A transfer issued in that time waits with ``apb_pready`` low and then
  completes normally. Software can therefore start five ``apb_clk`` cycles
  after the release, or retry on ``apb_pslverr``.
* An APB reset alone leaves transmission and the registers as they were. A
  transfer cut by it gets no response and may or may not have executed. A
  transfer started right after the release waits with ``apb_pready`` low
  and is taken at the seventh ``apb_clk`` edge. Releases 1.0, 1.1, 2.0, 3.0,
  3.1 and 4.0 break this after a reset held across fewer than two
  ``apb_clk`` edges: they execute such a transfer at once and again after
  the seventh edge. Releases 1.2, 2.1, 3.2 and 4.1 take their place.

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

Scan and test mode
------------------

There are eight chains. In shift mode both clocks come from the tester at
10 ns, and ``scan_en`` and ``test_mode`` are held at 1. Every chain shifts on
the rising edge of its clock. The scan description
(``build/backend/views/pacg_scan_chains.txt``, ``make scan-description``)
lists the flops of each chain in order from ``scan_in`` to ``scan_out``. It
is traced in the routed netlist, including the clock of every flop back to
its port, and its build fails when the netlist and the stitch record of the
layout disagree. In run 17 the chains are as follows, with the same lengths
and outputs as in run 13:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Length
     - Output
   * - 0 to 5
     - ``core_clk``
     - ``scan_in[i]``, ``scan_out[i]``
     - 570
     - plain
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
shows the shifted data plain or inverted depends on the chain, and the
stitch can change with a new layout. The description of each release gives
it. ``make scan-shift`` shifts a pattern through every chain of the routed
netlist and checks length and inversion.

No chain crosses a clock domain, so the block has no lock-up latch. A top that
joins chain 7 to a ``core_clk`` chain must add its own. Synchronizer flops are
kept out of the chains. The clock gates take ``scan_en`` as their test enable,
so gated registers shift.

In test mode a low reset pin asserts the reset directly, past the
synchronizers. Release still passes the synchronizers, so the pin must be
high for four clocks of its domain before a capture.

Reserved M7 tracks
------------------

M7 tracks run north to south at a 0.064 um pitch from x = 0.016 um. Tracks
0, 3, 6 and so on (x = 0.016 + 0.192 n um, 770 tracks across the die) belong
to the top. The block keeps every shape at least 0.048 um from the centre of
each reserved track, and the LEF obstructs M7 everywhere else. Rules for the
top:

* Wires on the reserved tracks use the least M7 width (0.032 um) and stay on
  their track across the block.
* M6 and M8 are obstructed over the block, so the top places no via from a
  reserved-track wire inside the outline.
* The block's M7 straps and wires use only the other two tracks of every
  three, and the block has no pin on M7.

Timing with a wire on every reserved track over the full die height was
checked on run 17 with ``make reserved-tracks``
(``build/backend/reserved/final/summary.rpt``, ``timing_ss.rpt`` and
``timing_ff.rpt``). The coupling to those wires was counted twice for setup
and not at all for hold, which bounds any activity on the top's buses:

.. list-table::
   :header-rows: 1

   * - Corner and check
     - Tracks empty
     - Tracks wired
   * - SS setup WNS
     - +37.1 ps
     - +17.2 ps
   * - SS hold WNS
     - +24.1 ps
     - +23.3 ps
   * - FF setup WNS
     - +248.3 ps
     - +244.2 ps
   * - FF hold WNS
     - +6.1 ps
     - +6.0 ps

TNS is zero in every case. These slacks are the flow's own extraction, not
sign-off's. The layout's ECO now repairs against both extractions in two
rounds, and ``make reserved-tracks`` fails when either misses the ECO's
margins of 0 ps for setup and 6 ps for hold. Run 17 meets them on both, with
hold at FF at exactly 6.0 ps with the wires in place. The SPEF and
Liberty views handed over are built from the wired copy, so the top's timing
already carries this loss.

In run 17, 720 of the block's nets couple to the top's wires. The most
coupled, ``net449``, takes 11.6 fF of its 28.6 fF from them, and 43 nets take
more than 5 fF. The least slack through any of the 15 most coupled nets is
181.7 ps of setup at SS and 19.0 ps of hold at FF, so none of them limits the
block. Two of them are scan nets at the ports (``scan_in[4]`` and the net to
``scan_out[6]``).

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
(the SPEF of the views). The figures come from ``make sram-budget``
(``build/backend/sram/budget.rpt``) on the routed database of layout run 17
and rest on the typical-only view, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
     - Setup slack at SS
     - Hold slack at FF
     - Largest figure of a real view
   * - Address
     - ``addr_in[7:0]``
     - 452.9 ps
     - 32.0 ps
     - setup 502.9 ps, hold 82.0 ps
   * - Write data
     - ``wd_in[31:0]``
     - 319.8 ps
     - 31.7 ps
     - setup 369.8 ps, hold 81.7 ps
   * - Write enable
     - ``we_in``
     - 457.7 ps
     - 37.4 ps
     - setup 507.7 ps, hold 87.4 ps
   * - Chip enable
     - ``ce_in``
     - 484.3 ps
     - 16.5 ps
     - setup 534.3 ps, hold 66.5 ps
   * - Read data
     - ``rd_out[31:0]``
     - 460.6 ps
     - 198.2 ps
     - clock-to-output 700.4 ps at SS as timed, no lower bound at FF

Hold at FF binds. A real FF view may ask at most 66.5 ps of hold on ``ce_in``
(at ``g_phase[3].u_amam_ram``), against the 50 ps of the kit's view.
Setup at SS leaves over 300 ps on every input.

The read-data limit includes the derate. Under the 5% derate of the other
cells, a real SS view may take up to 667.1 ps from ``clk`` to ``rd_out``. At FF
the read paths meet hold with no clock-to-output at all, so a real FF view
sets no lower bound.

The SRAM clock pins join the register tree after it is built. In run 17 they
see the clock 41.5 to 61.7 ps after the mean register arrival at SS, and 24.1
to 41.9 ps after it at FF. A real view with another
clock pin load moves that arrival. A later clock at the macro takes from the
input hold and read-data setup slacks above, and adds to the other two.

Spare cells
-----------

The layout holds 216 spare cells in 18 islands for a metal-only change, each
island with its own tie cell. They are added after scan stitching and before
detailed placement, so they are in no scan chain and are legalized with the
other cells. The specification derives the mix and the count. The figures
below are from layout run 17, with masters, counts and places read from its
legalized DEF (``build/backend/final.def``).

.. list-table::
   :header-rows: 1

   * - Master
     - Count
     - Area (um2)
   * - ``INVx1_ASAP7_75t_L``
     - 36
     - 1.57
   * - ``NAND2x1_ASAP7_75t_L``
     - 36
     - 3.15
   * - ``NOR2x1_ASAP7_75t_L``
     - 36
     - 3.15
   * - ``AOI22x1_ASAP7_75t_L``
     - 18
     - 2.62
   * - ``OAI22x1_ASAP7_75t_L``
     - 18
     - 2.62
   * - ``AO22x1_ASAP7_75t_L``
     - 18
     - 2.36
   * - ``XOR2x1_ASAP7_75t_L``
     - 18
     - 3.15
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 36
     - 10.50
   * - Spare cells in all
     - 216
     - 29.13
   * - ``TIELOx1_ASAP7_75t_L`` (ties)
     - 18
     - 0.79

The spares take 0.76% of the standard-cell area of run 17 (3,833.6 um2 by
sign-off's placement check, taps and fill aside) and 0.22% of the core
(13,256.5 um2). With their tie cells they take 29.92 um2, or 0.78% of the
cell area, and 234 of the 26,271 placed cells.

Once legalized, each island spans 2.9 to 3.8 um in two to six rows.
Legalization moved no spare cell more than 0.9 um from its place in the
spare list.

.. list-table::
   :header-rows: 1

   * - Island
     - Serves
     - x (um)
     - y (um)
   * - ``apb``
     - APB bridge, north of the band
     - 4.2 to 7.5
     - 77.2 to 78.0
   * - ``control``
     - registers and transmit control
     - 12.7 to 16.0
     - 75.3 to 76.1
   * - ``control_south``
     - control and bridge registers south of the band
     - 35.9 to 39.4
     - 21.3 to 22.4
   * - ``table_0`` to ``table_3``
     - table access, below each pair's channel
     - 16.8, 53.8, 90.3, 127.4, each 3.3 to 3.6 wide
     - 21.3 to 23.0
   * - ``output_0`` to ``output_3``
     - window compare and output registers of each quarter
     - 24.5, 50.1, 83.6, 119.3, each 3.6 to 3.7 wide
     - 3.5 to 5.1
   * - ``predistort``
     - predistortion arithmetic
     - 65.8 to 69.5
     - 19.2 to 20.3
   * - ``segment``
     - segmentation and pointer
     - 59.2 to 62.3
     - 12.4 to 13.8
   * - ``phase_interp``
     - phase interpolator
     - 97.3 to 100.8
     - 12.2 to 13.5
   * - ``phase_out``
     - phase delay and ``pm_phase`` registers at the east pins
     - 140.5 to 143.3
     - 12.2 to 13.0
   * - ``branch_west``, ``branch_centre``, ``branch_east``
     - multiplier band, coefficient loading and valid gating
     - 38.0, 70.5, 101.0, each 3.5 to 3.8 wide
     - 72.6 to 79.4

Half of the placed cells outside the SRAM band lie within 10.5 um of an
island's centre and 90% within 19.3 um (Manhattan distance, run 17). Cells
inside the band are up to 47.9 um from the nearest island.

For a metal-only change, note the following:

* Cells are named ``spare_ISLAND_N``. N counts the mix in order: 0 and 1
  ``INVx1``, 2 and 3 ``NAND2x1``, 4 and 5 ``NOR2x1``, 6 ``AOI22x1``, 7
  ``OAI22x1``, 8 ``AO22x1``, 9 ``XOR2x1``, 10 and 11 ``DFFHQNx1``. The tie
  cell is ``spare_ISLAND_tie`` on net ``spare_ISLAND_low``. The layout flow
  writes the list, with each cell's place before legalization, to
  ``build/layout/spares.txt``.
* Gates, tie cells and tie nets are marked dont_touch in the database, so
  the mark must be cleared before a pin is moved. The spare flops are not
  marked.
* The spare flops are plain flops with their clock pin tied low. A register
  bit built from one needs its clock pin moved to a ``core_clk`` leaf net
  near it, and it will not be in a scan chain.
* Until they are used, the spare flops are unclocked registers with no
  fanout, and the spare gates drive nothing. The timing views and the
  routed netlist carry them as such.

Release 1.1
-----------

Release 1.1 adds ``STATUS.underrun`` (the interface note gives its behaviour)
as a metal-only ECO on release 1.0's routed database, so the base layers of
both releases are the same. Its views are built beside release 1.0's in
``build/eco/backend``, and its LEF and Liberty are committed in
``views/1.1/``. The LEF equals release 1.0's apart from its first line, so the
pins, obstructions and reserved tracks are unchanged. The timing views are
written from release 1.1's own extraction. At SS and TT every value lies
within 0.6 ps of release 1.0's (compared line by line). The FF view holds its
tables in another order and was not compared value by value.

Eleven spare cells of three islands build the flag. The ECO changed no cell,
only connections and wires.

.. list-table::
   :header-rows: 1

   * - Island
     - Used
     - Left
   * - ``table_2``
     - ``_0`` INVx1, ``_4`` and ``_5`` NOR2x1, ``_6`` AOI22x1, ``_10``
       DFFHQNx1 (the flag)
     - ``_1`` INVx1, ``_2`` and ``_3`` NAND2x1, ``_7`` OAI22x1, ``_8``
       AO22x1, ``_9`` XOR2x1, ``_11`` DFFHQNx1
   * - ``branch_west``
     - ``_0`` and ``_1`` INVx1, ``_2`` NAND2x1, ``_4`` NOR2x1, ``_8`` AO22x1
     - ``_3`` NAND2x1, ``_5`` NOR2x1, ``_6`` AOI22x1, ``_7`` OAI22x1, ``_9``
       XOR2x1, ``_10`` and ``_11`` DFFHQNx1
   * - ``branch_centre``
     - ``_0`` INVx1
     - the other eleven
   * - the other 15 islands
     - none
     - all 180

So 205 of the 216 spares are left, 33 of them flops. The used gates keep
their dont_touch mark, and the unused inputs of every island stay on its
tie net.

The masks that changed are M2 to M5 and V1 to V4, eight in all, by an XOR of
each GDS layer of the two releases (``scripts/compare_gds_layers``). M1 and
everything from V5 up are unchanged, so the top's M7 reservation, the M9
supply pins and the power grid are those of release 1.0.

The flag's flop is not in a scan chain, and the scan description of release
1.1 equals release 1.0's. ATPG cannot load or observe the flag, so its logic
is tested only by function. Bit 3 of ``response_data``, which is scanned,
captures the flag's value in a read of ``STATUS``, so a pattern that captures
that register with the ``STATUS`` address and ``EXECUTE`` loaded must treat
the bit as unknown.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade: release 1.1's function with ``core_clk`` at
833 ps, laid out again on all layers in release 1.0's outline. Its views are
built in ``build/grade/backend/views`` by ``make grade-views``, and its LEF and
Liberty are committed in ``views/2.0/``. The LEF equals release 1.0's apart
from its first line, so the pins, pin order, obstructions, M9 supply pins and
reserved M7 tracks are unchanged, and the block drops into the same place.

What changes for the top between 1.1 and 2.0:

* ``core_clk`` runs at 833 ps at SS. The port delays outside the block stay
  as they are (400 ps into ``dfe_*``, 355 ps out of ``pa_*`` and 445 ps out of
  ``pm_*``), so the block keeps 56 ps less of each period. Crossings inside the
  block are bounded to 833 ps.
* The timing views are release 2.0's own, written from its extraction with the
  top's wires on the reserved tracks, one corner a session. The clock reaches
  the port registers at 235.1 ps at SS, 175.9 ps at TT and 142.3 ps at FF on
  average, against release 1.0's insertion of 238.0, 176.0 and 143.7 ps at the
  latest register, so a top balanced to release 1.1 must be balanced again to
  the new views.
* Power on the workload is higher (below), and the drop split is unchanged:
  the block's own check reads 1.23% on ``VSS``, inside its 1.67% share, so the
  top keeps 0.33% of each rail.
* The underrun flag is an ordinary register of the netlist, in scan chain 3.
  The chains hold 4,075 flops (570 in each of chains 0 to 6, 85 in chain 7),
  and the scan description is release 2.0's own.
* The 216 spare cells are unused and lie at release 2.0's own places, by the
  same rules and with the same names as release 1.0's. Release 1.1's ECO
  script does not apply, since the flag is already built.
* Every mask is new. Release 2.0 has M5 straps every 2.7 um and M7 straps
  every 2.688 um in its core grid, where release 1.0 has 5.4 and 5.376 um. The
  M8 and M9 straps and the supply pins are release 1.0's.

Power at TT with the SRAM addition, from ``make power-groups`` on the
workload's activity (whole run, as sign-off takes it), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (run 17)
     - Release 2.0 (run 22)
   * - Clock tree
     - 2.00
     - 2.32
   * - Registers
     - 2.97
     - 3.16
   * - Combinational logic
     - 1.80
     - 1.88
   * - SRAMs, view
     - 25.25
     - 26.89
   * - SRAMs, added (1.5 and 1.6 mW each)
     - 12.00
     - 12.80
   * - Total
     - 44.03
     - 47.04

While transmitting (the steady stream of the workload) release 2.0 takes
61.05 mW, against 57.00 mW. Release 1.1's figures are run 17's, which its ECO
left unchanged in sign-off's power check (43.96 mW for both).

The drop split at release 2.0's power, with 1.6 mW on each SRAM:

.. list-table::
   :header-rows: 1

   * - Analysis (run 22)
     - Power
     - ``VDD``
     - ``VSS``
     - Left to the top
   * - ``make grade-ir-drop`` at TT, 0.70 V, the timer's default activity
     - 88.7 mW
     - 1.18% (8.27 mV)
     - 1.23% (8.62 mV)
     - 0.33% of each rail, as for release 1.1

The grade's SRAM budget, from ``make grade-sram-budget`` on run 22, is below.
Each slack is the lower of the block alone and the block with the top's wires.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup slack at SS
     - Hold slack at FF
     - Largest figure of a real view
   * - Address
     - 401.4 ps
     - 28.8 ps
     - setup 451.4 ps, hold 78.8 ps
   * - Write data
     - 223.9 ps
     - 33.3 ps
     - setup 273.9 ps, hold 83.3 ps
   * - Write enable
     - 428.9 ps
     - 35.7 ps
     - setup 478.9 ps, hold 85.7 ps
   * - Chip enable
     - 427.9 ps
     - 16.2 ps
     - setup 477.9 ps, hold 66.2 ps
   * - Read data
     - 394.9 ps
     - 204.1 ps
     - clock-to-output 634.7 ps at SS as timed, no lower bound at FF

Hold on ``ce_in`` at FF binds, as in release 1.0: a real FF view may ask at
most 66.2 ps. Under the 5% derate of the other cells a real SS view may take
up to 604.4 ps from ``clk`` to ``rd_out``. The SRAM clock pins see the clock
48.8 to 64.8 ps after the mean register arrival at SS and 27.6 to 39.7 ps
after it at FF. These figures rest on the typical-only view and are
estimates.

Release 3.0
-----------

Release 3.0 is release 1.1's function at 889 ps in a smaller slot: a die of
132.732 x 82.89 um (11,002.2 um2), against 147.852 x 93.15 um. The ports and
the order of the pins along each edge are release 1.0's, but every pin
position, the outline and every mask are new, so the top places it as a new
block. Its views are built in ``build/compact/backend/views`` by ``make
compact-views``, and its LEF and Liberty are committed in ``views/3.0/``.

Pins
~~~~

The pins have release 1.0's shapes and layers. The ``pa_*`` pins sit at an
exact pitch of 0.240 um (five M5 tracks), centred on the south edge, so that
the PA array driver of the compact part can be drawn to one pitch. The other
edges place their pins relative to the SRAM band as in release 1.0. Positions
are pin centres in um from the die's lower-left corner, from the LEF of
layout run 24.

.. list-table::
   :header-rows: 1
   :widths: 8 8 36 24 24

   * - Edge
     - Layer
     - Pins and order
     - First pin
     - Last pin
   * - South
     - M5
     - ``pa_word`` in slot order from west to east, then ``pa_valid``, at
       exactly 0.240 um (table below)
     - ``pa_word[0]``, x 2.988
     - ``pa_valid``, x 129.708
   * - North
     - M5
     - ``dfe_valid``, then ``dfe_amp[0]`` to ``dfe_amp[11]`` from west to east
     - ``dfe_valid``, x 47.772
     - ``dfe_amp[11]``, x 71.868
   * - North
     - M5
     - ``dfe_phase[0]`` to ``dfe_phase[13]`` from west to east
     - ``dfe_phase[0]``, x 99.948
     - ``dfe_phase[13]``, x 124.188
   * - East
     - M4
     - ``pm_phase[0]`` to ``pm_phase[55]`` from south to north, then
       ``pm_valid``
     - ``pm_phase[0]``, y 3.180
     - ``pm_valid``, y 15.324
   * - West
     - M4
     - ``scan_en``, ``test_mode``, then ``scan_in[i]`` and ``scan_out[i]``
       for chains 0 to 6 in turn from south to north
     - ``scan_en``, y 5.388
     - ``scan_out[6]``, y 15.132
   * - West
     - M6
     - ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n`` from south to
       north, just north of the SRAM band
     - ``core_clk``, y 62.928
     - ``apb_rst_n``, y 65.936
   * - West
     - M4
     - ``scan_in[7]``, ``scan_out[7]``, then the APB pins in release 1.0's
       order, each bus from bit 0
     - ``scan_in[7]``, y 67.500
     - ``apb_pslverr``, y 79.740

Slot ``4*m + k`` carries ``pa_word[132*k + m]`` as in release 1.0, and
``pa_valid`` follows slot 527. The table below gives every ``pa_*`` pin's x.
It is written by ``make compact-pin-table`` (``scripts/pa_pin_table``) from
the die width and the pitch, with the middle pin (slot 264) on the M5 track
nearest the edge's centre, and the floorplan check holds the placed DEF and
the built LEF to it (``make compact-check-floorplan``, ``make
compact-check-pins``).

.. include:: pa_pins_3_0.rst

The supply pins are M9 straps 1.6 um wide on release 1.0's 10.8 um pitch and
offsets, 13 for each net, ``VSS`` from x 2.28 um and ``VDD`` from x 5.88 um
(left edges), from y 1.071 um to about 82.4 um. The top owns 692 M7 tracks,
every third from x = 0.016 um at a pitch of 0.192 um, all free of the block.

What changes for the top
~~~~~~~~~~~~~~~~~~~~~~~~

* A new outline and new pin positions on every edge, with the same ports, the
  same edges and layers and the same order along each edge.
* The timing views are release 3.0's own, one corner a session, from its
  extraction with the top's wires on the reserved tracks. The clock reaches
  the port registers at 232.6 ps at SS, 175.4 ps at TT and 143.4 ps at FF on
  average (latest register 241.4, 179.9 and 147.6 ps).
* The grid has release 2.0's M5 and M7 pitches (2.7 and 2.688 um). The
  block's own drop check, at TT with the timer's default activity and 1.5 mW
  on each SRAM (73.66 mW), reads 0.78% on ``VDD`` and 0.84% on ``VSS``. We
  restate the block's share of the 2% as 0.85% of each rail, which leaves
  the top 1.15%, more than the 0.33% of releases 1.0 to 2.0. The block's M9
  straps are shorter but carry the same current in a smaller area, so the
  top's drop to them must be judged for the new place.
* The underrun flag is an ordinary register, in scan chain 5. The chains hold
  4,075 flops (570 in each of chains 0 to 6, 85 in chain 7, which is
  inverted), and the scan description is release 3.0's own.
* The 216 spare cells are unused, in 18 islands with release 1.0's names,
  placed by the same rules. Release 1.1's ECO script does not apply.

Power at TT on the workload's activity with 1.5 mW added to each SRAM, from
``make compact-power-groups`` on run 24, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (run 17)
     - Release 3.0 (run 24)
   * - Clock tree
     - 2.00
     - 1.97
   * - Registers
     - 2.97
     - 2.98
   * - Combinational logic
     - 1.80
     - 1.78
   * - SRAMs, view
     - 25.25
     - 25.25
   * - SRAMs, added
     - 12.00
     - 12.00
   * - Total
     - 44.03
     - 43.97

The SRAM budget of run 24, from ``make compact-sram-budget``, each slack the
lower of the block alone and the block with the top's wires:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup slack at SS
     - Hold slack at FF
     - Largest figure of a real view
   * - Address
     - 449.2 ps
     - 32.5 ps
     - setup 499.2 ps, hold 82.5 ps
   * - Write data
     - 445.6 ps
     - 28.7 ps
     - setup 495.6 ps, hold 78.7 ps
   * - Write enable
     - 477.3 ps
     - 27.5 ps
     - setup 527.3 ps, hold 77.5 ps
   * - Chip enable
     - 479.7 ps
     - 17.6 ps
     - setup 529.7 ps, hold 67.6 ps
   * - Read data
     - 467.3 ps
     - 193.1 ps
     - clock-to-output 673.5 ps at SS under the 5% derate

Hold on ``ce_in`` at FF binds: a real FF view may ask at most 67.6 ps. These
figures rest on the typical-only view and are estimates.

Release 3.1
-----------

Release 3.1 is release 3.0 with lower leakage. Data path cells of release
3.0's routed layout moved to higher threshold flavors (SLVT to LVT, LVT to
RVT), and nothing else changed: every cell keeps its place and size, and
every wire, via, pin and supply strap stays. The top places release 3.1
exactly where it places release 3.0. Its views are built in
``build/leakage/backend/views`` by ``make leakage-views``, and its LEF and
Liberty are committed in ``views/3.1/``.

What changes for the top
~~~~~~~~~~~~~~~~~~~~~~~~

* The LEF is release 3.0's but for its first line and two obstructions that
  cover the die on the RVTN and RVTP layers. The abstract obstructs every
  device layer that the block's cells use, and the block now has RVT cells.
  Pins, the outline, the M7 reservation and the M9 straps are unchanged.
* The GDS differs from release 3.0's only on the SLVT and LVT implant layers
  (97/0 and 98/0) and in the names of the cells it references. RVT cells
  carry no implant layer.
* The scan description, the spares, the drop budget and the pin table are
  release 3.0's. The block's own drop check reads 0.74% on ``VDD`` and 0.80%
  on ``VSS`` (release 3.0: 0.78% and 0.84%), inside the 0.85% share.
* The Liberty views carry timing only, as before. The block's leakage is
  given below for the top's power budget.
* The constraints as the top receives them (``pacg_func.sdc``) name another
  register as the reference of the ``core_clk`` port budgets, the one whose
  clock arrival is nearest the mean
  (``g_phase[0].u_branch.product_high[3][1]``), since the flops' lighter clock
  pins move their arrivals by a few tenths of a ps.

The timing views are new. The clock tree keeps its flavor, so the clock
reaches the port registers at 232.5 ps at SS, 175.3 ps at TT and 143.3 ps at
FF on average, within 0.1 ps of release 3.0. The data paths behind the ports
are slower, so the latest output leaves later and inputs must arrive
earlier, each still within the port budgets. Hold at the inputs asks less
than before. Delays below are at the tables' smallest load and slew, and
constraints are the tables' largest entry.

.. list-table::
   :header-rows: 1

   * - Liberty figure, latest bit of the bus, ps
     - SS, 3.0 / 3.1
     - FF, 3.0 / 3.1
   * - ``pa_word`` clock to output
     - 324.7 / 372.0
     - 193.5 / 208.5
   * - ``pm_phase`` clock to output
     - 305.9 / 345.0
     - 183.7 / 196.2
   * - ``apb_prdata`` clock to output
     - 319.1 / 401.9
     - 156.0 / 177.5
   * - ``dfe_amp`` setup
     - 36.9 / 104.2
     - 11.4 / 34.4
   * - ``dfe_amp`` hold
     - 153.1 / 120.8
     - 102.7 / 93.0

Power on the workload's activity, from ``make leakage-power-groups`` and
``make compact-power-groups`` (runs 25 and 24), in mW. The SRAM figures are
estimates from the typical-only view, with 1.5 mW added to each SRAM.

.. list-table::
   :header-rows: 1

   * - Group
     - TT, 3.0 / 3.1
     - SS, 3.0 / 3.1
   * - Clock tree
     - 1.965 / 1.956
     - 1.594 / 1.586
   * - Registers
     - 2.977 / 2.890
     - 2.530 / 2.335
   * - Combinational logic
     - 1.775 / 1.622
     - 1.894 / 1.446
   * - SRAMs, view and added
     - 37.253 / 37.253
     - 37.253 / 37.252
   * - Total
     - 43.970 / 43.720
     - 43.271 / 42.620
   * - Standard cells' leakage
     - 0.0712 / 0.0240
     - 0.5510 / 0.2104

The standard cells leak 66% less at TT and 62% less at SS. The higher
threshold cells also draw 0.2 mW less internal and switching power at TT,
from their smaller input capacitance and internal power tables.

The SRAM budget changes, since the paths into the macros are slower. From
``make leakage-sram-budget`` on run 25, each slack the lower of the block
alone and the block with the top's wires, with release 3.0's figures of a
real view in brackets:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup slack at SS
     - Hold slack at FF
     - Largest figure of a real view
   * - Address
     - 314.3 ps
     - 61.4 ps
     - setup 364.3 ps (499.2), hold 111.4 ps (82.5)
   * - Write data
     - 308.5 ps
     - 55.9 ps
     - setup 358.5 ps (495.6), hold 105.9 ps (78.7)
   * - Write enable
     - 355.5 ps
     - 48.4 ps
     - setup 405.5 ps (527.3), hold 98.4 ps (77.5)
   * - Chip enable
     - 360.1 ps
     - 35.5 ps
     - setup 410.1 ps (529.7), hold 85.5 ps (67.6)
   * - Read data
     - 451.6 ps
     - 195.3 ps
     - clock-to-output 658.4 ps at SS under the 5% derate (673.5)

A real SS view may ask at most 358.5 ps of setup on write data, about 137 ps
less than for release 3.0, and a real FF view up to 85.5 ps of hold on
``ce_in``. These figures rest on the typical-only view and are estimates.

Release 4.0
-----------

Release 4.0 is release 1.1's function at 889 ps in release 3.0's slot, with
one ``fakeram_256x64`` a phase in place of two ``fakeram7_256x32``, laid out
again on all layers and ending with release 3.1's threshold swap. The top
places it exactly where it places release 3.0. Its views are built in
``build/wide/swap/backend/views`` by ``make wide-swap-views``, and its LEF and
Liberty are committed in ``views/4.0/``.

What changes for the top
~~~~~~~~~~~~~~~~~~~~~~~~

* Nothing in the pins or the outline. Every signal pin is placed where
  release 3.0's LEF has it, on the same layer, and ``make wide-lef-slot``
  finds the LEF's outline and 725 pins equal to release 3.0's, shape for
  shape. The M7 reservation and the M9 straps are release 3.0's.
* The LEF equals release 3.1's but for its first line. The abstract
  obstructs M1 to M8 and every device layer over the whole die, apart from
  the pins, so the macros' new places (four 16.72 x 42 um macros at x =
  17.003, 49.646, 82.289 and 114.932 um, y = 19.44 um, all upright) do not
  show in it, and the top routes over the block only on the M7 tracks left
  to it, as before.
* A table write takes 4 wait states at the nominal clocks in place of 3 or 4,
  because the core reads the word that holds the entry, replaces its half
  and writes it back (N = 6 ``core_clk`` edges). Register accesses and table
  reads are unchanged. The interface description gives the wait states.
* The drop share is restated below, since the macros now draw their current
  at four places.
* The Liberty views give the block's leakage at each corner (below), and new
  timing.
* The constraints as the top receives them (``pacg_func.sdc``) name
  ``g_phase[2].u_branch.product[2][18]`` as the reference of the
  ``core_clk`` port budgets and ``u_apb_bridge.request_data[23]`` for
  ``apb_clk``.

The timing views are new. The clock reaches the port registers at 233.7 ps
at SS, 175.7 ps at TT and 143.3 ps at FF on average (release 3.1: 232.5,
175.3 and 143.3 ps). Delays below are at the tables' smallest load and slew,
and constraints are the tables' largest entry.

.. list-table::
   :header-rows: 1

   * - Liberty figure, latest bit of the bus, ps
     - SS, 3.0 / 3.1 / 4.0
     - FF, 3.0 / 3.1 / 4.0
   * - ``pa_word`` clock to output
     - 324.7 / 372.0 / 380.2
     - 193.5 / 208.5 / 213.0
   * - ``pm_phase`` clock to output
     - 305.9 / 345.0 / 345.3
     - 183.7 / 196.2 / 192.4
   * - ``apb_prdata`` clock to output
     - 319.1 / 401.9 / 369.7
     - 156.0 / 177.5 / 176.2
   * - ``dfe_amp`` setup
     - 36.9 / 104.2 / 117.3
     - 11.4 / 34.4 / 40.0
   * - ``dfe_amp`` hold
     - 153.1 / 120.8 / 125.2
     - 102.7 / 93.0 / 94.7

Each Liberty view gives the block's leakage at its corner as
``cell_leakage_power``, with a comment that ``scripts/liberty_leakage``
added it from the flow's power report of that corner: 0.738 mW at SS, 0.541
mW at TT and 0.530 mW at FF. Each includes the four SRAMs' 0.516 mW from
their typical-only view, which is an estimate and the same at every corner.
The standard cells alone leak 222, 25 and 14 uW. The FF library is at a
lower temperature than TT, so its cells leak less.

Power on the workload's activity at TT, from ``make compact-power-groups``,
``make leakage-power-groups`` and ``make wide-swap-power-groups`` (runs 24,
25 and 27), in mW. Every SRAM figure is an estimate from the typical-only
view with the limit's power added to each macro: 1.5 mW to each of eight
256x32 macros, 6.16 mW to each of four 256x64 macros.

.. list-table::
   :header-rows: 1

   * - Group
     - 3.0
     - 3.1
     - 4.0
   * - Clock tree
     - 1.965
     - 1.956
     - 1.810
   * - Registers
     - 2.977
     - 2.890
     - 2.819
   * - Combinational logic
     - 1.775
     - 1.622
     - 1.645
   * - SRAMs, view
     - 25.253
     - 25.253
     - 12.635
   * - SRAMs, added
     - 12.000
     - 12.000
     - 24.640
   * - Total
     - 43.970
     - 43.720
     - 43.549

The SRAMs' view gives half the power for four macros, because its energy per
clock does not grow with the width, which no real memory does. That is not
a saving: a macro that reads twice the columns draws about twice the power,
and the drop analysis takes each 256x64 at 9.32 mW, twice a 256x32's 4.66 mW.
The standard cells draw 6.27 mW, 0.19 mW less than in release 3.1's layout.

The drop split is restated. With each macro's view power and 6.16 mW, the
block's own check reads 0.88% on ``VDD`` and 0.96% on ``VSS`` at TT with the
timer's default activity (81.1 mW), and sign-off 0.77% and 0.78% on the
workload, worst inside ``g_phase[3].u_table_ram.u_sram``. We restate the
block's share of the 2% as 1.0% of each rail, which leaves the top 1.0%,
less than the 1.15% of release 3.0. The macros' current now enters the grid
at four places of 16.72 um rather than eight of 8.36 um.

The SRAM budget from ``make wide-swap-sram-budget`` on run 27, each slack the
lower of the block alone and the block with the top's wires, with release
3.1's largest figure of a real view in brackets:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup slack at SS
     - Hold slack at FF
     - Largest figure of a real view
   * - Address
     - 304.6 ps
     - 59.7 ps
     - setup 354.6 ps (364.3), hold 109.7 ps (111.4)
   * - Write data
     - 9.5 ps
     - 36.3 ps
     - setup 59.5 ps (358.5), hold 86.3 ps (105.9)
   * - Write enable
     - 371.5 ps
     - 61.2 ps
     - setup 421.5 ps (405.5), hold 111.2 ps (98.4)
   * - Chip enable
     - 363.4 ps
     - 59.4 ps
     - setup 413.4 ps (410.1), hold 109.4 ps (85.5)
   * - Read data
     - 440.9 ps
     - 211.2 ps
     - clock-to-output 648.3 ps at SS under the 5% derate (658.4)

A real SS view may ask at most 59.5 ps of setup on ``wd_in``, against the
typical view's 50 ps. The table write's data comes from the data registers
through the half select and a chain of hold buffers in one cycle, and the
threshold swap slowed those buffers: the same paths kept 98.6 ps before the
swap. A real view with a larger setup time needs these paths kept out of the
swap or given a budget of their own. These figures rest on the typical-only
view and are estimates.

Releases 1.2, 2.1, 3.2 and 4.1
------------------------------

Each of these releases is the release before it (1.1, 2.0, 3.1 and 4.0) with
the reset gate of the register interface's bridge, and takes its place in
the top. An ECO on that release's routed database adds one ``AND5x1`` cell in
place of fill cells and routes its six nets again, and nothing else in the
layout changes. The views are built in ``build/gate_1_2``, ``build/gate_2_1``,
``build/gate_3_2`` and ``build/gate_4_1`` (``backend/views``) by
``make gate-R-views``, and the LEF and Liberty are committed in
``views/1.2``, ``views/2.1``, ``views/3.2`` and ``views/4.1``.

What changes for the top:

* Nothing in the pins, the outline or the abstract. Each LEF equals the one
  of the release it mends but for its first line.
* In the Liberty views the setup of ``apb_psel`` grows by the new gate's
  delay, 41 ps at SS in release 1.2 and 47 ps in release 4.1 (22 to 24 ps
  at FF), well inside the APB budget of 2.5 ns.
* The clock ratio needs no upper limit, and the ``apb_clk`` period must be
  at least 1.5 ``core_clk`` periods (Clocks).
* A transfer started right after an APB reset of any width is taken at the
  seventh ``apb_clk`` edge and executed once.

Known limits
------------

* The eight ``fakeram7_256x32`` macros (8.36 x 42 um) have a typical-only
  Liberty view. Timing at SS and FF uses that view with a 10% derate, so
  setup and hold into and out of the macros are estimates. So are their
  power, the view's figure with 1.5 mW added to each, and the drop that rests
  on it. No port path passes through them, because every port is registered.
* The kit's simulation model of the SRAM ORs each write into the old word, so
  chip-level simulation must use the project's model behind
  ``pacg_table_ram``, which stores the written word.
* With the top's wires on the reserved tracks, hold at FF keeps 6.0 ps and
  setup at SS 17.2 ps by the flow's extraction (run 17). Hold stands at the
  ECO's margin of 6 ps and no further.
* The clock tree check bounds the insertion at 250 ps, the planned 237 ps at
  SS with 5% margin. Run 17 reaches 238.0 ps at SS. A tree with a seventh
  level adds 30 to 38 ps at SS and fails the check.
