PA array code generator interface
=================================

The ``pacg`` block takes one polar sample per ``core_clk`` cycle from the
digital front end (DFE) and returns, for every accepted sample, four 132-bit
unit-cell codes for the PA array driver and four 14-bit phase words for the
phase modulator. Coefficients, enables and the predistortion tables are set
over an APB4 interface on ``apb_clk``, which is asynchronous to ``core_clk``.

This note gives what a testbench or an integrator can see at the ports and in
the registers. The arithmetic is in the PA array code generator specification,
which this note follows. Where the specification leaves an outcome open we say
so, and the last section lists those points.

Ports
-----

Every functional port is registered inside the block, so no path runs from an
input port to an output port.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 14 14 8 8

   * - Port
     - Dir
     - Width
     - Clock
     - Outside delay
     - Load
     - Edge
   * - ``core_clk``
     - in
     - 1
     - clock, 889 ps
     -
     -
     - west
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - bounded, 889 ps
     -
     - west
   * - ``dfe_valid``
     - in
     - 1
     - ``core_clk``
     - 400 ps
     -
     - north
   * - ``dfe_amp``
     - in
     - 12
     - ``core_clk``
     - 400 ps
     -
     - north
   * - ``dfe_phase``
     - in
     - 14
     - ``core_clk``
     - 400 ps
     -
     - north
   * - ``pa_word``
     - out
     - 528
     - ``core_clk``
     - 355 ps
     - 2 fF
     - south
   * - ``pa_valid``
     - out
     - 1
     - ``core_clk``
     - 355 ps
     - 2 fF
     - south
   * - ``pm_phase``
     - out
     - 56
     - ``core_clk``
     - 445 ps
     - 6 fF
     - east
   * - ``pm_valid``
     - out
     - 1
     - ``core_clk``
     - 445 ps
     - 6 fF
     - east
   * - ``apb_clk``
     - in
     - 1
     - clock, 5 ns
     -
     -
     - west
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous
     - 2.5 ns (see below)
     -
     - west
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - 2.5 ns
     -
     - west
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - 2.5 ns
     -
     - west
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - 2.5 ns
     -
     - west
   * - ``apb_pstrb``
     - in
     - 4
     - ``apb_clk``
     - 2.5 ns
     -
     - west
   * - ``apb_pprot``
     - in
     - 3
     - ``apb_clk``
     - 2.5 ns (ignored)
     -
     - west
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - 2.5 ns
     - 4 fF
     - west
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - 2.5 ns
     - 4 fF
     - west
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - 2.5 ns
     - 4 fF
     - west
   * - ``scan_en``
     - in
     - 1
     - static, 0 in ``func``
     - 5 ns in ``shift``
     -
     - west
   * - ``test_mode``
     - in
     - 1
     - static, 0 in ``func``
     - 5 ns in ``shift``
     -
     - west
   * - ``scan_in``
     - in
     - 8
     - ``shift`` only
     - 5 ns
     -
     - west
   * - ``scan_out``
     - out
     - 8
     - ``shift`` only
     - 5 ns
     - 4 fF
     - west

Bit ``132*k + m`` of ``pa_word`` is physical cell ``m`` of phase ``k``, and
phase word ``k`` is ``pm_phase[14*k +: 14]``. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 shift on ``core_clk`` and
chain 7 on ``apb_clk``. In ``func`` mode ``scan_out`` has no function. The RTL
ties it low, and the stitched netlist drives it from the last flop of each
chain. In ``func`` mode the scan ports have no budget, and the constraints
bound them by one ``core_clk`` period with no hold check, as for the resets.

Timing budgets
~~~~~~~~~~~~~~

The outside delay is the largest delay that the neighbour takes, and the
smallest is 0 on every port. Budgets count from the mean arrival of the
port's clock at the registers on port paths, and those registers must sit
within 30 ps of that mean at every corner. Every input is driven by
``BUFx4_ASAP7_75t_L``.

With 27 ps of setup uncertainty the block keeps the following share of each
period. The 5% OCV derates of sign-off come out of this share.

