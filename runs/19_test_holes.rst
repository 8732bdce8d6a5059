Record 19: three weaknesses of release 1.1's tests
==================================================

Release 1.1 left three known holes in its tests: survivors of further mutant
draws in the register interface, a late clear of ``STATUS.underrun`` that no
read could see, and a four-state reset check that read no register into a
four-state variable. No RTL, no locked bench file and no layout changed. The
new and changed tests are the register interface bench (``tb/pacg_regs_tb.sv``,
an extra bench of both sign-off configurations) and the four-state reset
check (``tb/pacg_xcheck_tb.sv``).

Handshake survivors
-------------------

Before any change, ``signoff run signoff/pacg.toml --only mutants --seed 2``
passed its bars but left four survivors, and ``--seed 3`` six::

    survivor 11 (all): rtl/pacg_sync.sv:14: bit 0 of a constant inverted in 'if (!reset_n) begin', in the logic of u_control.u_request_sync.data_out
    survivor 18 (all): rtl/pacg_control.sv:202: the arm 'EXECUTE: begin' is never taken, in the logic of u_control.respond_count
    survivor 92 (control): rtl/pacg_control.sv:215: u_control.acknowledge stuck at 1 in 'if (respond_count == 2'd0) begin'
    survivor 93 (control): rtl/pacg_control.sv:168: u_control.guard_count[4] inverted (Yosys's $dff, pin Q, bit 4 of 5)

    survivor 3 (all): rtl/pacg_control.sv:309: bit 2 of a constant inverted in 'drain_count == 4'(LATENCY-1)'
    survivor 14 (all): rtl/pacg_sync.sv:14: u_apb_bridge.u_acknowledge_sync.reset_n stuck at 1 as the condition of 'if (!reset_n) begin'
    survivor 94 (control): rtl/pacg_control.sv:202: bit 1 of 'respond_count - 2'd1' inverted in 'EXECUTE: begin'
    survivor 102 (control): rtl/pacg_apb_bridge.sv:51: u_apb_bridge.core_ready stuck at 1 in 'request && core_ready'
    survivor 104 (control): rtl/pacg_control.sv:172: bit 4 of 'guard_count - 5'd1' stuck at 0
    survivor 109 (control): rtl/pacg_table_pair.sv:52: g_phase[0].u_pair.valid stuck at 1 in 'valid && dpd_enable'

The common cause is the clock ratio. At 889 ps against 5 ns the APB side
reads a response several core cycles after its acknowledge, draining ends
long before the next access can execute, and a request left up by a core
reset falls long before the reset guard of 31 core cycles ends. So an
acknowledge raised early, a longer draining state, a shorter guard or a
request synchronizer that forgets a request left up all look correct. The
bench of release 1.0 also never checked the edge on which ``apb_pready``
rises.

The register interface bench has four tests, run seven ways:

* ``core_reset``: a core reset of 1, 2 and 4 core cycles at eight positions
  inside a ``CONFIG`` write, a ``TX_CTRL`` start, a table write, a table read
  and a ``STATUS`` read, and with no transfer in flight, then ``STATUS``,
  ``PARAM``, ``CONFIG`` and ``TX_CTRL`` read from the fourth APB edge after
  the release. With no transfer in flight a ``CONFIG`` write is set up on the
  first edge and must change nothing, where the guard outlasts three APB
  periods. Run at the specified clocks, at ``apb_clk`` 8.9 ns (the guard
  still outlasts three periods) and at 20 ns (a request left up outlasts
  the guard, and the first-edge write is left out).
* ``apb_reset``: an APB reset of 1.3 and 10 ns at eight positions inside a
  ``CONFIG`` write, a table write, a table read and a ``STATUS`` read, in
  ``idle`` and during a transmission, with a read set up on the first edge
  after the release. With the core idle the edge that loads ``apb_pready``
  is computed from the recorded clock edges (taken on the seventh APB edge,
  acknowledge five core edges later) and must match. Run at the specified
  clocks and at ``core_clk`` 29.3 ns.
* ``tables``: table writes and reads back to back at eight phases of the core
  period, and every copy, at ``core_clk`` 29.3 ns, where the APB side takes a
  response within one core cycle of its acknowledge.
* ``draining``: at ``core_clk`` 29.3 ns every access executes on a known
  core edge, so ``STATUS`` and ``CONFIG`` are read 8, 11, 12 and 13 edges
  after a stop executes, and a restart is written in draining 8 to 12 edges
  after the stop and followed by the earliest read.

Each survivor was made by hand in a scratch copy of the RTL, and the bench
was run on it before it was kept:

.. list-table::
   :header-rows: 1

   * - Draw, number
     - Change made by hand
     - Caught by
     - First message
   * - 2, 11
     - request synchronizer output resets to 0
     - ``core_reset`` at ``apb_clk`` 20 ns
     - ``CONFIG`` reads 0x00001231 after a core reset met its write,
       expected 0x00000902
   * - 2, 18
     - ``respond_count`` decrements in ``EXECUTE``
     - ``apb_reset`` (both clocks), ``tables``, ``draining``
     - ``apb_pready`` loaded on APB edge 11 after the release, expected 10
   * - 2, 92
     - acknowledge set in every ``RESPOND`` cycle
     - ``tables``, ``apb_reset`` at ``core_clk`` 29.3 ns
     - table read gave 0x00000000, expected 0x2e3d05e1
   * - 2, 93
     - bit 4 of ``guard_count`` inverted at the flop's output, the held
       value kept inside the flop
     - none, see below
     -
   * - 3, 3
     - draining ends at count 14
     - ``draining``
     - ``STATUS`` read 13 edges after a stop gave 0x00000004, expected
       0x00000001
   * - 3, 14
     - first flop of the acknowledge synchronizer without reset
     - ``apb_reset`` at the specified clocks
     - ``apb_pready`` loaded on APB edge 9 after the release, expected 10
   * - 3, 94
     - bit 1 of the ``RESPOND`` decrement inverted
     - ``tables``, ``apb_reset`` at ``core_clk`` 29.3 ns
     - table read gave 0x00000000, expected 0x2e3d05e1
   * - 3, 102
     - ``finish`` without ``core_ready``
     - none, see below
     -
   * - 3, 104
     - bit 4 of the guard decrement stuck at 0 (16 edges)
     - ``core_reset`` at ``apb_clk`` 8.9 ns
     - ``CONFIG`` reads 0x00000b31 after a write on the first edge after a
       core reset, expected 0x00000902
   * - 3, 109
     - phase 3's AM-PM SRAM enabled without the valid
     - none, see below
     -

Survivor 93 was made by hand with the held value kept inside the flop. Then
the reset loads 31, which reads as 15, each edge stores the value read minus
one, so the values read run 15, 30, 13, 28 ... 2, 17, 0, and they first reach
zero on the 31st edge after the reset, as the plain counter does, and stay
there. That copy is equal to the design after every reset and no run caught
it. Sign-off's mutant inverts the bit on the hold path as well, so its count
leaves zero again and comes back every 32 edges, and accesses wait for it.
The ``draining`` run caught that one, because every execution edge is
checked there (``an access aimed at core edge 647 was set up after core edge
652``).

Two survivors change no port in a cycle that the interface defines, at any
timing of the two clocks:

* 102: ``abort || finish`` is unchanged, so the request, ``apb_pready`` and
  ``apb_pslverr`` are unchanged. Only ``apb_prdata`` is loaded as well when
  the flag and the acknowledge are seen on the same edge, a read that ends
  with ``apb_pslverr``. The interface defines ``apb_prdata`` only while
  ``apb_pready`` is high on a read without error, and every such read loads
  it again.
* 109: the SRAM copy is read on every cycle at its address register, which
  holds the last valid or table address. The data registers take its output
  only on the edge after a valid group's read or a table read, and on the
  edge before each the unchanged design enables the same SRAM with the same
  address, so they load the same word.

Late clear of the underrun flag
-------------------------------

A late clear differs only for a read executed one edge after the move from
``idle`` to ``active``. Two executions are at least eight core edges apart
at any clock ratio, unless an APB reset cuts a transfer (see Limits found):
the acknowledge rises one edge after an
execution, the core drops it on the edge after its synchronizer shows the
request low, and the next request passes the same synchronizer before it is
executed. A start written in ``idle`` at edge E moves the state at E + 1 and
the first read executes at E + 8 or later. A start written in draining comes
at least eight edges after the stop (S), the move is at S + 13, and the first
read executes at S + 16 or later. So no port can see the late clear. The
``draining`` run confirms the count: with the restart at S + 8 to S + 12 the
first read executes at S + 16 to S + 20 and reads ``active``. The interface
description gives the count under Reads near a start.

Four-state reset check
----------------------

The check read ``STATUS`` once, 200 ns after reset, into a two-state
variable, so an unknown bit read as 0. It now reads ``STATUS`` and ``PARAM``
four-state after the release of both resets (set up on the fourth APB edge
after ``core_rst_n`` rises), after an APB reset alone (set up on the first
edge after the release) and after two core resets alone, the second after a
transmission with gaps, and fails on any unknown bit or an error response.

.. list-table::
   :header-rows: 1

   * - Input
     - Before
     - After
   * - release 1.0 RTL (``make sim-xcheck``)
     - pass
     - pass, 947 core cycles and 8 reads checked
   * - patched copy (``make eco-xcheck``)
     - pass
     - pass
   * - ``STATUS`` without reset (fault of the sign-off configuration)
     - fail, on the outputs
     - fail, first on ``STATUS read after the release of both resets: bits
       0x00000007 of 0x0000000X, a bit that it reads is unknown``
   * - patched copy with the planted underrun fault
     - pass
     - fail: ``STATUS read after the release of both resets: bits 0x00000008
       of 0x0000000X``, and ``STATUS reads 0x00000009 after the core reset
       after a transmission``
   * - ``+inject=x`` (``make sim-fails``)
     - fail on ``apb_prdata is unknown``
     - the same

The two faulty inputs were built in a scratch folder: the status fault
applied to a copy of ``rtl/``, and the underrun fault applied to a copy of
``eco/underrun_rtl.patch`` and that applied to another copy. The four-state
runs used the simulator through ``make sim-xcheck`` with ``RTL_FILES`` set to
each copy.

Sign-off runs
-------------

Every run used ``-j 4``, one at a time, with ``make eco-source`` before the
release 1.1 runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Folder under ``build/signoff``
     - Result
   * - release 1.0, lock, design, bench, mutants
     - ``t15_main``
     - pass: 11 bench runs; mutants 100% and 100%, the extra bench passing
       every run with no mutant on
   * - release 1.1, lock, design, bench, mutants
     - ``t15_eco``
     - pass: 12 bench runs; mutants 100% and 100%
   * - mutants, seed 2, before
     - ``t15_seed2_before``
     - pass, survivors 11, 18, 92, 93
   * - mutants, seed 2, after
     - ``t15_seed2``
     - pass, no survivor: 11 by ``core_reset`` at ``apb_clk`` 20 ns, 18 and
       93 by ``draining``, 92 by ``tables``
   * - mutants, seed 3, before
     - ``t15_seed3_before``
     - pass, survivors 3, 14, 94, 102, 104, 109
   * - mutants, seed 3, after
     - ``t15_seed3``
     - pass, survivors 102 and 109: 3 by ``draining``, 14 by ``apb_reset``,
       94 by ``tables``, 104 by ``core_reset`` at ``apb_clk`` 8.9 ns
   * - release 1.0 and 1.1, bench and mutants with ``--record``
     - ``t15_record``, ``t15_record_eco``
     - pass, as above; the five bench figures of each written to
       ``runs/signoff.csv`` equal the rows already there (4 samples a cycle,
       latency 11, mismatch 0)

The default draw was caught in full by the design's own bench before and
after. The seeded draws pass their bars either way, and sign-off notes that
at a release only the design's own bench counts (93.3% and 90.0% for seed 2,
93.3% and 80.0% for seed 3).

