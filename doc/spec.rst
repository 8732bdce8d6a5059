PA array code generator specification
=====================================

The PA array code generator (``pacg``) turns the digital front end's polar
sample stream into the unit-cell codes of a switched-capacitor PA array. Each
``core_clk`` cycle it takes one sample with a 12-bit amplitude and a 14-bit
phase, interpolates it four times, predistorts each of the four outputs through
AM-AM and AM-PM tables, splits each amplitude into 127 thermometer cells and 5
binary cells, rotates the thermometer cells by data-weighted averaging and
remaps them to the array's physical cell order.

The block is one flat partition on ASAP7. ``core_clk`` runs at 1.125 GHz
(889 ps at SS, 0.63 V, 100 C). The control interface is APB4 on ``apb_clk``
(200 MHz), which is asynchronous to ``core_clk``.

This document is the reference for the RTL, the reference model, the testbench
and the layout flow. Port timing, register behaviour and reset behaviour as
seen from outside are given in the block's interface description, with the
port budgets counted from the mean clock arrival at the port registers.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``TAPS``
     - 5 (3 to 5 allowed)
     - interpolator taps per branch, set from the first synthesis (see Size)
   * - ``L``
     - 11
     - latency in ``core_clk`` cycles, fixed

Throughput is four output samples per ``core_clk`` cycle at every value of
``TAPS``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - 1
     - in
     -
     - datapath and register clock
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``dfe_valid``
     - 1
     - in
     - ``core_clk``
     - sample valid
   * - ``dfe_amp``
     - 12
     - in
     - ``core_clk``
     - amplitude, unsigned
   * - ``dfe_phase``
     - 14
     - in
     - ``core_clk``
     - phase, two's complement fraction of a turn
   * - ``pa_word``
     - 528
     - out
     - ``core_clk``
     - unit-cell word, bit ``132*k + m`` is phase ``k``, physical cell ``m``
   * - ``pa_valid``
     - 1
     - out
     - ``core_clk``
     - ``pa_word`` valid
   * - ``pm_phase``
     - 56
     - out
     - ``core_clk``
     - phase word ``k`` in bits ``14*k+13 : 14*k``
   * - ``pm_valid``
     - 1
     - out
     - ``core_clk``
     - ``pm_phase`` valid, always equal to ``pa_valid``
   * - ``apb_clk``
     - 1
     - in
     -
     - APB clock
   * - ``apb_rst_n``
     - 1
     - in
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - ``apb_clk``
     - APB4 control
   * - ``apb_paddr``
     - 12
     - in
     - ``apb_clk``
     - byte address
   * - ``apb_pwdata``
     - 32
     - in
     - ``apb_clk``
     - write data
   * - ``apb_pstrb``
     - 4
     - in
     - ``apb_clk``
     - write strobes
   * - ``apb_pprot``
     - 3
     - in
     - ``apb_clk``
     - protection type, ignored
   * - ``apb_prdata``
     - 32
     - out
     - ``apb_clk``
     - read data
   * - ``apb_pready``
     - 1
     - out
     - ``apb_clk``
     - transfer complete
   * - ``apb_pslverr``
     - 1
     - out
     - ``apb_clk``
     - transfer error
   * - ``scan_en``
     - 1
     - in
     - static
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - static
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - 8
     - in
     - shift
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - shift
     - scan chain outputs, tied low in the RTL and stitched in layout

Function
--------

All arithmetic below is on integers. ``mod`` gives a result in ``0 .. M-1``.
``floor`` rounds toward minus infinity, so a rounding step of the form
``floor((x + h) / 2^s)`` rounds half up.

Sample acceptance
~~~~~~~~~~~~~~~~~

A sample is accepted at a ``core_clk`` edge when ``dfe_valid`` is 1 at that
edge and the transmit state before the edge is ``active``. Samples offered in
any other state are ignored. Accepted samples are numbered ``n = 0, 1, 2 ...``
from the start of transmission. Group ``n`` is the set of four output samples
(phases ``k = 0 .. 3``) computed from accepted sample ``n``.

Amplitude interpolator
~~~~~~~~~~~~~~~~~~~~~~

The amplitude tap line holds ``a[n], a[n-1] ... a[n-TAPS+1]``. At the start of
transmission every tap is zero, so ``a[i] = 0`` for ``i < 0``. The branch of
phase ``k`` computes

.. code-block:: text

   sum_k = SUM over t = 0 .. TAPS-1 of c[k][t] * a[n-t]
   y_k   = min(max(floor((sum_k + 1024) / 2048), 0), 4095)

where ``c[k][t]`` is the 12-bit two's complement coefficient (Q1.11, range
``-2048 .. 2047``) at register ``COEF[k][t]``. The sum is exact (27 bits
signed). Coefficient ``c[k][t]`` is tap ``4*t + k`` of a prototype filter that
runs at four times the sample rate. If that prototype delays by ``G`` output
samples, output ``k`` of group ``n`` stands for input time ``n - G/4 + k/4``.

The largest coefficient is 2047/2048, so a branch that is a pure delay has that
gain (4095 gives 4093). The AM-AM table takes up the difference.

Phase interpolator
~~~~~~~~~~~~~~~~~~

The phase history holds the phases ``phi[n], phi[n-1] ... phi[n-TAPS]`` of the
last ``TAPS + 1`` accepted samples. At the start of transmission every stored
phase takes the phase of the first accepted sample, so ``phi[i] = phi[0]`` for
``i < 0``. With ``G = phase_delay`` (register ``CONFIG``, 3 to ``4*TAPS-1``)
the phase word of output ``k`` is computed at quarter-sample position
``x = 4*n - G + k``:

.. code-block:: text

   m       = floor(x / 4)          (n - TAPS <= m <= n)
   r       = x mod 4
   d       = (phi[m+1] - phi[m]) mod 2^14, read as a signed 14-bit value
   theta_k = (phi[m] + floor((r*d + 2) / 4)) mod 2^14

When ``r = 0`` the term is zero and ``phi[m+1]`` is not used. With ``G = 4``
this is ``phi[n-1]`` plus ``k`` quarters of the last step. The reset value of
``phase_delay`` is ``2*TAPS - 1``, the delay of the longest odd symmetric
prototype (9 at ``TAPS = 5``).

Predistortion tables
~~~~~~~~~~~~~~~~~~~~

Each phase ``k`` has an AM-AM table and an AM-PM table of 256 entries. Entry
bits 15:0 are the base ``B`` and bits 31:16 the slope ``S``, both with 4
fraction bits. ``S`` is two's complement in both tables. ``B`` is unsigned in
the AM-AM table and two's complement in the AM-PM table. With ``i = y_k[11:4]``
and ``f = y_k[3:0]``:

.. code-block:: text

   v(T)  = floor((16*B_T[i] + S_T[i]*f + 128) / 256)
   c_k   = min(max(v(AMAM_k), 0), 4095)
   pm_k  = (theta_k + v(AMPM_k)) mod 2^14

All four copies of a table are written together, so in normal use they are
equal. Phase ``k`` reads its own copy.

With ``dpd_enable`` clear the tables are bypassed: ``c_k = y_k`` and
``pm_k = theta_k``. The SRAMs are then not enabled and the latency is the same.

Segmentation and rotation
~~~~~~~~~~~~~~~~~~~~~~~~~

``u_k = c_k[11:5]`` (0 to 127) is the thermometer code and ``b_k = c_k[4:0]``
the binary code of phase ``k``. The rotation pointer ``p`` (0 to 126) is zero
at the start of transmission. For group ``n`` with pointer ``p``:

.. code-block:: text

   P_0 = 0
   P_k = (u_0 + ... + u_(k-1)) mod 127        k = 1 .. 4
   s_k = (p + P_k) mod 127                    k = 0 .. 3
   p  <= (p + P_4) mod 127                    after the group

Logical thermometer cell ``j`` (0 to 126) of phase ``k`` is on exactly when
``(j - s_k) mod 127 < u_k``. This lights ``u_k`` cells starting at ``s_k``, all
127 for ``u_k = 127`` and none for ``u_k = 0``. The pointer moves only on valid
groups.

With ``dwa_enable`` clear, ``p`` and every ``s_k`` are zero, so phase ``k``
lights logical cells ``0 .. u_k - 1``.

Physical cell map
~~~~~~~~~~~~~~~~~

The PA array has 132 cells per phase. Physical cells 64 to 68 are the binary
cells, cell ``64 + i`` taking bit ``i`` of ``b_k``. Logical thermometer cell
``j`` sits at physical cell

.. code-block:: text

   r        = (32*j) mod 127
   cell(j)  = r          if r < 64
            = r + 5      otherwise

The map is a permutation because 127 is prime. It spreads neighbouring logical
cells across the array. The output word is

.. code-block:: text

   pa_word[132*k + cell(j)] = thermometer cell j of phase k
   pa_word[132*k + 64 + i]  = b_k[i]            i = 0 .. 4
   pm_phase[14*k +: 14]     = pm_k

Output framing
~~~~~~~~~~~~~~

Group ``n`` leaves on the output registers exactly ``L = 11`` cycles after its
sample was accepted, with ``pa_valid = pm_valid = 1``. In every other cycle
``pa_word``, ``pm_phase``, ``pa_valid`` and ``pm_valid`` are zero. This covers
idle, reset and gaps in ``dfe_valid``. Every sample accepted before a stop
leaves exactly once.

Pipeline
--------

Every stage is one ``core_clk`` cycle. Sample ``n`` is accepted at edge 0 and
its group leaves at edge 11. The phase path has its own delay registers, so
both outputs of a group leave on the same edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers loaded
   * - 0
     - input register and tap line, phase history (on accepted samples only)
   * - 1
     - partial products of the ``4 x TAPS`` multipliers; phase selection
       (``phi[m]``, ``d``, ``r``)
   * - 2
     - compressed products; ``theta_k``
   * - 3
     - branch sums ``sum_k``
   * - 4
     - ``y_k`` (rounded and saturated), at the SRAM pair
   * - 5
     - SRAM address inside the macro, ``f`` first copy
   * - 6
     - SRAM data registered beside the macro, ``f`` second copy
   * - 7
     - ``16*B + S*f + 128`` for both tables
   * - 8
     - ``c_k`` and ``pm_k``
   * - 9
     - ``u_k``, ``b_k`` and prefix sums ``P_1 .. P_4``
   * - 10
     - pointer update, start pointers ``s_k`` and window flags
   * - 11
     - ``pa_word`` and ``pm_phase`` with their valids