.. list-table::
   :header-rows: 1

   * - Ports
     - Period
     - Outside
     - Inside the block
   * - ``dfe_*`` to the input registers
     - 889 ps
     - 400 ps
     - 462 ps
   * - output registers to ``pa_*``
     - 889 ps
     - 355 ps
     - 507 ps
   * - output registers to ``pm_*``
     - 889 ps
     - 445 ps
     - 417 ps
   * - ``apb_*`` in and out
     - 5 ns
     - 2.5 ns
     - 2.473 ns
   * - every port in ``shift``
     - 10 ns
     - 5 ns
     - 4.973 ns

Hold is checked against the same mean arrival with a minimum outside delay of
0 and 8 ps of uncertainty.

``core_rst_n`` and every crossing between the two clocks are not timed
against a clock. Their paths are bounded to 889 ps instead. ``apb_rst_n`` and
``apb_clk`` also match the ``apb_*`` budget of the locked limits. The reset is
asserted asynchronously and released through a synchronizer, so its 2.5 ns
budget only bounds the path to that synchronizer.

Sample stream
-------------

* A sample is accepted at a ``core_clk`` edge where ``dfe_valid`` is 1 and the
  transmit state before that edge is ``active``. In every other case
  ``dfe_amp`` and ``dfe_phase`` are ignored. There is no back pressure.
* The group of an accepted sample leaves exactly 11 edges later (``PARAM.L``)
  on ``pa_word`` and ``pm_phase`` together, with ``pa_valid`` and
  ``pm_valid`` set. This gives four output samples per cycle.
* In every other cycle ``pa_word``, ``pm_phase`` and both valids are zero.
  ``pa_valid`` equals ``pm_valid`` in every cycle, reset included.

Registers
---------

Registers are 32 bits wide at word addresses in a 4 KB space. Bits that are
not listed read as zero and ignore writes. A register write updates the byte
lanes whose ``apb_pstrb`` bit is set, and a read ignores ``apb_pstrb``.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
   * - 0x000
     - ``TX_CTRL``
     - read and write at any time
     - 0x0000_0000
   * - 0x004
     - ``STATUS``
     - read only
     - 0x0000_0001
   * - 0x008
     - ``CONFIG``
     - read and write in ``idle`` only
     - 0x0000_0902 (``TAPS`` = 5)
   * - 0x00C
     - ``PARAM``
     - read only
     - 0x0000_0B05 (``TAPS`` = 5)
   * - 0x100 + 0x20*k + 4*t
     - ``COEF[k][t]``, k = 0 to 3, t < ``TAPS``
     - read and write in ``idle`` only
     - 0x0000_0000
   * - 0x800 + 4*i
     - ``AMAM[i]``, i = 0 to 255
     - read and write in ``idle`` only
     - not reset
   * - 0xC00 + 4*i
     - ``AMPM[i]``, i = 0 to 255
     - read and write in ``idle`` only
     - not reset

Every other address is unmapped. This includes 0x010 to 0x0FC, coefficient
addresses with ``t >= TAPS``, 0x180 to 0x7FC and any address with
``apb_paddr[1:0]`` not zero.

