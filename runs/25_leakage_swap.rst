Run 25: release 3.1, threshold swap on run 24
=============================================

Run 25 is ``make leakage-layout`` on run 24's routed database: the swap of
``flow/vt_swap.tcl`` moves data path cells to higher threshold flavors, timed
on run 24's own extractions with and without the top's wires. Nothing is
placed, sized or routed. The swap took about a minute at ``THREADS = 4`` and
gave the same database at 8.

.. code-block:: text

   endpoints within 10 ps of the setup margin at the start: 0
   SL to L  at 200.0 ps:   126 moves tried,     0 undone in  1 rounds, setup 33.0 ps, hold 6.1 ps
   SL to L  at  70.0 ps:  1418 moves tried,    48 undone in  2 rounds, setup 5.9 ps, hold 6.1 ps
   L  to R  at 200.0 ps: 13992 moves tried,   264 undone in  3 rounds, setup 5.1 ps, hold 7.3 ps
   L  to R  at  50.0 ps:  1331 moves tried,   907 undone in  4 rounds, setup 5.0 ps, hold 9.5 ps
   L  to R  at   8.0 ps:   638 moves tried,   638 undone in  3 rounds, setup 5.0 ps, hold 9.5 ps
   standard cell leakage at TT from the tables: 86.00 uW before, 30.11 uW after, 65.0% less
   output ss_wired: setup WNS 5.0 ps, TNS 0.0 ps, hold WNS 29.4 ps, TNS 0.0 ps
   output ff_wired: setup WNS 203.6 ps, TNS 0.0 ps, hold WNS 9.5 ps, TNS 0.0 ps
   endpoints within 10 ps of the setup margin at the end: 115

Sign-off's first run with ``--release`` on this database gave 31 passed
checks, 12 of 12 planted faults caught and the leakage goal met (0.02409 mW
against at most 0.0356), and failed only ``record``, since
``runs/signoff.csv`` had no row for the new configuration yet. The run with
``--record`` then wrote the rows (``25_signoff_report.txt``, tree of
``aafcecb``), and the run with ``--release`` on the tree of ``b04015b`` gave
``SIGNOFF PASS`` with 32 checks (``25_release_report.txt``).

Trials of the script
--------------------

Three versions of the swap ran on run 24's database while it was written.
Their databases were not kept, and their figures are the library tables'
state-independent leakage, which reads about 20% above the timer's.

* Both SLVT and LVT cells went straight to RVT, by the same slack batches,
  timed incrementally: 58% less leakage by the tables, with 1,363 SLVT cells
  left. Moves to RVT on slack that an SLVT cell's move to LVT could have used
  at a tenth of the cost made SLVT the largest remainder.
* SLVT to LVT first, then LVT to RVT, timed incrementally: only 39.5% less.
  The LVT to RVT batches at 200, 100 and 70 ps were undone whole, on setup
  paths that held no move of the batch. One such path read -50.6 ps, and
  +48.0 ps after a full update of the timer, so the incremental update had
  kept stale arrivals. With a full update the paths still failed, by up to
  3 ps: slower cells in their endpoints' fan-in had raised the slew that the
  timer carries to the shared cells' outputs.
* The same order, with a full update each round and the moves in the
  endpoint's fan-in undone where none lies on the path: 65.0% less by the
  tables. This is run 25.

Freeing the scan enable and test mode ports during the swap, as the repair
stages do, left the database, netlist and views byte-equal: their trees had
more than 200 ps to spare.

Release 3.0 against release 3.1
-------------------------------

