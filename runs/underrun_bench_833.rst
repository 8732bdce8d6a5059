Underrun flag bench at 833 ps
=============================

The 1.2 GHz grade runs release 1.1's RTL with ``core_clk`` at 833 ps and
``apb_clk`` at 5 ns. The main testbench's underrun run cannot run there. It
waits for an APB edge that falls just after a core edge, and six core periods
come 2 ps short of one APB period, so it stops before its first check. The
new testbench ``tb/pacg_underrun_tb.sv`` (top ``pacg_underrun_tb``) covers
``STATUS.underrun`` at 833 ps instead. It was written from the specification
and the interface description, and it drives and reads the ports only.

How a read is judged
--------------------

The bench rebuilds the flag after each run from the recorded core edges:

* A sample was accepted at edge j exactly when ``pa_valid`` is set after edge
  j + 11. Where a core reset cuts that group, acceptance follows
  ``dfe_valid`` and the state. Every other edge is also held to
  ``dfe_valid`` and the state, which gives about 20,000 checked edges in each
  run.
* The state follows the ``TX_CTRL`` writes and the core resets. The flag sets
  and clears as the specification's Transmit control section gives it, and
  it clears on the fourth core edge after ``core_rst_n`` falls.
* A read returns ``STATUS`` as it stands before the edge at which the core
  executes it. That edge lies three to five core periods after the request
  edge, and before the acknowledge that ``apb_pready`` follows (interface
  description, Wait states). At 833 ps this leaves two candidate edges. A read
  passes if it matches the value before one of them. Where a flag edge falls
  between the candidates, both values are allowed, as in Where requests meet.
* The interface's fixed values are checked as well. A read after a start
  without a gap gives 0x2, idle after a burst with a gap gives 0x9, and the
  first read taken after a core reset gives 0x1. A transfer set up on APB
  edges 1 to 3 after a core reset must end with ``apb_pslverr``, and one on
  edge 4 must not. A read set up on the first edge after an APB reset must
  complete.

Six core periods fall 2 ps short of one APB period, so the phase between the
clocks sweeps a full core period every 2.1 us. The flag run places the set
edge 2, 3 and 4 core edges after the first core edge that follows the read's
setup edge. It continues until every one of eight phase bins has a read with
the set edge just before its candidates, one with it between them and one
with it on the last candidate.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Result
   * - ``+test=flag``
     - A stream that starts late or stops early, and gaps offered in
       ``idle``, leave the flag clear. One sample, a gap and the stream set
       it. It holds through reads, a start while active, a ``STATUS`` write,
       a stop and a stop in ``idle``, and a start clears it. It also covers
       one-edge gaps next to the start and reads against the set edge in
       every phase bin, then random gaps.
     - PASS, 230 reads (175 with the flag set), 89 set edges
   * - ``+test=core_reset``
     - 48 core resets of 1, 2, 4, 9, 48 and 130 core cycles at eight phases
       of ``apb_clk``, in mid-stream with the flag set, in ``idle``, during
       ``draining`` and with a read in flight. A read or a start is set up on
       APB edge 1, 2 or 3 after the release, and a read on edge 4. The
       stream keeps running through each reset.
     - PASS, 48 refused first transfers, 12 reads taken on edge 4
   * - ``+test=apb_reset``
     - 40 APB resets of 1 to 9 cycles with a read, or a start while active,
       in flight. A gap can fall inside the reset, and the flag can be set in
       ``idle``. A read is set up on the first edge after the release.
     - PASS, 40 first reads completed

Each run takes under 0.1 s in the simulator. The three runs also pass from
random and all-ones initial state, and at ``+period_ns=0.889``.

Planted faults
--------------

Each fault was planted in a scratch copy of the underrun RTL patch, applied to
release 1.0's sources and built with the bench.

.. list-table::
   :header-rows: 1

   * - Fault
     - flag
     - core_reset
     - apb_reset
   * - flag kept through a core reset (the project's planted fault)
     - pass
     - FAIL
     - pass
   * - flag never sets
     - FAIL
     - FAIL
     - FAIL
   * - flag cleared by a ``STATUS`` read
     - FAIL
     - FAIL
     - FAIL
   * - flag cleared one edge after the move to ``active``
     - pass
     - pass
     - pass

Some report lines::

    read after the core reset at 456300 ps read 0x00000009, the interface gives 0x00000001
    one sample, a gap, then the stream at 791300 ps read 0x00000002, allowed [edge 953: active, flag 1] [edge 954: active, flag 1]
    read again at 826300 ps read 0x00000002, the interface gives 0x0000000a

We missed the late clear. With it, the flag clears on the start register,
which is high for the one cycle after the move, rather than on the move
itself. So the flag differs only before the second edge after the move. The
write that starts the transmission executes one edge before the move, and a
second execution comes at least eight edges after it (interface description,
Reads near a start), so no read can see the difference. The flag also cannot
set in that cycle, because the set term excludes the start. No test at the
ports can find this fault at any clock ratio.

Sign-off trial
--------------

The trial configuration was a copy of the grade's with the bench as an
``[[extra_bench]]`` entry (``+test=flag``, ``+test=core_reset``,
``+test=apb_reset``). ``signoff run ... --only design,bench`` gave PASS for
design and FAIL for bench. The failure is the main testbench's
``run/test=underrun``, which stops at 833 ps as described above. That check
runs only the main testbench, with no extra bench. ``--only design,coverage``
built and ran the new bench, and its three runs ended with ``BENCH PASS``. The
coverage check still ended in error on the main testbench's underrun run, so
it gave no coverage figure.

Not checked
-----------

* The late clear above.
* ``TX_CTRL`` written during ``draining``, and ``STATUS`` read in
  ``draining``. At these clocks draining ends before the next access can
  execute. The register interface bench covers them with a slow
  ``core_clk``.
* Mutants, and the bench on the synthesized and routed netlists.