.. list-table:: Fields
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - ``TX_CTRL``
     - 0
     - ``tx_enable``
     - 0
     - 1 starts transmission from ``idle``, 0 stops it
   * - ``STATUS``
     - 0
     - ``idle``
     - 1
     - one hot with the two bits below
   * - ``STATUS``
     - 1
     - ``active``
     - 0
     - samples are accepted
   * - ``STATUS``
     - 2
     - ``draining``
     - 0
     - the groups in flight are leaving
   * - ``STATUS``
     - 3
     - ``underrun``
     - 0
     - a gap in the stream since this transmission started (release 1.1)
   * - ``CONFIG``
     - 0
     - ``dpd_enable``
     - 0
     - predistortion tables in use
   * - ``CONFIG``
     - 1
     - ``dwa_enable``
     - 1
     - rotation in use
   * - ``CONFIG``
     - 5:4
     - ``read_copy``
     - 0
     - table copy returned by table reads
   * - ``CONFIG``
     - 12:8
     - ``phase_delay``
     - ``2*TAPS - 1``
     - G, legal from 3 to ``4*TAPS - 1``
   * - ``PARAM``
     - 3:0
     - ``TAPS``
     - ``TAPS``
     - interpolator taps per branch
   * - ``PARAM``
     - 15:8
     - ``L``
     - 11
     - latency in ``core_clk`` cycles
   * - ``COEF[k][t]``
     - 11:0
     - coefficient
     - 0
     - two's complement, 11 fraction bits
   * - ``AMAM[i]``
     - 15:0
     - ``B``
     - none
     - base, unsigned, 4 fraction bits
   * - ``AMAM[i]``
     - 31:16
     - ``S``
     - none
     - slope, two's complement, 4 fraction bits
   * - ``AMPM[i]``
     - 15:0
     - ``B``
     - none
     - base, two's complement, 4 fraction bits
   * - ``AMPM[i]``
     - 31:16
     - ``S``
     - none
     - slope, two's complement, 4 fraction bits

Underrun flag
~~~~~~~~~~~~~

Release 1.1 adds ``STATUS.underrun``. Release 1.0 reads bit 3 of ``STATUS`` as
zero. The flag tells firmware, after a burst, whether the DFE stream had a
hole in it, so that the block put zero words on the PA array in the middle of
the burst.

* It is set at a ``core_clk`` edge where a sample is accepted, when no sample
  was accepted at the edge before and the state before that edge was
  ``active``, and a sample was accepted at an earlier edge of the same
  transmission.
* Edges before the first accepted sample of a transmission never set it, so
  a DFE that starts late does not. Nor does a DFE that stops before
  ``tx_enable`` is cleared, because no sample follows the gap.
* It is sticky and read-only. It holds through the rest of the transmission,
  through ``draining`` and through ``idle``, so it is read after the burst.
* It clears at the edge that moves the state from ``idle`` to ``active``, the
  same edge at which ``STATUS`` first reads ``active``. It also clears on a
  core reset. An APB reset alone leaves it unchanged.

``STATUS`` still resets to 0x0000_0001, and a write to it still ends with
``apb_pslverr`` and changes nothing.

The field resets of ``CONFIG`` are read from its reset word. At ``TAPS`` = 3
and 5 the reset words of ``CONFIG`` are 0x0000_0502 and 0x0000_0902, and of
``PARAM`` 0x0000_0B03 and 0x0000_0B05.

A table write stores the word in all four copies and needs all four strobes.
In release 4.0 each copy holds an AM-AM entry and the AM-PM entry of the same
index in one word, and a table write replaces its half of that word and
keeps the other. A table read returns the copy that ``read_copy`` selects. The SRAMs are not
reset and keep their contents through a core reset. Their contents at power-up
are undefined and differ between copies, so every entry of both tables must be
written before ``dpd_enable`` is set. Coefficients and ``CONFIG`` return to
their reset values on a core reset and must be written again.

APB transfers
-------------

Responses
~~~~~~~~~

The block is an APB4 completer with one transfer in flight. ``apb_pready`` is
high for exactly one cycle at the end of each access phase, and
``apb_pslverr`` is high only together with it. ``apb_prdata`` is valid only
while ``apb_pready`` is high on a read that ends without error. ``apb_pprot``
is ignored.

A transfer ends with ``apb_pslverr`` and changes nothing in these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Example
   * - read or write of ``CONFIG``, a coefficient or a table entry while the
       state is not ``idle``
     - ``COEF[0][0]`` written while ``STATUS`` reads ``active``
   * - unmapped address
     - 0x010, 0x002, ``COEF[1][4]`` (0x130) at ``TAPS`` = 4
   * - write to a read-only register
     - ``STATUS`` or ``PARAM`` written with any strobes
   * - table write with a strobe low
     - ``AMAM[3]`` written with ``apb_pstrb`` = 0111 or 0000
   * - ``CONFIG`` write whose merged ``phase_delay`` is outside 3 to
       ``4*TAPS - 1``
     - 0x0000_0202, or lane 1 written with 0x10 at ``TAPS`` = 4
   * - core-in-reset flag set
     - a transfer whose access phase is sampled while the flag is set, which
       lasts until the fourth ``apb_clk`` edge after ``core_rst_n`` rises (see
       Resets)