Sign-off's figures are from its runs on runs 24 and 25. The margins with the
top's wires and the block alone by the flow's extraction are ``make
compact-reserved-tracks`` and ``make leakage-reserved-tracks``, the clock
figures the project's clock check, and the power by group ``make
compact-power-groups`` and ``make leakage-power-groups`` on the workload at
TT with 1.5 mW added to each SRAM. Every SRAM figure is an estimate from the
typical-only view.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run 24)
     - Release 3.1 (run 25)
   * - Standard cells RVT / LVT / SLVT
     - 0 / 22,434 / 3,637
     - 17,452 / 7,878 / 741
   * - SLVT share of the cells
     - 14.0%
     - 2.8%
   * - Standard-cell leakage at TT, sign-off
     - 71.4 uW
     - 24.1 uW (66.3% less)
   * - Standard-cell leakage at TT and SS, flow
     - 71.2 and 551.0 uW
     - 24.0 and 210.4 uW
   * - Power at TT, sign-off
     - 43.90 mW
     - 43.66 mW
   * - Clock tree, registers, logic, SRAMs at TT, flow
     - 1.965, 2.977, 1.775, 37.253 mW
     - 1.956, 2.890, 1.622, 37.253 mW
   * - Total at TT and SS, flow
     - 43.970 and 43.271 mW
     - 43.720 and 42.620 mW
   * - Setup at SS, hold at SS / TT / FF, sign-off
     - +59.1 ps; +25.4 / +15.1 / +6.4 ps
     - +14.2 ps; +29.8 / +17.2 / +9.6 ps
   * - Shift setup and hold, sign-off
     - +579.7, +6.4 ps
     - +496.8, +9.6 ps
   * - Setup at SS and hold at FF with the top's wires (0 and 6 ps margins)
     - +33.0, +6.1 ps
     - +5.0, +9.5 ps
   * - The same, block alone, flow
     - +47.9, +6.3 ps
     - +5.7, +9.5 ps
   * - Setup endpoints within 15 ps, wired
     - 0
     - 115
   * - Insertion at SS / TT / FF, register skew at SS
     - 241.4 / 179.9 / 147.6 ps, 18.3 ps
     - 241.3 / 179.8 / 147.5 ps, 18.2 ps
   * - Clock skew, sign-off
     - 14.6 ps
     - 14.5 ps
   * - Static drop ``VDD`` / ``VSS``, sign-off and own check
     - 0.54 / 0.56%, 0.78 / 0.84%
     - 0.54 / 0.56%, 0.74 / 0.80%
   * - Wire length, router violations
     - 142.8 mm, 0
     - 142.8 mm, 0

Hold improved because the slower cells delay the short paths too. Setup now
stands at the swap's own 5 ps over the 0 ps margin on many paths. Sign-off,
whose extraction reads setup 8 to 11 ps better than the flow's here and at
run 24, gives +14.2 ps for the block alone.

Checks
------

* The equivalence checker proves the routed netlist equal to release 3.0's,
  register by register with every port and the scan chains compared (``make
  leakage-equivalence``), and to the RTL (``make leakage-equivalence-routed``).
  The first proof fails on a copy with one AND gate turned into an OR gate.
* The GDS equals release 3.0's on every layer but 97/0 and 98/0, shape for
  shape and label for label (``make leakage-gds-layers``). 69 cell names are
  new and 25 gone, such as ``AND2x2_ASAP7_75t_R`` and
  ``AND4x1_ASAP7_75t_SL``. M1 pin labels that the LVT and SLVT layouts of 18
  cells hold twice are held once by their RVT twins, so the count of labels
  falls while the set of distinct labels is the same. A copy with one M2
  shape more fails the comparison.
* The LEF equals release 3.0's but for line 1 and the RVTN and RVTP
  obstructions (``make leakage-lef-compare``), and a copy with one pin shape
  more fails.
* Scan shift, the SRAM budget, the clock check at three corners, the drop
  and the M7, abstract, layer and SLVT checks pass on the release's own
  build, made by the second make.

What failed or went unchecked
-----------------------------

* The first release run failed ``record`` for want of the new rows, as
  above.
* A first run of ``make signoff`` from a fresh clone was stopped when it
  reached release 1.0's sign-off while the release run was still going, to
  keep to one whole sign-off at a time. The full rebuild from a fresh clone
  of ``9719139`` that followed passed (release notes, section Release 3.1).
* The flow reads the RVT FF library whose file of 2021 links to a revision of
  2025. For the XOR and XNOR cells its extra non-unate arcs are passed by
  (STA-1122), and the arcs that are read carry the same values. The RVT
  cells' Liberty views are read before the database, which then marks them
  dont-use (ORD-2056). Neither changes a timing figure of the swap.
* The DRC windows are in ``25_drc_windows.rst``.