A valid bit travels with each group. Registers of the datapath that have no
reset are loaded only when the valid bit at their input is set.

Transmit control
----------------

Transmission has three states, reported in ``STATUS``.

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Behaviour
   * - ``idle``
     - reset, or ``draining`` has lasted ``L`` cycles
     - inputs ignored; configuration, coefficients and tables accessible
   * - ``active``
     - ``idle`` and ``tx_enable`` is 1
     - samples accepted
   * - ``draining``
     - ``active`` and ``tx_enable`` is 0
     - inputs ignored; the groups in flight leave

The state register moves on the ``core_clk`` edge after ``TX_CTRL`` is
written. On the move from ``idle`` to ``active`` the amplitude taps and the
pointer clear to zero, and the phase history is marked to load the first
accepted phase into every entry. Setting ``tx_enable`` again while
``draining`` has no effect until the state reaches ``idle``, and then starts a
new transmission with the same clearing.

From release 1.1, ``STATUS.underrun`` records a gap in the stream. It is set
at an edge that accepts a sample when the edge before accepted none, with the
state ``active`` before it, and an earlier edge of the same transmission
accepted a sample. So a DFE that starts late or stops before ``tx_enable`` is
cleared does not set it. The flag is sticky through ``draining`` and
``idle``, and clears on the move from ``idle`` to ``active`` and on a core
reset. In terms of the input stage's registers, the set term at an edge is

::

    gap_end = accept && !valid && !start && !first

where ``valid`` holds the accept of the edge before, and ``first`` is set
until the first accepted sample after ``start``. The flag's next state is

::

    underrun_next = reset_n && !(idle && tx_enable) && (underrun || gap_end)

so the core reset clears it through the logic, as for every register whose
flop has no reset pin.

Registers
---------

Registers are 32 bits wide at word addresses. Bits not listed read as zero and
ignore writes. A register write updates the byte lanes whose ``apb_pstrb`` bit
is set. The full behaviour of each access, with its error cases, is in the
interface document.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
   * - 0x000
     - ``TX_CTRL``
     - 0 ``tx_enable``
     - 0
     - read and write at any time
   * - 0x004
     - ``STATUS``
     - 0 ``idle``, 1 ``active``, 2 ``draining`` (one hot), 3 ``underrun``
       (release 1.1)
     - 0x1
     - read only
   * - 0x008
     - ``CONFIG``
     - 0 ``dpd_enable``, 1 ``dwa_enable``, 5:4 ``read_copy``,
       12:8 ``phase_delay``
     - ``dpd_enable`` 0, ``dwa_enable`` 1, ``read_copy`` 0,
       ``phase_delay`` ``2*TAPS-1`` (0x0000_0902 at ``TAPS = 5``)
     - idle only
   * - 0x00C
     - ``PARAM``
     - 3:0 ``TAPS``, 15:8 latency ``L``
     - 0x0000_0B05 at ``TAPS = 5``
     - read only
   * - 0x100 + 0x20*k + 4*t
     - ``COEF[k][t]``
     - 11:0 coefficient, two's complement
     - 0
     - idle only; ``t < TAPS``
   * - 0x800 + 4*i
     - ``AMAM[i]``
     - 15:0 ``B``, 31:16 ``S``
     - not reset
     - idle only
   * - 0xC00 + 4*i
     - ``AMPM[i]``
     - 15:0 ``B``, 31:16 ``S``
     - not reset
     - idle only

A table write stores the word in all four copies and needs all four strobes. A
table read returns the copy selected by ``read_copy`` and ignores
``apb_pstrb``. The SRAMs power up with unknown and unequal contents, so every
entry must be written before ``dpd_enable`` is set.

An access is checked against the transmit state as it stands before the
``core_clk`` edge at which the core side executes it. Reads of ``CONFIG`` and
the coefficients are refused outside ``idle`` as well as writes, because the
register side and the datapath share the table SRAMs and the coefficient
registers' gated clocks.

A transfer ends with ``apb_pslverr`` and changes nothing when

* it reads or writes ``CONFIG``, a coefficient or a table entry while the state
  is not ``idle``,
* its address is unmapped (including ``apb_paddr[1:0] != 0`` and coefficient
  addresses with ``t >= TAPS``),
* it writes ``STATUS`` or ``PARAM``,
* it writes a table entry with any strobe low,
* it writes ``CONFIG`` with a merged ``phase_delay`` outside ``3 .. 4*TAPS-1``,
* the core is in reset, or was released too recently (see Resets).

APB bridge and crossing
-----------------------

All registers live in the ``core_clk`` domain. The APB side captures each
transfer and passes it to the core over one four-phase request and acknowledge
handshake.

* At the first ``apb_clk`` edge that samples ``apb_psel`` high while the bridge
  is free, the bridge loads address, write data, strobes and direction into
  holding registers and raises the request. The holding registers have no
  reset and do not change while the request is up.
* The core side synchronizes the request with two flops, executes the access
  and raises the acknowledge. Counted from the synchronized request, a
  register access raises the acknowledge after three ``core_clk`` cycles, a
  table write after four (six in release 4.0, whose table write reads the
  word first) and a table read after six. The access is checked
  against the transmit state two edges after the request is seen. A table write is complete in all four SRAMs when the
  acknowledge rises. Read data and the error bit are held in core registers
  that have no reset and do not change while the acknowledge is up.
* The APB side synchronizes the acknowledge with two flops. On seeing it high
  it loads read data and error into its own holding registers (no reset),
  drives ``apb_pready`` high for one cycle, and drops the request.
* The core side drops the acknowledge when it sees the request low. The APB
  side takes no new transfer until it has seen the acknowledge low.