A write with all strobes low to any other register that may be written at
that time ends without error and changes nothing. Every error except the last
is decided in the core, so those transfers pass the handshake as good ones do,
with the N given under Wait states.

Wait states
~~~~~~~~~~~

Each transfer crosses to ``core_clk`` and back over a four-phase request and
acknowledge handshake. The number of wait states is set by these stages:

#. The bridge raises the request at the ``apb_clk`` edge that ends the setup
   phase, if it is free.
#. Two ``core_clk`` synchronizer flops pass the request, which takes one to
   three ``core_clk`` periods.
#. The core executes the access in N ``core_clk`` cycles and raises the
   acknowledge.
#. Two ``apb_clk`` synchronizer flops pass the acknowledge. The first captures
   it at the first ``apb_clk`` edge after it rises, or at the next edge when
   it rises inside the setup window.
#. One more edge loads the read data, the error bit and ``apb_pready``, and
   drops the request. The requester samples ``apb_pready`` on the edge after.
#. Before the next transfer the bridge must see the acknowledge low again.
   The falling request and acknowledge pass the same synchronizers.

The acknowledge therefore rises N + 1 to N + 3 ``core_clk`` periods after the
request edge, and the number of wait states is two more than the count of
``apb_clk`` edges from the request edge to the edge that captures the
acknowledge. At 1.125 GHz and 200 MHz this gives:

.. list-table::
   :header-rows: 1

   * - Transfer
     - Wait states
     - ``apb_clk`` cycles from setup to completion
   * - bridge free, N = 1 or 2
     - 3
     - 5
   * - bridge free, N = 3 or 4
     - 3 or 4
     - 5 or 6
   * - bridge free, N = 5 to 7
     - 4
     - 6
   * - setup phase in the cycle after the previous completion
     - one more than the above
     -
   * - ended by the core-in-reset flag
     - 1
     - 3
   * - first transfer after ``apb_rst_n`` rises
     - taken at the seventh ``apb_clk`` edge after the rise, then as above
     -

Three wait states is the minimum. It is reached when the request crossing and
the access fit inside the first access cycle (N up to 2), so that only the
second acknowledge flop and the ``apb_pready`` register remain. The return to
zero adds one wait state to a transfer whose setup phase follows the previous
completion directly, because the acknowledge is seen low one edge after the
setup phase ends. With N up to 2, back-to-back transfers complete every six
``apb_clk`` cycles.

N counts ``core_clk`` edges from the one at which the request synchronizer
shows the request to the one that raises the acknowledge. It is 3 for a
register or coefficient access and for every access that the core refuses,
4 for a table write and 6 for a table read, so a refused table access can
complete one ``apb_clk`` cycle sooner than a good one. In
release 4.0 a table write reads the word that holds the entry and writes it
back with the new half, so its N is 6 and it takes 4 wait states at the
nominal clocks, as a table read does.
The core drops the acknowledge on the edge after it sees the request low, and
``apb_pready`` is a register loaded on the edge after the acknowledge
synchronizer shows high.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, followed by two plain flops. The core reset
passes one more register in each region. Logic behind these uses synchronous
reset, so both clocks must run while a reset is asserted. Edge counts below
are taken from the reset pin. When a reset rises inside the recovery window
of an edge, that edge may not count, so every release count can grow by one.

