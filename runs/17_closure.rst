Run 17: spare cells, the planned clock tree and the ECO on both extractions
===========================================================================

This run joins the three changes that runs 14 to 16 made one at a time on
run 13: the spare cell stage, the planned six-level clock tree and the ECO that
closes against the extraction with the top's wires as well as the block
alone. The RTL is that of ``f4b8a41`` and synthesis was not run again. The
layout was built at ``5bf6654`` with ``make signoff-build THREADS=8`` (3 min
20 s from the placed netlist to the views and the own checks), and sign-off
ran on it with ``--only`` twice (``build/signoff/run17_part`` and
``build/signoff/record17``, the second with ``--record``) and then whole with
``--release``.

The clock tree stage missed its plan
------------------------------------

The first build stopped at the clock tree stage, as the stage's own check
asks:

.. code-block:: text

   registers by level: 7 3986, 8 9
   registers 3995, insertion 255.7 to 263.0 ps, skew 7.3 ps
   plan: registers at level 6, insertion up to 250 ps, skew up to 25 ps
   MISS: registers at levels 7 8, insertion 263.0 ps

The spare cells had moved the placement a little, and with the builder's own
leaf size its trunk took a repeater on one side, so every register went one
level down. Tree-only trials on the same placement showed that the level
count follows the leaf cluster size and flips between neighbouring sizes.
On this placement sizes of 18, 20 and 22 gave six levels and 16 put 36
registers on a seventh. On run 13's placement 16 gave six and 20 gave seven. The stage
now tries leaf sizes of 20, 18, 22 and 16 in that order and keeps the first
tree with every register on level 6. Here it kept 20:

.. code-block:: text

   level  cells  fanout  max  wire um  in ps   masters
   1          1  4.0     4    99.1     24.2    BUFx16f_ASAP7_75t_L 1
   2          4  4.8     6    275.9    67.1    BUFx12_ASAP7_75t_L 1, BUFx16f_ASAP7_75t_L 3
   3         19  1.5     4    122.4    106.4   BUFx12_ASAP7_75t_L 6, BUFx16f_ASAP7_75t_L 7, ICGx1_ASAP7_75t_L 6
   4         29  1.8     5    825.7    136.0   BUFx12_ASAP7_75t_L 1, BUFx16f_ASAP7_75t_L 9, ICGx1_ASAP7_75t_L 19
   5         51  5.0     10   2020.0   168.7   BUFx12_ASAP7_75t_L 8, BUFx16f_ASAP7_75t_L 42, ICGx1_ASAP7_75t_L 1
   6        254  15.8    20   3465.1   200.7   BUFx12_ASAP7_75t_L 229, BUFx16f_ASAP7_75t_L 25
   7          8  1.0     1    224.3    234.6   BUFx6f_ASAP7_75t_L 8
   registers 3995, insertion 229.6 to 237.3 ps, skew 7.7 ps

Level 7 holds the eight SRAM clock buffers. A tree that no planned size puts
on six levels still stops the stage.

ECO on both extractions
-----------------------

The first ECO round started from a hold miss at FF with the top's wires only:

.. code-block:: text

   input ff: setup WNS 233.8 ps, TNS 0.0 ps, hold WNS 4.6 ps, TNS 0.0 ps
   input ff_wired: setup WNS 219.8 ps, TNS 0.0 ps, hold WNS 4.4 ps, TNS 0.0 ps
   ECO: repairing setup 17.3 ps against 0.0, hold 4.4 ps against 6.0
   ECO: 480 cells added, 172 resized

The second round, on a fresh extraction of the first round's result, found
nothing to repair (hold at FF +6.1 ps alone and +6.0 ps wired). The router
left no violation in either the full or the ECO route.

Results
-------

Sign-off's figures are from ``build/signoff/run17_part`` and
``build/signoff/record17``. The flow's own extraction gives the slacks with
the top's wires (``build/backend/reserved/final/summary.rpt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 17
   * - Setup slack at SS (sign-off)
     - +38.6 ps
     - +43.5 ps
   * - Hold slack at SS / TT / FF (sign-off)
     - +21.7 / +14.3 / +8.0 ps
     - +22.2 / +13.2 / +8.7 ps
   * - Setup at SS, tracks empty / wired (flow)
     - +26.1 / +11.4 ps
     - +37.1 / +17.2 ps
   * - Hold at FF, tracks empty / wired (flow)
     - +8.2 / +2.4 ps
     - +6.1 / +6.0 ps
   * - Latest insertion at SS / TT / FF (own check)
     - 254.6 / 185.2 / 145.7 ps
     - 238.0 / 176.0 / 143.7 ps
   * - Register skew at SS (own check), clock skew (sign-off)
     - 17.8 ps, 17.9 ps
     - 12.1 ps, 11.0 ps
   * - Port skew (sign-off), clock slew at TT (sign-off)
     - 8.7 ps, 34.3 ps
     - 5.7 ps, 20.8 ps
   * - Placed cells, cell area
     - 25,727, 3,737.0 um2
     - 26,271, 3,833.6 um2
   * - Power on the workload at TT (sign-off)
     - 43.39 mW
     - 43.96 mW
   * - Static drop at TT, default activity (own check)
     - 1.61%
     - 1.67% on VDD, 1.66% on VSS
   * - SLVT share
     - 12.8%
     - 13.3%
   * - Global route overflow, router violations
     - 0, 0
     - 3 tracks on 3 gcell edges, 0

The worst hold path at FF is a shift path into a scan input
(``g_quarter[3].u_output.word[19]`` to ``u_phase_delay.phase10[1]/SI``,
+8.7 ps). The worst setup path at SS runs from the tap line into the first
multiplier stage (+43.5 ps).

Repeat from a fresh clone
-------------------------

The first attempt, a fresh clone of ``544f523``, stopped after 137 s:

.. code-block:: text

   make: *** No rule to make target 'build/backend/reserved/wired_setup.spef', needed by 'build/backend/views/pacg_func.sdc'.  Stop.

When the ECO's extraction rules moved the extractions of the final database
under ``build/backend/reserved/final``, the rules of the mode SDC views, the
SRAM timing and the power split kept the old top-level paths. The working
build still held run 13's files there, so those three had read run 13's
parasitics on run 17's database without a complaint. ``89aab6c`` points the
three at ``reserved/final``. The SRAM budget and the power split were then
repeated on run 17's own extraction (``17_power_sram.rst``), and the mode SDC
views were rebuilt. The Liberty and SPEF views already read the right files.

A fresh clone of ``89aab6c`` with an empty build folder ran
``make signoff THREADS=8``: synthesis, the layout, the views, the 16 own
checks (all passed) and the whole sign-off run, which gave ``SIGNOFF PASS``
with 30 checks and every recorded figure equal to ``runs/signoff.csv``
(setup +43.5 ps, hold +8.7 ps, 3,833.6 um2, 43.96 mW). It took 28 min 37 s
on the 15 cores of this machine while two DRC runs of other seeds shared
them. The lock check does not apply there, since the clone lies outside the
project's home folder. The release run had shown the same layout built
incrementally in the working build.

Not checked here
----------------

The own checks of ``make signoff-build`` passed, and ``make scan-shift`` was
run on the routed netlist afterwards (every chain shifts). The DRC deck's windows are in
``17_drc_windows.rst``.