Limits found
------------

The bench was also run by hand away from its sign-off clocks, to bound the
argument for the late clear. Two runs failed, and neither is among the
bench's sign-off runs, since both lie far from the specified clock ratio:

* ``apb_reset`` with ``apb_clk`` at 0.5 ns (and 0.3 ns) against ``core_clk``
  at 0.889 ns failed 26 (53) checks, the first ``0x008 reads 0x00000b05,
  expected 0x00000902 or 0x00001202``. The APB reset ends, and the bridge
  sees the acknowledge low, while the core still executes the transfer that
  the reset cut. The next request is answered by the old acknowledge, so it
  returns the previous read's word (``PARAM``).
* ``core_reset`` with ``core_clk`` at 4 and 6 ns against ``apb_clk`` at 5 ns
  ended on the ``apb_pready`` watchdog. The core-in-reset flag clears four
  APB edges after the release, before the core leaves reset five core edges
  after it, and the core takes the next request for one left up, so each
  side waits for the other.

Both are rows T4 and T5 of the design review and are stated in the interface
description. They need an RTL change to close and stay open.

Not checked
-----------

* The extra bench counts for sign-off's mutants and coverage only, and not
  at a release, where the design's own bench alone binds.
* Survivors 102 and 109 of seed 3 rest on the arguments above, not on a proof.
* The late clear of the underrun flag was not made as a mutant, since the
  argument shows that no read reaches the edge where it would differ.
* The four-state check does not run at the slow clocks of the register
  interface bench.