Each reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - ``core_rst_n`` alone
     - ``apb_rst_n`` alone
   * - ``dfe_*``
     - Ignored from the edge at which the reset reaches the state register (the
       fourth ``core_clk`` edge after the fall) until a new
       transmission starts. Samples still in flight then are lost.
     - Accepted as before.
   * - ``pa_*``, ``pm_*``
     - Zero from the fourth ``core_clk`` edge after the fall until
       the first group of a new transmission. A group in flight leaves whole
       before that edge or not at all.
     - Unchanged, transmission goes on.
   * - ``apb_pready``, ``apb_pslverr``
     - The core-in-reset flag is set by the third ``apb_clk`` edge after the
       fall and clears on the fourth after the rise. Every transfer whose
       access phase is sampled while it is set ends with ``apb_pslverr`` and
       changes nothing.
     - Low from the fourth ``apb_clk`` edge after the fall at the latest until
       the bridge leaves reset.
   * - ``apb_prdata``
     - Keeps its value (no reset).
     - Keeps its value (no reset).
   * - registers and tables
     - Registers return to their reset values and the state to ``idle``. The
       tables keep their contents.
     - Unchanged.

The fourth-edge bound for ``apb_rst_n`` is derived from the reset structure
(synchronizer output at once, two plain flops, then a synchronous reset). The
specification says only that the outputs are low while the APB side is in
reset.

First access after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Access
     - After ``core_rst_n`` rises
     - After ``apb_rst_n`` rises
   * - DFE sample on the first ``core_clk`` edge
     - Ignored, the state is ``idle`` with ``tx_enable`` at 0. The outputs
       stay zero.
     - Accepted if the state is ``active``.
   * - APB transfer whose setup phase ends on the first ``apb_clk`` edge
     - Ends with ``apb_pslverr`` and changes nothing. So does every transfer
       whose setup phase ends by the third edge. One whose setup phase ends on
       the fourth edge is taken in its access phase, once the flag has
       cleared, unless the release met the recovery window of the first edge.
       A transfer that starts later gets the normal response with registers
       at their reset values.
     - Waits with ``apb_pready`` low. The bridge takes it at the seventh edge
       (two edges for the reset synchronizer, two plain flops, and two for the
       acknowledge synchronizer, which resets to 1) and it then completes
       normally. In releases 1.0, 1.1, 2.0, 3.0, 3.1 and 4.0 this holds only
       for a reset held across two ``apb_clk`` edges or more. After a shorter
       one the bridge takes a transfer set up on the first or second edge at
       once, the core executes it, and it is executed again after the
       seventh edge.
   * - First ``STATUS`` read that completes
     - Returns 0x0000_0001. ``underrun`` is clear, whatever it was before the
       reset.
     - Returns the state and ``underrun`` as they stand. The flag of a burst
       before the APB reset is kept.

The core leaves reset on the fifth ``core_clk`` edge after the rise, waits
for the request to be seen low, and executes no request for 31 more
``core_clk`` cycles, so a request that waits for it executes on the 38th
``core_clk`` edge after the rise. In releases 1.0, 1.1, 2.0, 3.0, 3.1 and 4.0
a short core reset can end before the flag reaches the bridge, and a transfer
taken in that time is dropped with ``apb_pslverr`` when the flag rises, so the
guard keeps such a request from taking effect. The
first transfer after the flag clears can wait a few ``apb_clk`` cycles more
for the guard to end.

Where requests meet
-------------------