``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` come straight from
``apb_clk`` registers. ``apb_pready`` is high for exactly one cycle at the end
of each access phase and low otherwise. ``apb_pslverr`` is high only together
with ``apb_pready``. ``apb_prdata`` is defined only while ``apb_pready`` is
high on a read that ends without ``apb_pslverr``.

Both request and acknowledge synchronizers reset to 1 in their own domain, so
each side waits after its own reset until the other side's signal is seen low.

Resets
------

Each reset is asserted asynchronously into a reset synchronizer (two flops with
asynchronous clear) and released by it on the second clock edge after the
reset input rises. The synchronizer's output then passes two more plain flops
in the same domain before any logic uses it, so that assertion reaches every
region on the same clock edge, as release does. The core reset is registered
once more per region to keep its fanout local. All logic behind these uses
synchronous reset. With ``test_mode`` set, the reset input also asserts the
reset directly, past the synchronizer and its two plain flops, so a tester
controls assertion from the pin, and the outputs are zero from the second
``core_clk`` edge after ``core_rst_n`` falls. Release still waits for the
synchronizer, which has settled by the end of any shift of four clocks or more
with the pin high. The regional registers stay in the path. The bypass is
written as gates rather than a choice, because synthesis mapped a choice with a
term through which the raw reset reached the logic while ``test_mode`` was held
low.

Each synchronizer's last stage and first plain flop are also combined into a
settled signal, low from the moment its reset is caught until the release has
reached the first plain flop. The bridge raises a request only while the
settled signals of the APB reset and of the core-in-reset flag are both high,
because the reset itself reaches the bridge's logic only on the third
``apb_clk`` edge after it is caught. This gate is in releases 1.2, 2.1, 3.2
and 4.1. The holding registers of the request load without it, since it
changes asynchronously. A reset caught at an ``apb_clk`` edge can then leave
the request undecided for the transfer being offered, which may or may not
take effect, as for any transfer met by a reset, but a request never rises
over the holding registers of an earlier transfer. ``apb_pready`` and
``apb_pslverr`` do not depend on it.

Edge counts below are for a reset edge that meets the synchronizer's recovery
and removal window. One that falls inside it moves the event by one clock
edge.

Core reset alone
~~~~~~~~~~~~~~~~

* The core returns to ``idle`` with every register at its reset value, except
  the read data and error holding registers of the bridge, which have no
  reset. The SRAM contents are kept.
* The outputs are zero from the fourth ``core_clk`` edge after ``core_rst_n``
  falls until the first group of a new transmission. Assertion is
  asynchronous into the synchronizer, so this count has no recovery window:
  the two plain flops and the regional register take three edges, and the
  output registers clear on the fourth.
* The APB side holds a core-in-reset flag. A reset synchronizer clocked by
  ``apb_clk``, whose input is ``core_rst_n``, catches the reset at once, and
  two more ``apb_clk`` flops pass it on. Only that registered flag drives
  ``apb_pready``, ``apb_pslverr`` and the request, so they never change
  asynchronously. While the flag is set, a pending transfer ends with
  ``apb_pslverr`` in its access phase after one wait state, with no request,
  and a request that is up is dropped.
* The flag is set by the third ``apb_clk`` edge after ``core_rst_n`` falls
  and clears on the fourth ``apb_clk`` edge after ``core_rst_n`` rises. The
  bridge takes no transfer while the flag is set. A transfer whose access
  phase is sampled while the flag is set ends with ``apb_pslverr`` and no
  request. One whose setup phase is sampled while the flag is set and whose
  access phase is sampled after it clears is taken then, as usual.
* A transfer in flight when ``core_rst_n`` falls may or may not have taken
  effect, and ends with ``apb_pslverr`` unless its acknowledge was seen first.
* After its reset the core side waits for the request to be seen low, so a
  request left up is never executed twice. It also takes no request for 31
  ``core_clk`` cycles after its reset ends. The flag reaches the bridge up to
  three ``apb_clk`` edges after ``core_rst_n`` falls, so a short core reset can
  end before the bridge knows of it, and without the reset gate a transfer
  taken in that time is dropped with ``apb_pslverr`` when the flag rises. The
  guard, longer than three ``apb_clk`` periods at the specified clocks, keeps
  the core from executing such a request. With the gate no transfer is taken
  in that time.

APB reset alone
~~~~~~~~~~~~~~~

* Transmission and every core register are unchanged.
* ``apb_pready`` and ``apb_pslverr`` are low while the APB side is in reset.
  The request drops. A transfer in flight may or may not take effect.
* After the release the bridge waits until it sees the acknowledge low before
  it raises a new request, so a transfer set up on the first edge after the
  release is taken on the seventh. Without the reset gate (releases 1.0 to
  4.0) a reset held across fewer than two ``apb_clk`` edges has not reached
  the bridge's logic by the first edge after the release, the bridge takes
  that transfer at once, and it is executed then and again after the seventh
  edge.
* A transfer whose access phase ends without ``apb_pready``, because the APB
  reset cut it short while the master went on, is marked abandoned. Its late
  acknowledge ends nothing, so, within the limits of Clock ratio in the
  interface description, it is never taken as the answer to the next
  transfer.
* ``apb_pslverr`` comes from a register that the APB reset clears, so that it
  is low during the reset. The read data register has no reset.

Clocks, clock gates and modes
-----------------------------

* ``core_clk`` clocks the datapath, the registers and the core side of the
  bridge. ``apb_clk`` clocks only the APB side of the bridge.
* Clock gates are ``pacg_clock_gate`` wrappers around the kit's integrated
  clock gate, whose test enable is ``scan_en``. A gate's enable includes every
  condition that loads its registers, reset and clears included. The wide
  reset-free datapath stages (multiplier, sum, table data and predistortion
  stages) are gated with the valid bit at their input, and the configuration
  and coefficient registers with their write strobe or reset. Valids, the tap
  line, the phase history, the pointer and the output registers are ungated.
* Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns from
  the tester and ``scan_en`` and ``test_mode`` are held at 1.

Scan
----

Eight chains. Chains 0 to 6 are on ``core_clk`` and balanced within one flop.
Chain 7 is on ``apb_clk``. No chain crosses a clock domain, so no lock-up latch
is needed. Flops are swapped to scan flops after the floorplan and stitched by
location after the first global placement. The scan flop has only an inverted
output, so each chain's inversion is counted. Synchronizer flops stay out of
the chains.

Memories
--------

Eight ``fakeram7_256x32`` macros, behind ``pacg_table_ram``. Phase ``k`` has
``g_phase[k].u_amam_ram`` and ``g_phase[k].u_ampm_ram``, which share one
address. The kit's Liberty view is typical only, so SRAM timing is derated by
10% and every figure that rests on it is an estimate. The kit's simulation
model ORs each write into the old word, so the project has its own model that
stores the written word.

RTL freeze
----------

The RTL is frozen at commit ``f4b8a41`` with ``TAPS = 5``, together with the
outline given under Floorplan. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

Size
----

``TAPS`` was set from the first synthesis at 889 ps. The flat netlist had
16,336 cells at ``TAPS = 3``, 18,519 at 4 and 20,550 at 5, so no accepted value
comes near the planned 47,000 placed cells, and ``TAPS = 5`` is the nearest.
The planned size is corrected to the measured one below, about 25,700 placed
cells, and the design is neither padded nor cut. The limits give 52,000
cells, twice the corrected size, as the planned figure, and sign-off's size
check holds the synthesized netlist to 1.5 times that, 78,000 cells, in every
release. The die area may not exceed that of the frozen outline
(13,772.5 um2). The counts come from a synthesis with the hierarchy
kept (21,388 cells in all, run 05 of the layout records), and the placed
count from the signed-off layout (run 13).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at ``TAPS = 5``
   * - Interpolator, 20 multipliers and 4 branch sums (``pacg_branch``)
     - 9,926
   * - Window compare and output registers (``pacg_output``)
     - 3,932
   * - Predistortion arithmetic (``pacg_predistort``)
     - 1,856
   * - SRAM pair logic and table access (``pacg_table_pair``)
     - 1,505
   * - Phase delay and AM-PM add (``pacg_phase_delay``)
     - 1,104
   * - Phase interpolator (``pacg_phase_interp``)
     - 1,057
   * - Registers and transmit control (``pacg_control``)
     - 646
   * - Input register, tap line and phase history (``pacg_input``)
     - 528
   * - Segmentation and pointer (``pacg_segment``)
     - 474
   * - APB bridge and crossings (``pacg_apb_bridge``)
     - 221
   * - Placed, with clock tree, port and hold buffers (taps and fill aside)
     - 25,727

Floorplan
---------

The outline follows from 46% starting utilization: synthesized cell area with
every flop counted at its scan twin's area, plus the macro area, over the core
area, at a width of 1.6 times the height, on whole sites (0.054 um) and rows
(0.27 um). The frozen netlist has 3,293.0 um2 of cells with 4,084 scan flops
and 2,809.0 um2 of SRAMs, which gives a core of 145.692 x 90.99 um. The die
adds 1.08 um on every side, for 147.852 x 93.15 um. This outline was frozen
with the RTL and is written into the floorplan script.

Data flows from north to south, with the phase path on the east side.

* The SRAM band sits in the middle of the core. Each phase's pair has its
  AM-AM macro mirrored (MY) and its AM-PM macro upright (R0), so both pin
  edges face the channel between them. The channel is 261 sites plus two 2 um
  halos (18.09 um), which keeps every channel row at 14.04 um or more, long
  enough for its tap cells. Pairs meet on their pinless edges with 2.16 um
  between them, which is blocked. The outer macros are flush with the core.
* North of the band are the input registers, the tap line and the four branch
  multiplier arrays, with the phase interpolator toward the east. South of it
  are the predistortion arithmetic, the segmentation and pointer, and the
  window compare with the 528 output registers along the south edge.
* Pins: ``pa_word`` on M5 along the south edge, slot ``4*m + k`` from west to
  east for ``pa_word[132*k + m]``, with ``pa_valid`` after slot 527. The DFE
  inputs on M5 on the north edge. ``pm_*`` on M4 on the east edge below the
  band. APB, clocks, resets and scan on the west edge.
* Tap cells are placed at most 25 um apart, within the 30 um that the kit
  needs.

Power grid and the M7 reservation
---------------------------------

Signals route on M1 to M7. M7 tracks run north to south at a 0.064 um pitch
from x = 0.016 um, and every third one (0, 3, 6 ... from the first track inside
the die) belongs to the top. Only tracks 1 and 2 of every three are made, and
the reserved ones are obstructed once the grid is built. A project check
holds the routed block to it.

* M1 and M2 followpins on every row.
* M5 straps (0.12 um) and M6 straps (0.288 um) at a 5.4 um pitch.
* M7 straps (0.032 um) on unreserved tracks only, at a pitch of 84 tracks
  (5.376 um), to carry the vias from M6 to M8. They take 3.6% of the M7
  tracks.
* M8 straps (1.6 um) at a 5.4 um pitch, and M9 straps (1.6 um) at a 10.8 um
  pitch. The supply pins are the M9 straps.
* The V7 arrays hold at most 20 rows of cuts, so their end cuts keep the
  kit's enclosure at the trimmed ends of the M7 straps.
* Each SRAM has its own M5 straps at 2.16 um over its M4 supply pins.
* Via arrays from M6 up use a cut pitch of 0.078 um (0.114 um from M8 to M9)
  to keep the kit's via spacing.

Static IR drop must stay within 2% of the supply on each rail, with 1.5 mW on
each SRAM.

Clock tree
----------

``core_clk`` and ``apb_clk`` enter on the west edge, ``core_clk`` just north of
the SRAM band. The tree builder builds each tree from its port with a skew
bound, rather than below a hand-built trunk, so that gated branches are
balanced. Its settings fix the masters and the edge rate, and with them the
number of levels, and the clock tree stage stops when the built tree leaves
the plan below.

``core_clk`` clocks 3,995 registers, 26 clock gates and the eight SRAMs. Of
the registers, 853 are ungated, and each gate holds between 9 and 316. A gate
(``ICGx1_ASAP7_75t_L``) drives a single buffer, so a gated register sits two
stages below its gate where an ungated one needs a single branch buffer. The
plan gives every register six levels below the port:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Master
     - Fanout
     - Wire per net
     - Stage delay SS / TT / FF
   * - port net
     - the top's driver
     - ``BUFx4_ASAP7_75t_L``
     - 1
     - 72 um
     - 29 / 23 / 20 ps
   * - 1, root
     - 1
     - ``BUFx16f_ASAP7_75t_L``
     - 2
     - 62 um
     - 36 / 26 / 21 ps
   * - 2, trunk
     - 2
     - ``BUFx16f_ASAP7_75t_L``
     - 7
     - 89 um
     - 38 / 29 / 24 ps
   * - 3, branch
     - about 13
     - ``BUFx16f_ASAP7_75t_L``, or a gate
     - 3
     - 25 um
     - 29 / 21 / 17 ps
   * - 4, gate level
     - about 34
     - ``ICGx1_ASAP7_75t_L``, or a buffer
     - 1
     - 6 um
     - 31 / 21 / 16 ps
   * - 5, gate driver
     - about 47
     - ``BUFx16f_ASAP7_75t_L``
     - 5
     - 46 um
     - 32 / 23 / 18 ps
   * - 6, leaf
     - about 250
     - ``BUFx12_ASAP7_75t_L``
     - 16, at most 29
     - 14 um
     - 30 / 22 / 17 ps

Cell counts and fanouts are those of run 14's tree, built with the builder's
own leaf size. The builder's upper levels follow its clustering of the leaves,
and on the placement with spare cells (run 17) that leaf size gave a seventh
level. The stage therefore tries leaf sizes of 20, 18, 22 and 16 registers in
that order and keeps the first tree with every register on level 6. Run 17
kept 20: a root of fanout 4, four trunk cells, 19 cells on level 3, 29 on
level 4 (19 of them gates), 51 gate drivers and 254 leaves of at most 20
registers.

* The root sits where the builder balances the trunk, near the centre of the
  sinks, 72 um from the port. Moving it to the port after the tree made the
  trunk's two branches unequal (24 ps of skew by the builder's count).
* The leaves aim at a 25 ps edge at the registers. At the libraries' aim of
  33 ps, with smaller buffers allowed, the stages were slower and the
  registers ended on levels 5 and 6. Leaf clusters of 24 registers added a
  seventh level.
* Most gates (19 of 26) sit at level 4 with a driver below them, and the
  ungated branches take a buffer there. Six gates sit at level 3 with one more
  buffer level below, and one at level 5 drives a leaf directly, so every
  register ends on level 6.
* Trunk nets, those that drive only tree cells, get double spacing at the
  least width, because the kit allows only the least width or five times it
  on M4 to M7. Every clock net is routed on M5 and M6.

Each stage delay is the LVT library's table at the level's load, pins plus
wire at 0.172 fF/um, and at the edge from the level above, plus the Elmore
delay of M5 (19.3 ohm/um) from the driver to its farthest load, taken as half
the net. For the port net only the part of the driver's delay that grows with
the load counts, as the timer treats a driving cell. With the 5% late derate
the latest insertion is 237 ps at SS, 175 ps at TT and 141 ps at FF. The
builder holds skew to 15 ps at SS with its reserve for routing, so the plan
allows 16 ps at SS with the derate. Skew does not shrink at TT and FF, since
the builder balances at SS only, and gate, buffer and wire delays scale
differently between corners.

The targets at every corner are 25 ps of register skew (measured as the
spread of the late arrival at every register clock pin, gates and SRAMs
aside) and port registers within 30 ps of their mean arrival. The insertion
bound is 250 ps at every corner, the planned 237 ps at SS with 5% margin for
extraction and repair. A seventh level costs 30 to 38 ps at SS and fails it.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Latest insertion, planned
     - 237 ps
     - 175 ps
     - 141 ps
   * - Latest insertion, clock tree stage (estimate, run 14)
     - 241.8 ps
     - not estimated
     - not estimated
   * - Latest insertion, clock tree stage (estimate, run 17)
     - 237.3 ps
     - not estimated
     - not estimated
   * - Latest insertion, routed (run 14)
     - 239.4 ps
     - 180.3 ps
     - 147.8 ps
   * - Latest insertion, routed (run 17)
     - 238.0 ps
     - 176.0 ps
     - 143.7 ps
   * - Register skew, planned
     - 16 ps
     - at most 25 ps
     - at most 25 ps
   * - Register skew, clock tree stage (estimate, run 14)
     - 11.7 ps
     - not estimated
     - not estimated
   * - Register skew, clock tree stage (estimate, run 17)
     - 7.7 ps
     - not estimated
     - not estimated
   * - Register skew, routed (run 14)
     - 15.5 ps
     - 16.7 ps
     - 17.7 ps
   * - Register skew, routed (run 17)
     - 12.1 ps
     - 10.2 ps
     - 12.0 ps
   * - Port registers from their mean, routed (run 14)
     - 7.1 ps
     - 7.3 ps
     - 8.8 ps
   * - Port registers from their mean, routed (run 17)
     - 4.3 ps
     - 4.5 ps
     - 5.5 ps

The routed figures come from the clock tree check on the extracted layouts of
runs 14 and 17. The stage's estimate is at SS only.

The SRAM clock pins are taken off the net before the tree is built, and each
SRAM gets its own buffer on the leaf net of its nearest register, placed
beside that register. This keeps the macros off a tree of their own and
clocks them about 30 to 60 ps after their registers (270 to 299 ps at SS in run 14).
This late clock eases hold on the read data and costs hold on the macro's
inputs, which the layout repairs and the SRAM budget in the integration notes
bounds.

Spare cells
-----------

The block is placed in all four transmit chains, so a fault found after
hand-off should be mendable by a change to the metal layers alone. The
layout therefore carries spare cells in small islands. Each island is sized
for one typical fix: a missed qualifier, a wrong reset value or an off-by-one
compare, or one added register bit with a load enable. That takes a flop, a
2:1 mux and four to six gates. The kit has no mux cell, so the mux is an
``AO22x1`` with an ``INVx1`` on its select.

.. list-table::
   :header-rows: 1

   * - Cell (LVT)
     - In each island
     - Use
   * - ``INVx1``
     - 2
     - inversion, mux select
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - decode and qualifiers
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - two-term decode in one cell
   * - ``AO22x1``
     - 1
     - 2:1 mux with an inverter
   * - ``XOR2x1``
     - 1
     - compare or count bit
   * - ``DFFHQNx1``
     - 2
     - register bits, or a two-bit state
   * - ``TIELOx1``
     - 1
     - ties every spare input of the island

Only x1 cells are used, because the thin xp cells crowd pin access and the
flow bars them.

The count follows from where a fix is likely. Control, the table access, the
output stage, predistortion and segmentation and the phase path hold about
10,800 of the 21,388 cells of the synthesis by unit (see Size), and each gets
islands by its spread and its number of units. The interpolator's 9,926 cells are
arithmetic that no handful of gates can mend, so it gets islands only for
its coefficient loading and valid gating.

.. list-table::
   :header-rows: 1

   * - Region
     - Synthesized cells
     - Islands
   * - Control and APB bridge, north and south of the SRAM band
     - 867
     - 3
   * - Table access, one at each pair's channel
     - 1,505
     - 4
   * - Output stage, one for each quarter of the south edge
     - 3,932
     - 4
   * - Predistortion and segmentation
     - 2,330
     - 2
   * - Phase interpolator, and the phase words at the east pins
     - 2,161
     - 2
   * - Multiplier band, in thirds
     - 9,926
     - 3

This gives 18 islands of 12 spare cells, 216 in all, or one spare for every
60 synthesized cells of the first five regions, which hold 15 islands. At 1.62 um2 an island
(1.66 um2 with its tie cell) the spares take 29.1 um2, 0.77% of the cell
area and 0.22% of the core in layout run 16, which the core's 50%
utilization absorbs.

Placement rules:

* The islands are created after scan stitching and before detailed
  placement, so they never join a chain and are legalized with the rest.
* Each island sits at the median position of its unit's registers, which
  keep their module path in the flat netlist. Table access islands face the
  mouth of each pair's channel on the side where most of the pair's
  registers sit, and the phase output island lies at the ``pm_*`` pins.
* No island lies in the SRAM band, its channels or its halos, because the
  channel rows hold the SRAMs' hold buffers.
* Inputs are tied low by the island's own tie cell and outputs are left
  open. Gates, tie cells and tie nets are marked dont_touch, so repair
  leaves them alone. The flops are not, because the clock tree builder stops
  on a flop that it may not touch. Their clock pins are tied low, so the
  tree builder ignores them and the timer sees them as unclocked. The flow's
  constraint checks leave those pins out, and only those.

Underrun flag ECO (release 1.1)
-------------------------------

Release 1.1 adds ``STATUS.underrun`` (see Transmit control) as a metal-only
change to release 1.0's routed database. No cell is added, removed, moved or
resized. Eleven spare cells of three islands take the new logic, and only
their connections, the connections of the nets they tap and one rewired input
pin change.

Logic
~~~~~

The release 1.0 netlist already carries every term of the flag, so the
change needs no decode of its own. A net that gains a pin is routed again
whole, so every tap is a net that release 1.0 routed on M5 or below.

.. list-table::
   :header-rows: 1

   * - Term
     - Release 1.0 net
     - Driver and place (um)
     - Spare it feeds, distance to its nearest pin
   * - ``!accept``
     - ``net847``
     - INVx2 of the accept tree, (91.2, 22.9)
     - ``table_2`` NOR2, 0.4 um
   * - ``start || first``
     - ``_21951_``
     - inverter of the AND2 of the QN of ``u_input.first`` and a buffer of
       the QN of ``u_control.start``, (89.6, 22.4)
     - ``table_2`` NOR2, 1.9 um
   * - ``!valid``
     - ``_04042_``
     - QN of ``u_input.valid``, (86.0, 28.4)
     - ``table_2`` AOI22, 13.1 um
   * - ``reset_n && idle && tx_enable``
     - ``_22533_``
     - AND3 on the D pin of ``u_control.start``, (43.2, 71.0)
     - ``branch_west`` NOR2, 11.0 um
   * - ``!reset_n``
     - ``_04044_``
     - QN of ``control_reset_n``, (18.8, 70.2)
     - ``branch_west`` NOR2, 28.1 um
   * - ``STATUS`` address decoded
     - ``_04617_``
     - AND3 of the address decode, (41.7, 71.5)
     - ``branch_west`` NAND2, 9.0 um
   * - access state ``EXECUTE``
     - ``_04604_``
     - AND2 of the state decode, (18.8, 69.1)
     - ``branch_west`` NAND2, 8.6 um
   * - bit 3 of the read value, input A of the OR5
     - ``_19027_``
     - OR4, (59.0, 78.8)
     - ``branch_west`` AO22, 20.8 um
   * - clock
     - ``clknet_leaf_38_core_clk``
     - leaf buffer of the input stage's phase history, (93.6, 21.3)
     - ``table_2`` DFFHQNx1, 0.6 um

Each term was found by simulating the release 1.0 netlist with its registers
cut, and each was then read in the netlist gate by gate. The sign-off
equivalence checks prove the result.

The spares build the next state and the read path as follows.

.. list-table::
   :header-rows: 1

   * - Island
     - Spare
     - Function
   * - ``branch_west`` (38.6, 78.3)
     - ``NOR2x1``, ``INVx1``
     - ``hold_n = !(reset_n && !(idle && tx_enable))``, from the start
       register's D input and the reset
   * - ``table_2`` (90.9, 21.9)
     - ``NOR2x1``
     - ``sample_after_start = accept && !start && !first``
   * - ``table_2``
     - ``INVx1``, ``AOI22x1``
     - ``kept_n = !(underrun || (sample_after_start && !valid))``
   * - ``table_2``
     - ``NOR2x1``
     - ``underrun_next = !(hold_n || kept_n)``
   * - ``table_2``
     - ``DFFHQNx1``
     - ``underrun``, on the clock leaf of the phase history beside it
   * - ``branch_centre`` (70.8, 72.9)
     - ``INVx1``
     - repeats the flag on its way to the read decode
   * - ``branch_west``
     - ``NAND2x1``, ``INVx1``
     - ``status_execute = hit_status && EXECUTE``
   * - ``branch_west``
     - ``AO22x1``
     - ``term = term_old || (status_execute && underrun)``, into the OR5's
       input A

The read term joins bit 3 at input A of the OR5 (``_35987_``) whose output,
loaded by the response register's AO32 (``_35988_``), is bit 3 of the read
value. The AO32 loads its A term on ``EXECUTE`` of a read or on a returning
table read without ``EXECUTE``, so the new term, which needs ``EXECUTE``,
never reaches a table read. Under ``EXECUTE`` with the ``STATUS`` address the
OR5's inputs are zero: A, B and E are address decodes of other registers,
and C and D, the returning table data, are zero under ``EXECUTE``. So bit 3 of ``response_data`` gets
exactly the patched RTL's next state in every register state, not only in
reachable ones, which the register-by-register equivalence checks need. Input
A was chosen because it had 175 ps of setup slack at SS with the top's wires
(the flow's extraction of run 17). Input C, on the path from
``command_address[10]``, had 18 ps and is not touched.

Placement and wires
~~~~~~~~~~~~~~~~~~~

Two nets cross between the islands: ``hold_n`` from ``branch_west`` to
``table_2`` (about 108 um) and the flag's QN back to the read decode, split by
the inverter in ``branch_centre``, which lies on a monotone path between the
two. Both paths start at a register or an early decode and have most of the
period. The late term is ``accept``, which arrives from the DFE input tree.
Its path to the new flop has three gates within 2 um of the input stage.

The new flop is not scanned, because the spare flops never joined a chain.
Its state is neither loaded nor observed by the scan chains, so stuck-at
faults in the flag logic are left to the functional test, and a scan capture
into bit 3 of ``response_data`` sees the flag's unknown value.

Masks and routing
~~~~~~~~~~~~~~~~~

New and touched signal nets are routed on M2 to M5 and reach the pins through
V1. Nothing changes on M6 or above or on V5 and above, so the top's M7
reservation and the power grid stay as they are. The router keeps the wires of
every net that the change does not touch.

The clock leaf is the exception. The router branches a new clock pin off the
leaf's M6 trunk, which adds a V5 via, and a leaf held to M5 is routed again
whole. The flop's clock is therefore wired by the ECO script: the router's own
via stack from the pin to M4, and a jog of 0.14 um on M4 onto the leaf's M5
drop at x = 91.452 um. The router's rule check and wiring check run on the
result.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration with the same limits and a
``[frozen]`` table against release 1.0's routed layout. It keeps the base
layers, the ports, pins, pin order, outline and the clock tree, except for the
new flop, which joins the tree on one leaf, and holds every shape on V5 to M9.
The equivalence checks compare the routed netlist with the patched RTL,
synthesized. Setup and hold must keep the ECO stage's margins of release 1.0
(0 ps setup, 6 ps hold) on both extractions, with the reserved M7 tracks
empty and wired.

1.2 GHz speed grade (release 2.0)
---------------------------------

Release 2.0 is release 1.1's function for the SoC's faster part, with
``core_clk`` at 1.2 GHz (833 ps at SS). It drops into release 1.0's place in
the top: the ports, pins, pin order and outline are release 1.0's, and
everything inside is laid out again. Its RTL is release 1.1's patched copy,
and its limits are release 1.0's but for the period, a crossing bound of
833 ps and 1.6 mW on each SRAM. The port delays outside the block are those of
the 1.125 GHz grade, so each port path keeps 56 ps less. The latency stays at
11 cycles on both outputs, since the reference model and ``PARAM.L`` fix it.

The grade shares every constraint and layout script with releases 1.0 and
1.1. The core period is a parameter of the constraints (889 ps unless set),
and the grade's own constraint files set 833 ps and read the shared ones. It
builds in a folder of its own, from the same checkout.

Starting point
~~~~~~~~~~~~~~

We timed run 17's routed database at 833 ps, at SS with the flow's
extraction, once with the reserved M7 tracks empty and once with a wire on
each, coupling counted twice for setup. The table gives the worst slack of
each class of path, by endpoint, and the endpoints below 0 ps with the top's
wires.

.. list-table::
   :header-rows: 1

   * - Class of path
     - Alone (ps)
     - Top's wires (ps)
     - Endpoints below 0
   * - Input register and tap line (``dfe_*`` to ``u_input``)
     - +34.0
     - +26.5
     - 0
   * - Phase selection and ``theta_k`` (``u_phase_interp``)
     - -14.5
     - -15.2
     - 9
   * - Multipliers and compressors (``product*``)
     - -18.9
     - -33.3
     - 63
   * - Branch sums (``sum``)
     - -10.5
     - -13.0
     - 4
   * - SRAM address and write registers
     - +139.2
     - +111.0
     - 0
   * - SRAM pins (setup of the macro inputs)
     - +263.8
     - +260.8
     - 0
   * - SRAM read data into the registers beside the macro
     - +285.3
     - +280.7
     - 0
   * - Table interpolation (``u_predistort``)
     - -14.4
     - -15.6
     - 9
   * - Segmentation and prefix sums
     - -11.9
     - -12.9
     - 6
   * - Pointer loop (``pointer`` to itself)
     - +68.9
     - +67.3
     - 0
   * - Window compare into the output registers
     - +60.0
     - +55.1
     - 0
   * - Output ports (``pa_*``, ``pm_*``)
     - +211.2
     - +209.7
     - 0
   * - Phase delay and ``pm_phase``
     - +51.8
     - +44.8
     - 0
   * - Register read-back (``u_control.response_data``)
     - +49.5
     - -38.8
     - 4
   * - Crossings (bound of 833 ps)
     - +675.4
     - +675.0
     - 0

Alone, 67 endpoints are below 0 ps and none below -30 ps (worst -18.9 ps).
With the top's wires, 95 are below 0 ps and 3 below -30 ps (worst -38.8 ps,
in the register read-back, whose address decode runs under the reserved
tracks). Hold at FF is unchanged by the period, +6.0 ps with the top's wires.
Every class that misses is a logic stage inside the core. The ports, the
SRAM pins and the pointer loop keep more than 60 ps.

Plan
~~~~

* Synthesis targets 833 ps with release 1.0's script and effort. It misses
  its own estimate by 46 ps, against 36 ps for release 1.0 at 889 ps, whose
  layout then closed with 43 ps to spare. A higher effort is held back for a
  placement that misses by more than release 1.0's did at the same stage
  (-32.8 ps at detailed placement).
* Timing repair may use SLVT cells up to the specification's 25%. Run 17
  used 13.3%.
* The floorplan, macro places and pins stay as release 1.0 has them. The
  netlist in the frozen outline must start at no more than 48% utilization,
  the grade's bound for a wire-bound core, against release 1.0's 46.03%.
* The clock tree keeps the six-level plan and its 250 ps bound on insertion.
  No skew is scheduled beyond release 1.0's later clock at the SRAMs: the
  stages before and after the missing classes are short too (tap line
  +26.5 ps, branch sums -13.0 ps), so no neighbour has time to lend.
* Port budgets count from the mean arrival at the port registers, but an
  input is launched at the reference's late arrival and captured at the port
  register's early one, so the 5% derate on the whole insertion is charged to
  it, about 32 ps at SS on run 17 (and 25 ps of hold at FF). With the 56 ps
  that the grade takes, the input class keeps +26.5 ps on run 17 with the
  top's wires. A deeper tree would charge more, so the 250 ps bound on
  insertion also bounds this charge at 37.5 ps.
* No RTL change. No class misses by more than 39 ps, and the misses are
  spread over about a hundred endpoints that sizing and SLVT reach. The
  pointer loop, which pipelining cannot shorten, keeps 67 ps.
* The ECO stage keeps release 1.0's margins on both extractions: 0 ps of setup
  at SS and 6 ps of hold at FF.
* The spare cells are placed by release 1.0's script, 216 cells in 18 islands
  of 12 (two flops each).

Power at the grade's clock rises with the frequency, by 889/833, and each
SRAM gets 1.6 mW. The drops of the block and of the top's grid add, and
release 1.1 left the top 0.33% of each rail, with the block's own check at
1.67%. The grade must keep to that share, so that it drops into the same top.
Run 17's drop scaled by the frequency gives about 1.78%, over the share, so
the grid is judged on the first layout and made denser where its drop
concentrates.

SRAM budget at 833 ps
~~~~~~~~~~~~~~~~~~~~~

From run 17 timed at 833 ps, taking the lower of the block alone and the
block with the top's wires, a real SS view may ask at most 444.6 ps of setup
on the address, 310.8 ps on the write data, 448.4 ps on the write enable and
475.0 ps on the chip enable, and take at most 642.7 ps from ``clk`` to
``rd_out`` as timed. A real FF view may ask at most 66.4 ps of hold on the
chip enable, which binds. The
figures of the grade's own layout are in the integration notes.

As built
~~~~~~~~

The plan held for timing. Release 1.0's flow closed the grade at 833 ps
without an RTL change or a higher synthesis effort (layout runs 20 to 22),
with setup +28.7 ps at SS by sign-off, and +3.0 ps of setup and +8.7 ps of
hold with the top's wires by the flow's extraction. Two settings of the grade
differ from release 1.0's:

* The clock tree stage tries leaf size 16 first. The builder's tree depends on
  the trees built before it in the same session, and on the grade's placement
  a first tree of size 16 puts every register on level 6.
* The core grid has M5 straps every 2.7 um and M7 straps every 2.688 um (42
  tracks), half release 1.0's pitches. With release 1.0's grid the project's
  own drop check read 2.27% on ``VSS``, concentrated on the rails between M5
  straps in the north-west and above the SRAM band. With both halved it reads
  1.23%, inside the block's 1.67% share. The M7 straps then take 7.2% of the
  M7 tracks. M8, M9 and the supply pins are unchanged, so the LEF is release
  1.0's.

The bench's underrun run waits for an APB edge that gives a ``STATUS`` read
exactly one possible execution edge, which needs six ``core_clk`` periods to
exceed one APB period by 60 ps. That holds only from 843.3 ps up, so the
grade's copy of the bench takes a patch of its own (``eco/grade_bench.patch``).
Where no such edge exists, the run judges each read against both candidate
edges, as Where requests meet in the interface description allows, and places
the setting edge before, between and on them in each of eight phase bins. The
grade's register interface bench also runs its core reset test at ``apb_clk``
8.34 ns, ten core periods, the ratio at which 8.9 ns tests the reset guard at
889 ps.

Smaller slot (release 3.0)
--------------------------

Release 3.0 is release 1.1's function at 889 ps for a second SoC that places
its transmit chains closer together. Its slot is at most 11,018.0 um2, about
four fifths of release 1.0's 13,772.4 um2 die, at about 1.6:1, with the pins
on the same edges in the same order. Its RTL and bench are release 1.1's
patched copies, and its limits are release 1.0's with that die area.
Everything inside the outline is laid out again. The other releases keep their outline, and the
floorplan and grid scripts take this release's outline, halo, SRAM gap, band
position and pin pitch as parameters whose defaults rebuild them unchanged.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~~

The core is 2,418 sites by 299 rows, 130.572 x 80.73 um, and the die adds
release 1.0's 1.08 um ring, for 132.732 x 82.89 um (11,002.2 um2, 1.601:1).
Counted as release 1.0 counts it, release 1.1's synthesized netlist has
3,289.1 um2 of cells with 4,085 scan flops and 2,809.0 um2 of SRAMs, which
gives a starting utilization of 57.85%, against 46.03% in release 1.0's
outline. Release 1.0's wire-bound core used 16% of the routing resources at
its first route, so the smaller core gives up area it did not need.

The floorplan check holds this release to at most 59% starting utilization.
That is the measured 57.85% and about one point more, 121 um2 or 3.7% of the
cells, room for a patch that duplicates or moves registers without adding a
pipeline stage, which the fixed latency forbids. A larger netlist would need
the bands' densities and the floorplan trials (below) judged again, so it
fails the check.

SRAM arrangement
~~~~~~~~~~~~~~~~

The four pairs keep release 1.0's order and orientations, in one row across
the core, with the outer macros flush with the core edges. Release 1.0's 2 um
halos and 2.16 um gaps between pairs would leave channels whose rows are
about 10.3 um long, under the 14 um that a row beside a macro needs for a tap
cell (design review 10). Channels without halos inside them are no fix: tap
insertion then keeps short row pieces in the gaps between pairs, the SRAM
grid's 2 um halo stops the followpins short of the pin edges where the
channel's registers sit, and endcaps land closer to a macro's M1 obstruction
than M1 spacing allows.

We narrow the halo to 0.7 um on every side of every macro and the gap
between pairs to 0.54 um (ten sites). Each channel is then

    (130.572 - 3 x 0.54) / 4 - 2 x 8.36 = 15.518 um

wide, its rows between the halos are 261 sites (14.094 um), and the 0.54 um
gaps lie inside the two halos, so no row is made there. The macro halo is one
setting, read by the floorplan, tap insertion, the SRAM grid and the
floorplan check. The SRAM grid's halo, inside which the core grid's
followpins stop, is that setting on every side, capped at release 1.0's
1.5 um along the macro. At 0.7 um the followpins reach the first row beside
each pin edge (0.712 um from the macro) and the first rows north and south of
the band (0.81 and 0.93 um from the macro's edges), and the floorplan check
holds every placed cell under a followpin of each rail.

Data still crosses the band north to south through the channels and over
the macros. On release 1.1's routed layout 410 wires cross the middle of the
band (189 on M3, 142 on M5, 79 on M7). Over 130.6 um M7 has 2,040 tracks, of
which the top takes 680. Each M7 strap covers three tracks, one of them
reserved, so the straps every 2.688 um take two more tracks each, and M7
keeps 1,263 tracks for signals, against 1,463 in release 1.0's grid. The 79
M7 crossings then take 6.3% of them instead of 5.4%, M5 keeps about 2,500
tracks and the channels' M3 about 1,720. The crossing is tighter than in
release 1.0 but far from full.

North and south bands
~~~~~~~~~~~~~~~~~~~~~

The macros leave 38.73 um of the core's height to the bands, against 48.99 um
in release 1.0. Neither the 0.7 um halos nor the 42 um macros are whole rows,
so the rows that the halos touch are lost, and 137 whole rows (36.99 um) are
left. The band's lower edge must sit on a multiple of 2.16 um from the die's
origin, so that the SRAM pins meet M4 tracks and the band's lower edge meets
a row boundary, and the floorplan script now takes that position as a
setting.

On release 1.1's routed layout the north band holds 1,502.5 um2 of cells,
the multipliers among them (the four branches hold 10,007 of 21,511 cells in
a synthesis that keeps the hierarchy), the south band 1,505.1 um2 and the
channels 796.1 um2. Each output quarter drives a contiguous run of 132 pins,
33 cells of all four phases, so its window compare stays local, and the
south band's east-west wires are the copies of each phase's window, codes
and offsets. The two bands' densities at the two positions nearest the
centre, counted on whole rows, are:

.. list-table::
   :header-rows: 1

   * - Band at
     - North rows
     - South rows
     - North density
     - South density
   * - 19.44 um
     - 19.44 um (72 rows)
     - 17.55 um (65 rows)
     - 59.2%
     - 65.7%
   * - 21.60 um
     - 17.28 um (64 rows)
     - 19.71 um (73 rows)
     - 66.6%
     - 58.5%

Horizontal wires bound a band's height. On release 1.1's routed layout the
worst vertical cut of the north band crosses 389 wires (115 on M2, 183 on M4,
91 on M6) and of the south band 388 (120, 180 and 88). We hold each band to
at most half of its M4 tracks at that cut, counted from halo to core edge,
since wires pass over the halos: at 19.44 um the north band has 410 M4 tracks
(44.6% used) and the south band 368 (48.9%), and at 21.60 um the north band's
365 would be 50.1% used. The cut counts give the two bands nearly equal
demand, so they do not decide between the positions. The trials below do,
and put the band at 19.44 um.

Power grid
~~~~~~~~~~

The drop follows the current density, because each rail is fed along its
whole M9 pin, so the shorter straps of a smaller core do not lower it. The
same cells in a core 1.26 times smaller (about 1.35 times in the north band)
take the block's own drop check from release 1.0's 1.67% to about 2.1% at
release 1.0's pitches, over the block's 1.67% share. Release 2.0 showed that
M5 and M7 straps at half pitch cut the same check by a factor of 0.54 (2.27%
to 1.23%), so we start from release 2.0's grid, M5 straps every 2.7 um and M7
straps every 2.688 um, and expect about 1.15%, or 1.25% in the north band.
M8, M9 and the supply pins keep release 1.0's pitches and offsets. The
block's share of the 2% is restated in the integration notes from the
measured drop.

Clock tree, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree keeps the six-level plan, its 250 ps bound on insertion at SS
and the skew bounds. The root comes from the west edge just above the band as
before, and the die is 10% narrower and 11% lower, so the tree's wires can
only be shorter. The scan chains are stitched by place as before, eight
chains with chains 0 to 6 within one flop of each other and chain 7 on
``apb_clk``. The
18 spare islands of 12 cells are placed by release 1.0's rules, at the
register centres of their units, at least 3 um from the band.

Port budgets do not change. The ``pa_*`` pins sit at an exact pitch of five
M5 tracks (0.240 um) centred on the south edge, slot ``4*m + k`` for
``pa_word[132*k + m]`` west to east and ``pa_valid`` last, from x = 2.988 um
to 129.708 um, so that the compact part's PA array driver can be drawn to one
pitch. The integration notes list every position, and the floorplan check
holds the layout and the LEF to that list. The other edges keep release
1.0's rules, which place their pins relative to the band: the DFE inputs at
the same fractions of the north edge, the phase words on the east edge and
the scan pins on the west edge below the band, the clocks and resets 1 to
5 um above it and the APB port above them. No west or east pin may lie beside
the band, where the outer macros sit 1.08 um from the die edge, and the
floorplan check holds that too.

Floorplan trials
~~~~~~~~~~~~~~~~

Release 1.1's netlist went through global placement, the clock tree and
global route in the new outline with the band at three positions (layout run
23):

.. list-table::
   :header-rows: 1

   * - Band at
     - Setup at SS, placed
     - Setup at SS, global route
     - Overflow
     - Tightest spot
     - Wire length
   * - 17.28 um
     - +8.1 ps
     - +23.7 ps
     - 0
     - 95% (south band)
     - 191.3 mm
   * - 19.44 um
     - +14.6 ps
     - +43.0 ps
     - 0
     - 91%
     - 191.5 mm
   * - 21.60 um
     - -21.8 ps
     - +20.9 ps
     - 1 (M2)
     - 96% (north band)
     - 196.0 mm

Release 1.0 reached +33.1 ps and 91% at the same stage, with 197.2 mm of
wire. The band at 19.44 um gives the most slack and the loosest spot, and
its clock tree puts every register on level 6 with 224.4 to 236.9 ps of
insertion.

As built
~~~~~~~~

The plan held. Release 1.0's flow, with this release's outline and release
2.0's grid, routed the band at 19.44 um with no overflow and 0 router
violations, and closed timing in its first run without an RTL change (layout
run 24): setup +59.1 ps at SS by sign-off, and +33.0 ps of setup and +6.1 ps
of hold with the top's wires by the flow's extraction. The figures that the
plan estimated came out as follows:

* The bands and channels held release 1.1's netlist at 63.3% final
  utilization, with 91% in the tightest spot of the global route.
* The block's own drop check reads 0.78% on ``VDD`` and 0.84% on ``VSS``,
  below the estimate of about 1.15%, and sign-off's drop on the workload
  0.54% and 0.56%. The integration notes restate the block's share as 0.85%.
* The clock tree put every register on level 6, with 241.4 ps of insertion
  at SS, inside the 250 ps bound.
* The spare islands, the scan chains (570 flops in each of chains 0 to 6, 85
  in chain 7) and the south pins' table held in the floorplan check.

Leakage recovery (release 3.1)
------------------------------

Release 3.1 is release 3.0 with lower leakage. Release 3.0 closed with slack
on most paths, yet all its standard cells are LVT or SLVT. In the kit the
three threshold flavors of a cell have the same footprint, pins and metal,
and differ only in the implant layers (LVT 98/0, SLVT 97/0, none for RVT). An
SLVT cell leaks about ten times its LVT twin at TT, and an LVT cell about ten
times its RVT twin, for about 20% and 29% more delay at SS. So we move data
path cells to the highest flavor that their slack allows, by a scripted ECO
stage on release 3.0's routed database. Places, sizes, wires, vias and pins
stay. The GDS changes only on the implant layers and in the names of the
cells it references, the LEF gains die-sized obstructions on the RVT layers,
and the top takes new Liberty views. Releases 1.0 to 3.0 keep their flavors.

Power of release 3.0
~~~~~~~~~~~~~~~~~~~~

Power of run 24 on the workload (whole run, 22.7 us) by group and kind, from
``make compact-power-groups``, in mW. The SRAMs' own figures come from their
typical-only view, the same at both corners, and are estimates.

.. list-table::
   :header-rows: 1

   * - Group
     - TT internal
     - TT switching
     - TT leakage
     - SS internal
     - SS switching
     - SS leakage
   * - Clock tree
     - 0.988
     - 0.975
     - 0.002
     - 0.811
     - 0.761
     - 0.022
   * - Registers
     - 2.657
     - 0.309
     - 0.011
     - 2.186
     - 0.239
     - 0.105
   * - Combinational logic
     - 0.777
     - 0.940
     - 0.058
     - 0.746
     - 0.724
     - 0.424
   * - SRAMs, view
     - 24.214
     - 0.007
     - 1.031
     - 24.214
     - 0.007
     - 1.031
   * - Total
     - 28.636
     - 2.231
     - 1.102
     - 27.958
     - 1.731
     - 1.582

Leakage is 3.4% of the block's power at TT and 5.1% at SS, and the SRAMs'
view holds 94% of it at TT. The standard cells leak 71.2 uW at TT and 551.0
uW at SS, 7.7 times as much. Sign-off reads 71.4 uW at TT (its leakage of
1.1026 mW less the SRAMs' 8 x 0.1289 mW from its per-instance report), and
the configuration's goal holds release 3.1 to 35.6 uW, just under half.

By flavor and unit, from ``make leakage-split`` on the same tables
(combinational cells go to the unit of the first register that they feed):

.. list-table::
   :header-rows: 1

   * - Group
     - LVT cells
     - SLVT cells
     - TT uW, LVT / SLVT
     - SS uW, LVT / SLVT
   * - ``g_phase[*].u_branch``
     - 7,888
     - 3,045
     - 11.54 / 34.03
     - 110.67 / 208.28
   * - ``g_quarter[*].u_output``
     - 3,562
     - 82
     - 4.81 / 0.65
     - 45.13 / 4.33
   * - ``g_phase[*].u_pair``
     - 2,388
     - 81
     - 3.54 / 0.42
     - 33.99 / 2.61
   * - ``g_phase[*].u_predistort``
     - 1,668
     - 130
     - 1.98 / 1.13
     - 19.32 / 7.11
   * - ``u_phase_delay``
     - 1,691
     - 34
     - 2.49 / 0.15
     - 24.46 / 0.75
   * - Other units and ports
     - 4,635
     - 265
     - 5.36 / 2.95
     - 52.98 / 18.02
   * - Clock tree
     - 368
     - 0
     - 1.93 / 0
     - 21.50 / 0
   * - Spare cells and their tie cells
     - 234
     - 0
     - 0.23 / 0
     - 1.86 / 0
   * - Standard cells
     - 22,434
     - 3,637
     - 31.88 / 39.33
     - 309.91 / 241.10

SLVT is 14% of the cells and 55% of the leakage at TT, and 84% of the SLVT
cells sit in the four branch units, whose multipliers hold the longest
paths.

Slack
~~~~~

The swap's candidates are the 25,422 cells outside the clock tree, the spare
cells and the synchronizers. By the worst setup slack through each cell at
SS, with and without the top's wires (the wired figure binds), at the start
of the swap (run 25):

.. list-table::
   :header-rows: 1

   * - Flavor
     - Within 20 ps
     - 20 to 50 ps
     - 50 to 100 ps
     - 100 ps or more
   * - SLVT cells
     - 0
     - 193
     - 2,668
     - 775
   * - LVT cells
     - 0
     - 113
     - 2,639
     - 19,034

No cell is within 20 ps, since the worst path keeps 33.0 ps, and no setup
endpoint is within 15 ps. A move to RVT costs a cell about 29% of its delay,
and a path of 20 cells at 889 ps needs about 200 ps of slack to take it on
every cell, so slack alone bounds the saving loosely. If every cell with 50
ps moved to RVT and every SLVT cell with 20 ps to LVT, the candidates would
leak 4.6 uW in place of 83.0 uW, 95% less. These two figures come from the
libraries' state-independent leakage, which reads about 20% above the
timer's state-weighted figure that sign-off uses. Cells on one path share
its slack, so we expected well under 95% but more than the 50% target,
because the SLVT cells alone hold 55% and most of them have 50 ps or more.

Order and rules
~~~~~~~~~~~~~~~

* SLVT cells move to LVT first, then LVT cells to RVT. A move from SLVT to
  LVT saves about ten times the leakage of a move from LVT to RVT for a
  smaller part of the slack, so it gets the slack first.
* Each pass runs in batches by the worst setup slack through a cell: 200,
  100, 70, 50, 35, 25, 18, 12 and 8 ps. A batch moves every remaining
  candidate at or above its threshold at once.
* After each batch the timer reads setup and hold at SS and FF on both of
  release 3.0's extractions: the block alone, and the block with the top's
  wires (coupling twice for setup, none for hold). Setup at SS and hold at
  FF bind. The scan enable and test mode ports are free, as in the repair
  stages, so that their trees are timed too. The timer times the design in
  full each round, because its incremental update after a master swap kept
  stale arrivals on some paths.
* A failing setup path gives back moves of the batch on it, least leakage
  saved per ps first, until their nominal delay covers the miss and 1 ps.
  Where no move lies on the path, the moves beside it and in its endpoint's
  fan-in are undone, since the timer carries the worst input slew to each
  output. A hold miss undoes the moves beside its path and in its fan-in,
  and a slew, load or fan-out violation (there are none at the start) the
  moves on its net. Rounds repeat until nothing fails, and an undone move is
  never tried again.
* The nominal delay of a cell is the mean of its arcs' delays at the third
  slew and load of each table, at SS.
* The swap keeps 5 ps of setup over the 0 ps margin, and the 6 ps hold
  margin. Flat timing at a top has read hold inside a block 4 to 6 ps worse
  than the block alone, which is the reason for the hold margin. We keep a
  like guard on setup, because the swap brings many paths to its margin,
  where release 3.0 had none within 15 ps.

Left alone, with the reason:

* The clock tree and its 27 clock gates (368 cells), so that insertion and
  skew stay release 3.0's. Registers do move, and an RVT flop loads its
  leaf with about 3% less clock pin capacitance, which the timer sees.
* The 216 spare cells and the 18 tie cells of their islands (234 cells),
  which keep the speed that a later metal-only fix at 889 ps counts on. They
  leak 0.23 uW at TT.
* The 47 cells of the five synchronizers, whose flops keep their resolution
  time, which a higher threshold lengthens.

Scan path cells move like any data cell. The scan inputs' setup and hold
checks hold in the functional constraints too, so the swap judges them, and
sign-off times shift mode, where the chains have over 500 ps of setup at 10
ns. An RVT scan flop asks more hold on its scan input (24.3 ps at FF against
11.7 ps for LVT), which the slower cells ahead of it more than cover.

The kit's DRC deck has one rule on the implant layers, that LVT and SLVT
never overlap, and no width or space rule for them, so an LVT or SLVT cell
alone between RVT cells is legal. The swap makes such islands in every row,
so sign-off's DRC is run on every window of the die, not only the 36 that a
run draws. LVS is unchanged in kind, since the flavors have the same metal
and pins.

As built
~~~~~~~~

The swap ran once on run 24's database (layout run 25) and met every target
on its first attempt, so no second attempt was made. Of the 25,422
candidates, 17,452 cells are now RVT, 7,878 LVT and 741 SLVT, against 0,
22,434 and 3,637 in release 3.0 (clock tree, spares and synchronizers
included). SLVT falls from 14.0% to 2.8% of the cells.

* Sign-off reads the standard cells' leakage at TT as 24.1 uW (1.0553 mW
  less the SRAMs' 1.0312 mW), 66.3% below release 3.0's 71.4 uW. By the
  flow's own analysis it is 24.0 uW at TT and 210.4 uW at SS, 66% and 62%
  below release 3.0. The 741 SLVT cells left, 94% of them in the branch
  units, hold 39% of the leakage at TT.
* Setup at SS with the top's wires came down from 33.0 to 5.0 ps, the
  swap's own margin, and 115 setup endpoints are now within 15 ps of 0.
  Sign-off reads +14.2 ps for the block alone (release 3.0: +59.1 ps).
* Hold at FF with the top's wires rose from 6.1 to 9.5 ps, since the slower
  cells delay the short paths too. Sign-off reads +9.6 ps at FF.
* The clock tree is release 3.0's. Insertion at SS, TT and FF and register
  skew moved by 0.1 ps at most, and the flops' lighter clock pins moved the
  reference register of the port budgets.
* The SRAM inputs lost 120 to 137 ps of setup at SS and gained 18 to 29 ps
  of hold at FF, which changes the budget of a real memory view
  (integration notes, Release 3.1).
* A metal-only fix on release 3.1 starts from about 5 ps of setup on the
  paths that the swap brought to its margin, where release 3.0 left 33 ps.
  The spare cells keep their LVT flavor.

Four wide table SRAMs (release 4.0)
-----------------------------------

Each phase reads its AM-AM and AM-PM entries at the same address in the same
cycle, so one 64-bit word per entry can hold both. Release 4.0 is release
1.1's function at 889 ps in release 3.0's slot and pins, with one
``fakeram_256x64`` per phase in place of two ``fakeram7_256x32``: four macros
in place of eight, laid out again on all layers and ending with release 3.1's
threshold swap. It takes release 3.0's place in the top. Its RTL change is
the patch ``eco/wide_rtl.patch``, applied after release 1.1's patch to a copy
of the sources in ``build/wide/src``; releases 1.0 to 3.1 are built from the
sources as they were. Every target of release 3.0 stands, and release 3.1's
leakage target is added (Leakage below).

The kit's ``fakeram_256x64`` is 16.72 x 42 um (702.24 um2), exactly two
``fakeram7_256x32``, so the macros still take 2,809.0 um2. Its Liberty view
has the same access, setup and hold arcs as the 256x32's and the same energy
per clock, and is typical only, so its timing is derated as before and every
SRAM figure is an estimate. It has no write mask, and its 139 signal pins
(``rd_out`` 0 to 63 from the bottom, ``wd_in`` 0 to 63, ``addr_in``,
``we_in``, ``ce_in``, ``clk``) lie on M4 along its west edge, in R0, from
0.05 to 41.7 um at a 0.288 um pitch. The project's model
``models/fakeram_256x64.sv`` stores the written word, as the 256x32 model
does, where the kit's model ORs it into the old one.

Table word and read path
~~~~~~~~~~~~~~~~~~~~~~~~

Phase ``k``'s macro is ``g_phase[k].u_table_ram.u_sram``. Its word at address
``i`` holds ``AMAM[i]`` in bits 31:0 and ``AMPM[i]`` in bits 63:32, with the
entry layout of Predistortion tables. The address and data registers of
``pacg_table_pair`` are release 1.1's: in a sample the address register loads
``y_k[11:4]`` at edge 4, the macro reads the word at edge 5, and the AM-AM and
AM-PM data registers load its two halves at edge 6, so the pipeline and its
latency of 11 are unchanged. One chip enable now serves both tables; it is
set for a sample with ``dpd_enable`` set and for every table access.

A table read executes as in release 1.1: the macro reads the whole word, both
data registers load it, and the read returns the half that the address
selects (bit 10) from the copy that ``read_copy`` selects. Its N stays 6.

Table write as a read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An APB write carries one 32-bit entry of one table, and the macro has no
write mask, so a table write reads each copy's word, replaces the addressed
half and writes the word back. Counted from the ``core_clk`` edge ``E`` at
which the core executes the transfer (two edges after the request
synchronizer shows it):

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - What happens in each of the four phases
   * - E
     - The access is checked against the state and the strobes; a good one
       raises the table access for one cycle.
   * - E + 1
     - The pair's address register loads the entry's index, and its write
       registers the new entry and which half it replaces. The macro's
       enable is set, for a read.
   * - E + 2
     - The macro reads the word.
   * - E + 3
     - The data registers load the word read; the enable and the write
       enable are set.
   * - E + 4
     - The macro writes the word back, the addressed half replaced by the new
       entry and the other half as read. The acknowledge rises on the same
       edge.

N of a table write is therefore 6, as for a table read, where release 1.1's
was 4, and a table write takes 4 wait states at the nominal clocks (3 or 4
before). The interface description gives the wait states.

A core reset is seen by every region on the same edge, since each region's
reset register is loaded from the same synchronizer. Seen on edge E, the
transfer is not executed. Seen on edge E + 1, E + 2 or E + 3, it clears the
table access, the read pipeline and every pair's enables before the write
enable reaches a macro, and no copy is written. Seen on E + 4 or later, the write enables were set at E + 3 and the
macros, which have no reset, write at E + 4: all four copies are written.
Either way the four copies agree, and the response is ``apb_pslverr`` unless
the acknowledge was seen first, as for any transfer met by a core reset. An
APB reset does not reach the core: an execution that has begun runs to E + 4
and writes all four copies, and the transfer has no response on the bus.

A start request (``TX_CTRL``) or a ``read_copy`` change (``CONFIG``) cannot
land inside the read-modify-write, because the block carries one transfer at
a time: the next transfer executes only after the acknowledge at E + 4 has
been seen and dropped, at E + 11 at the earliest (Reads near a start in the
interface description counts the same seven edges from an acknowledge). The
state is therefore ``idle`` through every cycle of it, the DFE samples
offered then are ignored, and the datapath never reads a macro while a write
is in flight. The data registers keep the word read until the next sample
or table access, which no output shows.

The first write of an entry after power-up writes the other half's
undefined bits back unchanged, so the rule that every entry of both tables
is written before ``dpd_enable`` is set still covers every word.

Floorplan
~~~~~~~~~

Release 3.0's outline, rows, halos (0.7 um), grid and band stay: a core of
130.572 x 80.73 um in a die of 132.732 x 82.89 um, with the SRAM band from
19.44 to 61.44 um. The four macros take 66.88 um of the core's width, as the
eight did, and leave 63.69 um for channels.

Each macro stands upright (R0) at the east end of a quarter of the core
(32.643 um), so that its pin edge faces a channel of its own to its west,
15.923 um wide, and its pinless east edge meets the next phase's channel. The
macros' lower left corners are at x = 17.003, 49.646, 82.289 and 114.932 um,
and the last is flush with the core's east edge. Inside the 0.7 um halos the
channel rows are 14.52 um, above the 14.04 um that a tap needs. The channel
holds the phase's table registers (address, write and data registers) and
the hold buffers in front of the macro's inputs, as release 3.0's channels
did. Predistortion and segmentation stay south of the band and the branch
multipliers north of it.

The macro's pin edge carries 139 pins in 41.6 um on M4, one every sixth M4
track (0.288 um over a 0.048 um pitch), where a 256x32 had 75 pins every
eleventh. The read data leaves the lower 18.2 um of the edge and the write
data the next 18.2 um, and the address and controls sit in the top 3.5 um.
Each pin escapes on its own M4 track, so the edge needs 139 of the 868 M4
tracks beside it, and the channel's cells reach the pins from M2 to M5 over
a 15.2 um wide column.

The buses that cross the band run through the channels' mouths. They are
the interpolated samples into the address registers (12 bits a phase, from
the multipliers in the north), the table words out of the data registers
into predistortion (64 bits a phase, to the south) and the table entries
written and read over the register interface, and the phase words from
predistortion east to the phase path, which stay south of the band. Counted
on the placed layout, up to 284 nets leave one channel to the north and 257
to the south, against 371 and 218 in release 3.0's busiest channel.
The mouth of a 15.9 um channel offers about 440 M3, 330 M5 and 165 M7
vertical tracks (two thirds of M7 are the block's), so its demand is at most
about a third of its tracks, as in release 3.0.

The side pins are release 3.0's and are placed where release 3.0's LEF has
them, on their layers and at their centres, not derived from the band: the
APB port and the clocks above 62.9 um, the scan and phase outputs below
15.4 um. The floorplan check holds every signal pin to release 3.0's LEF, as
it holds the ``pa_*`` pins to the pin table. The band stays at 19.44 um,
since the trials below met their targets there. A band at 17.28 um would
still clear ``pm_valid`` (15.324 um) and ``core_clk`` (62.928 um), while one
at 15.12 or 21.60 um would put one of them beside a macro.

Power grid
~~~~~~~~~~

The core grid is release 3.0's. The macro grid adds M5 straps at a 2.16 um
pitch over each macro, joined to its M4 supply pins and to the core's M6
straps, which now cover 16.72 um macros: twice the straps of a 256x32 over
the same area.

The drop analysis gives each macro its view's power on the workload plus
6.16 mW, so that each draws 9.32 mW, twice a 256x32's 4.66 mW (3.16 mW from
its view and 1.5 mW added). The four macros then draw 37.28 mW, the eight
macros' 37.28 mW of release 3.0, at the same current per unit of macro area
and from four places twice as wide. We expected release 3.0's drop, 0.54% and
0.56% by sign-off and 0.78% and 0.84% by the block's own check, within a few
hundredths of a percent, since the macro grid joins each macro to twice as
many straps. As built it is higher (below), with the worst point inside a
macro, so the block's share of the 2% is restated as 1.0% of each rail,
leaving the top 1.0%.
Every SRAM power figure is an estimate from the typical-only view, whose
energy per clock does not grow with the width, so the lower view power of
four macros is not a saving.

Floorplan trials
~~~~~~~~~~~~~~~~

Two arrangements were taken through placement, the clock tree and global
route on release 4.0's synthesized netlist (21,086 cells, 58.3% starting
utilization), with ``make wide-trial WIDE_ARRANGEMENT=own`` and ``shared``:
the one above, and one with the macros of phases 0 and 1, and of 2 and 3,
facing each other across a shared channel of 31.58 um, the pairs meeting on
their pinless edges 0.54 um apart. Run 26 records both. Both routed globally
with no overflow.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Setup at SS after global route and repair
     - Hold at FF
     - Wire length
     - Cell area
     - Tightest spot
   * - own channel
     - +20.4 ps
     - +6.7 ps
     - 209.3 mm
     - 3,891.8 um2
     - 100% at (47.9, 17.1) um
   * - shared channel
     - +20.1 ps
     - +7.3 ps
     - 197.1 mm
     - 3,879.5 um2
     - 93% at (50.2, 18.2) um
   * - release 3.0 (run 24)
     - +43.0 ps
     - +7.5 ps
     - 191.5 mm
     - 3,772.8 um2
     - 91% at (73.0, 17.1) um

Both reach the same setup, bound by the branch multipliers, the
interpolation multipliers of predistortion and the phase interpolator, as in
release 3.0. The shared channel uses 6% less wire and its tightest spot is
less full, but both route with no overflow. Taken on through detailed route
and the ECO rounds, the own channel kept +14.9 ps of setup and +6.8 ps of
hold at FF with the top's wires, the shared one +19.1 ps and +6.1 ps, and
after the swap +5.0 and +6.6 ps against +5.1 and +6.1 ps. Hold with the
top's wires is the margin that a top has found short, so we took the own
channel, which also needs no fallback for the spare cells: the shared
channel put every control and APB register north of the band, and the
southern control island had to follow them.

As built
~~~~~~~~

Layout run 27 is the own channel on the final RTL, built by ``make
wide-layout``: the flow of release 3.0 with the ECO rounds held to 5 ps of
setup on both extractions, then the swap. It met every target on its first
routed attempt, so no second attempt was made. Sign-off's figures are those
of its run with ``--record`` on the tree of ``f25defd``.

* Sign-off reads setup +13.1 ps at SS and hold +24.9, +15.4 and +8.1 ps at
  SS, TT and FF, shift setup +565.9 ps and hold +8.1 ps. With the top's wires
  the flow's extraction gives +5.0 ps of setup and +6.6 ps of hold after the
  swap (+14.9 and +6.8 ps before it).
* The standard cells leak 25.1 uW at TT by sign-off, 57.9% below the same
  layout's 59.7 uW before the swap (release 3.1: 24.1 uW). By the flow's
  analysis they leak 222 uW at SS (release 3.1: 211 uW). 18,102 cells are
  RVT, 8,394 LVT and 720 SLVT (2.6%).
* The drop is 0.77% on ``VDD`` and 0.78% on ``VSS`` by sign-off on the
  workload, worst inside ``g_phase[3].u_table_ram.u_sram``, and 0.88% and
  0.96% by the block's own check with the timer's default activity (release
  3.0: 0.54% and 0.56%, 0.78% and 0.84%). Each macro's 9.32 mW now enters
  the grid at one place of 16.72 um, where two 4.66 mW macros entered at two.
* The clock reaches the registers at 241.7, 180.7 and 147.2 ps at the
  latest at SS, TT and FF, with 12.3 ps of register skew at SS.
* The SRAM inputs keep less setup than in release 3.0. The write data comes
  from the data registers through the half select and a chain of hold
  buffers in one cycle, and the swap slowed those buffers: 98.6 ps of setup
  at SS before the swap, 9.5 ps after it, so a real SS view may ask at most
  59.5 ps of setup on ``wd_in`` (release 3.1: 358.5 ps).
* Power on the workload at TT is 43.49 mW by sign-off (release 3.1: 43.66
  mW). The SRAMs' view gives 12.64 mW for four macros where it gave 25.25 mW
  for eight, because its energy per clock does not grow with the width. That
  is no saving: the drop analysis takes each macro at twice a 256x32's power.

