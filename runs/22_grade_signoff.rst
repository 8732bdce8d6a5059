Run 22: sign-off of release 2.0 with the grade's bench patch
============================================================

Run 22's layout was complete, but release 2.0 was not signed off. The bench's
underrun run waits for an APB falling edge whose setup edge lies 30 ps to
6 x P - 5,030 ps after a ``core_clk`` edge, so that a ``STATUS`` read has
exactly one possible execution edge. That window is 274 ps wide at 889 ps and
empty below 843.3 ps. At 833 ps six periods are 4,998 ps, the wait failed
after 64 attempts, and the run stopped before its first check. Bench,
coverage, mutants and gate simulation failed whatever the design did.

The fix is a patch of the grade's own, ``eco/grade_bench.patch``, applied to
the grade's copy after release 1.1's bench patch. The locked files
(``tb/pacg_tb.sv``, ``tb/pacg_model.sv`` and ``eco/underrun_bench.patch``)
are unchanged, so releases 1.0 and 1.1 keep their benches. No RTL, layout
script or limit changed, and run 22's DEF, netlists and views stand.

What the patch changes
----------------------

* The run first asks whether the clocks give an exact setup edge (the same
  bound as before). Where they do, as at 889 ps, the old loop over offsets
  -2 to 2 runs unchanged.
* Where they do not, the run places the sample that ends a gap so that the
  setting edge falls just before a read's two candidate execution edges, on
  the first and on the last. A read whose setting edge is on the first
  candidate may return either value (interface description, Where requests
  meet). The run repeats until each of eight phase bins, the delay from the
  setup edge to the next core edge in eighths of a period, holds all three.
  It takes APB edges at least 30 ps from every core edge, as the exact wait
  does, and fails after 1,000 APB edges without a fitting one.
* Every read is judged by the bench's existing execution window and
  comparison, which already leaves a read open where the flag differs
  between its first and last candidate. The run now also prints how many
  reads had one candidate edge, two, or more.

Results
-------

The bench's own lines of ``+test=underrun``:

.. list-table::
   :header-rows: 1

   * - Period, RTL
     - Bench
     - One candidate
     - Two
     - More
     - Checked
     - Open
     - Verdict
   * - 889 ps, release 1.1
     - release 1.1's
     - not printed
     - not printed
     - not printed
     - 59
     - 0
     - BENCH PASS
   * - 889 ps, release 1.1
     - patched
     - 9
     - 4
     - 46
     - 59
     - 0
     - BENCH PASS
   * - 833 ps, release 2.0
     - release 1.1's
     - none
     - none
     - none
     - none
     - none
     - stops at 2.18 us: no APB edge falls just after a ``core_clk`` edge
   * - 833 ps, release 2.0
     - patched
     - 2
     - 30
     - 103
     - 127
     - 8
     - BENCH PASS, each of the 8 bins holds one read at each of the 3 places

At 889 ps both benches were built by Verilator with sign-off's options on
release 1.1's patched copy, one of them with the grade's patch as well, and
every one of the 12 runs gave the same output apart from the new count line,
the same end time included. In a scratch copy that printed the bench's random
generator state, cycle count and samples offered at the end, those agreed in
all 12 runs, so the stimulus is unchanged. The four-state simulator gave the
same comparison. Most reads have three or more candidate edges, mainly reads
set up right after another transfer, and these are judged only where the
flag holds over the whole window, as in release 1.1.

Sign-off's lines before (release run on the tree of ``ef0a487``) and after
(release run on the tree of ``8cb9344``, the register interface bench's run
at 8.34 ns included; release runs on the trees of ``0a67592``, before that
run was added, and ``5b44d63``, before the patch's loop bound was tightened,
gave the same verdicts and item counts)::

   before
   ERROR coverage     1 of 2 items passed, 786 s
   FAIL  bench        15 of 16 items passed, 828 s
   ERROR mutants      0 of 1 items passed, 919 s
   FAIL  gatesim      22 of 24 items passed, 963 s
   PASS  faults       10 of 10 items passed, 26 s
   SIGNOFF FAIL pacg_1200 (not signed off): 28 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, levels

   after
   PASS  bench        16 of 16 items passed, 493 s
   PASS  coverage     3 of 3 items passed, 445 s
   PASS  gatesim      24 of 24 items passed, 536 s
   PASS  mutants      2 of 2 items passed, 538 s
   PASS  faults       11 of 11 items passed, 851 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pacg_1200: 32 passed; not applicable: antenna, levels