The bridge carries one transfer at a time and the core executes transfers in
bus order. Each is complete in the core when its acknowledge rises. Two
executions are at least four ``apb_clk`` periods apart (20 ns, more than 22
``core_clk`` cycles), because the acknowledge and the falling request and
acknowledge each pass a two-flop synchronizer before the next request. The
state changes only through ``TX_CTRL``, the end of draining and a core reset.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - table or coefficient access and transmit start
     - Ordered by the bus. An access before the ``TX_CTRL`` write is complete
       in all four copies before the state leaves ``idle``. One after it
       finds ``active`` and ends with ``apb_pslverr``.
   * - table or coefficient access and draining
     - Draining ends 12 ``core_clk`` edges (10.7 ns) after the ``TX_CTRL``
       write executes, sooner than the next access can execute. At the nominal
       clocks every access after a stop therefore finds ``idle``, and
       ``STATUS`` never reads ``draining``.
   * - ``TX_CTRL`` written during draining
     - Writing 1 has no effect until the state reaches ``idle``. The state is
       then ``idle`` for one cycle and moves to ``active`` with the taps,
       pointer and phase history cleared as at any start. Writing 0 has no
       effect. At the nominal clocks a write cannot land in draining (row
       above), so the bench reaches this only with ``core_clk`` slowed.
   * - ``TX_CTRL`` written 1 while ``active``, or 0 while ``idle``
     - No effect.
   * - ``STATUS`` read and an edge that sets or clears ``underrun``
     - A read returns the register as it stands before the ``core_clk`` edge
       at which the core executes it. A read executed at the edge that sets
       the flag returns 0 in bit 3, and the next read returns 1. No read
       executes at the edge that moves ``idle`` to ``active`` or at the edge
       after it (see below), so the first read after a start returns
       ``active`` with the flag clear. ``STATUS`` never reads ``active`` with
       the flag of an earlier transmission.
   * - DFE sample on the edge where the state changes
     - The state before the edge decides. A sample on the edge that moves
       ``idle`` to ``active`` is ignored, and one on the edge that moves
       ``active`` to ``draining`` is accepted and leaves.
   * - APB writes against a running datapath
     - Only ``TX_CTRL`` can be written outside ``idle``. Every other write is
       refused and changes nothing, so coefficients, ``CONFIG`` and tables
       never change under groups in flight. APB table accesses and datapath
       table reads never share a cycle.
   * - table read and ``read_copy``
     - The read returns the copy that ``read_copy`` holds when it executes,
       which is the value of the last ``CONFIG`` write before it in bus order.
       All copies agree for every entry written since power-up.
   * - table write met by a core reset
     - All four copies are written or none, because every region sees the
       reset on the same edge. The response is ``apb_pslverr`` unless the
       acknowledge was seen first. In release 4.0 a reset seen on any of the
       three edges after the execution leaves every copy as it was, and one
       seen on the fourth, the write edge, or later leaves all four written.
       In the earlier releases a reset seen on the edge after the execution
       leaves every copy as it was, and one seen on the second, the write
       edge, or later leaves all four written.
   * - register write met by a core reset
     - The register ends at its reset value whatever the response.
   * - read met by a core reset
     - Normal response with correct data if the acknowledge was seen before
       the flag, otherwise ``apb_pslverr``.
   * - any transfer met by an APB reset
     - No response on the bus. It may or may not have executed in the core,
       and it executes at most once, because the core waits for the request
       to fall before it takes another. The requester issues it again after
       the reset.
   * - both resets together
     - No order is needed between them, and each rule applies on its own. A
       transfer whose access phase the bridge, out of its own reset, samples
       while the core-in-reset flag is set ends with ``apb_pslverr``. Any
       other is taken as after an APB reset alone.

Reads near a start
~~~~~~~~~~~~~~~~~~

A flag that cleared one edge after the move from ``idle`` to ``active`` would
differ from this description only for a read executed at that later edge,
and no read executes there. Counted in ``core_clk`` edges, two executions are
at least eight edges apart whatever the APB side does, because the core waits
on its own synchronizer twice:

* the acknowledge rises on the edge after an execution (edge E + 1),
* the falling request passes the two request synchronizer flops, and the core
  drops the acknowledge on the edge after it sees it low (E + 4 at the
  earliest),
* the next request, raised only once the bridge has seen the acknowledge low,
  passes the same two flops, and the core executes it two edges after it
  sees it (E + 8 at the earliest).

A start written in ``idle`` executes at edge E and moves the state at E + 1,
so the first read after it executes at E + 8 or later, not at E + 2. A start
written in ``draining`` executes at least eight edges after the stop (edge S).
Draining ends at S + 12 and the state moves to ``active`` at S + 13, so the
first read after the start executes at S + 16 or later, not at S + 14. The
register interface bench runs this case with ``core_clk`` at 29.3 ns, where
every execution edge is known, and reads at S + 16 to S + 20.

Clock ratio
~~~~~~~~~~~

Without resets the handshake and the counts of Reads near a start hold at any
phase and ratio of the two clocks. The resets limit the ratio, and every
outcome that this note gives for them holds only within these limits:

.. list-table::
   :header-rows: 1

   * - Releases
     - ``apb_clk`` period
   * - 1.0, 1.1, 2.0, 3.0, 3.1, 4.0
     - 2.25 to 11.3 ``core_clk`` periods
   * - 1.2, 2.1, 3.2, 4.1
     - at least 1.5 ``core_clk`` periods

The specified clocks give 5.6, and 6.0 in release 2.0. The limits follow from
the reset structure:

* Core reset, lower limit. The core leaves reset on the fifth ``core_clk``
  edge after ``core_rst_n`` rises and first samples the request on the sixth,
  at most six ``core_clk`` periods after the rise. A transfer that the
  bridge takes once the flag has cleared is taken on the fifth ``apb_clk``
  edge at the earliest, more than four ``apb_clk`` periods after the rise. A
  request that is up at the core's first sample is taken for one left up from
  before the reset, and the core waits for it to fall while the bridge waits
  for the acknowledge, until the next core reset. Four ``apb_clk`` periods
  must therefore be longer than six ``core_clk`` periods.
* APB reset, lower limit. The core samples a request on the first
  ``core_clk`` edge after the bridge raises it, and a table read, or a table
  write in release 4.0, raises its acknowledge seven edges later and holds it
  for at least one period. The acknowledge of a transfer cut by an APB reset
  can therefore still be up nine ``core_clk`` periods after the ``apb_clk``
  edge that took the transfer. After ``apb_rst_n`` rises, the bridge first
  samples the acknowledge on the fifth ``apb_clk`` edge and takes the next
  transfer on the seventh, and an acknowledge that it first samples high on
  the sixth edge or later ends the new transfer with the old response. The
  sixth edge comes at least six ``apb_clk`` periods after the last edge
  before ``apb_rst_n`` falls, so six ``apb_clk`` periods must be longer than
  nine ``core_clk`` periods. In releases 1.0, 1.1, 2.0, 3.0, 3.1 and 4.0 the
  bridge can also take a transfer on the first two ``apb_clk`` edges after
  ``apb_rst_n`` falls, and four ``apb_clk`` periods must be longer than nine
  ``core_clk`` periods.
* Short core reset, upper limit. In releases 1.0, 1.1, 2.0, 3.0, 3.1 and 4.0
  the core-in-reset flag reaches the bridge on the third ``apb_clk`` edge
  after ``core_rst_n`` falls. A transfer taken on the first or second edge
  after a core reset shorter than one ``apb_clk`` period stays up until then,
  less than three ``apb_clk`` periods after the rise. If it is still up when
  the core samples it on the 35th ``core_clk`` edge after the rise, at least
  34 ``core_clk`` periods after it, the core executes it on the 38th while
  the transfer ends with ``apb_pslverr``. Three ``apb_clk`` periods must
  therefore be shorter than 34 ``core_clk`` periods. In releases 1.2, 2.1,
  3.2 and 4.1 the bridge takes no transfer from the moment either reset is
  caught until it has reached the bridge, so they have no upper limit.

A reset edge inside a recovery window moves a count by one edge but a time
only by the width of the window, so the limits hold with it.

Points left open
----------------

* ``apb_prdata`` on a read that ends with ``apb_pslverr`` is not defined, and
  the bench does not check it.
* The state ``draining`` lasts 11 ``core_clk`` cycles (9.8 ns at 1.125 GHz),
  which is shorter than two APB transfers. At the nominal clocks a ``STATUS``
  read after a stop will normally find ``idle``, and a ``TX_CTRL`` write can
  meet ``draining`` only with a slower ``core_clk``.