Coverage is 100% of lines (342) and branches (138), and the default mutant
draw is caught in full (30 of 30, control 20 of 20). Gate simulation of the
underrun run, on the synthesized and the routed netlist from three random
starts and from all ones, prints the same counts as on the RTL. Every other
check and every recorded figure is as in run 22's release run (full report
in ``22_grade_release_report.txt``). The new fault entry plants release 1.1's
underrun fault for the bench's underrun run, beside the four-state check's
entry, so the run plants 11 faults.

Planted faults
--------------

Each fault was planted in a scratch copy and run at 833 ps with the patched
bench:

.. list-table::
   :header-rows: 1

   * - Fault
     - Verdict
     - First failing line
   * - flag kept through a core reset (release 1.1's planted fault)
     - FAIL, 2 errors
     - first STATUS read to complete after a core reset gave 0x00000009,
       expected 0x00000001
   * - flag never sets
     - FAIL, 73 errors, 56 in the reads around the setting edge
     - STATUS read executed at core edge 1410 .. 1411: underrun 0, expected 1
   * - flag cleared by a ``STATUS`` read
     - FAIL, 49 errors, 40 in the reads around the setting edge
     - STATUS read executed at core edge 1536 .. 1543: underrun 0, expected 1
   * - flag cleared one edge after the move to ``active``
     - pass at 833 and 889 ps, missed
     - none
   * - bench with the expected value inverted for reads with two candidates
     - FAIL, 22 errors
     - STATUS read executed at core edge 1158 .. 1159: underrun 0, expected 1
   * - bench holding a read with the setting edge between its candidates to
       the later value
     - FAIL on the 8 such reads
     - STATUS read executed at core edge 2575 .. 2576: underrun 0, expected 1
   * - bench with one round fewer around the setting edge
     - FAIL
     - phase bin 0 lacks a read with the setting edge between them

The late clear cannot be seen at a port, because no read executes in the one
cycle where the flag differs (interface description, Reads near a start). The
first fault is also sign-off's planted fault, now caught by the bench's
underrun run as well as by the four-state check.

Further mutant draws
--------------------

The draws with ``--seed 2`` and ``--seed 3`` ran on the grade as on release
1.0 (design review T1), each in its own folder under ``build/signoff``:

.. list-table::
   :header-rows: 1

   * - Draw
     - Folder
     - Result
   * - ``--seed 2``
     - ``grade_mutants_seed2``
     - pass, no survivor (own bench alone 96.7% and 95.0%)
   * - ``--seed 3``
     - ``grade_mutants_seed3``
     - pass, survivors 102, 104 and 109
   * - ``--seed 2``, core reset run at 8.34 ns added
     - ``grade_mutants_seed2_after``
     - pass, no survivor
   * - ``--seed 3``, core reset run at 8.34 ns added
     - ``grade_mutants_seed3_after``
     - pass, survivors 102 and 109; 104 caught by
       ``pacg_regs_tb.test=core_reset,apb_ns=8.34``

Survivors 102 (the bridge's finish ignoring the core-in-reset flag) and 109
(phase 3's AM-PM SRAM enabled without the valid) are the two that release
1.0's draw left, with the arguments of ``19_test_holes.rst``. Mutant 104
shortens the reset guard from 31 to 16 core edges. The register interface
bench caught it at 889 ps with ``apb_clk`` at 8.9 ns, but at 833 ps no request
that the APB side drops is still up when the shortened guard ends. Run by hand
from the seed 3 draw's build, the core reset run caught it at 833 ps with
``apb_clk`` from 6 to 8.5 ns and missed it at 5.5, 8.9 and 9.3 to 12 ns, and the
design passed at each. The grade's configuration now adds the run at 8.34 ns,
ten core periods, the ratio that 8.9 ns has at 889 ps (design review G10).

Not checked
-----------

* In zero-delay simulation the design always executes a read at its first
  candidate edge, so the 8 reads with the setting edge between their
  candidates all returned 0. The allowance for 1 is never used.
* Setup edges within 30 ps of a core edge are left out, as in the exact wait.
* The bench faults above were edits in scratch copies, and the bench has no
  ``+inject`` for the new judgment.
