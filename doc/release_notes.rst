Release notes, pacg
===================

Releases 1.2, 2.1, 3.2 and 4.1
------------------------------

Releases 1.2, 2.1, 3.2 and 4.1 are releases 1.1, 2.0, 3.1 and 4.0 with the
reset gate of the register interface's bridge. Each takes the place of the
release it mends in the top, with the same pins, outline, clocks and
function. Releases 1.0 to 4.0 stay as they were and keep the fault, and the
same checkout builds all ten.

The fault
~~~~~~~~~

In releases 1.0 to 4.0 each reset reaches the bridge's logic through the
synchronizer's two plain flops, on the third ``apb_clk`` edge after it is
caught, whatever the pulse's width. After an ``apb_rst_n`` pulse held across
one ``apb_clk`` edge the bridge takes a transfer set up on the first edge
after the release, and after one held across none, on the first or second
edge. The core executes it, the late reset drops the request without a
response, and once out of reset the bridge takes the same transfer again at
the seventh edge, so it executes twice. A ``TX_CTRL`` stop placed there ends
a transmission 34 ``core_clk`` edges early. The core-in-reset flag comes to
the bridge through the same flops, which is what sets the upper limit of
the ``apb_clk`` period in releases 1.0 to 4.0 (interface description, Clock
ratio).

What changed
~~~~~~~~~~~~

* RTL (``eco/reset_gate_rtl.patch``, applied after each release's own
  patches to a copy in ``build/gate_R/src``): each reset synchronizer also
  gives a settled signal, high while its last stage and first plain flop are
  high. The bridge's request and abandoned registers take a transfer only
  while the APB reset's and the core-in-reset flag's are both high. The
  holding registers load without the gate, since it changes asynchronously
  (specification, Resets).
* Layout: an ECO stage (``flow/reset_gate_eco.tcl``, ``make gate-R-layout``)
  on the routed database of the release it mends adds one
  ``AND5x1_ASAP7_75t_L`` (``reset_gate_take``) in place of four or five fill
  cells beside the bridge, moves the transfer event's two next-state loads
  behind it and routes its six nets again. No other cell is added, removed,
  resized or moved, and the clock tree, ports, pins and outline stay.
* The register interface bench gains ``+test=apb_reset_short``: 36 short
  APB resets during a transmission, each followed by a ``TX_CTRL`` stop on
  the first or second edge after the release. It fails on the RTL of
  releases 1.1, 2.0, 3.1 and 4.0 and passes with the gate.
* The ``apb_clk`` period must be at least 1.5 ``core_clk`` periods, with no
  upper limit (interface description, Clock ratio).

What changes for the top
~~~~~~~~~~~~~~~~~~~~~~~~

* Nothing in the pins, outline or abstract: each LEF equals the mended
  release's but for its first line.
* New Liberty views, in which the setup of ``apb_psel`` grows by the gate's
  delay (41 ps at SS in release 1.2, 47 ps in release 4.1).
* The integration notes, section Releases 1.2, 2.1, 3.2 and 4.1, give the
  rest.

Views
~~~~~

``make`` builds the four releases beside the others, in
``build/gate_1_2``, ``build/gate_2_1``, ``build/gate_3_2`` and
``build/gate_4_1`` (``backend/views`` and ``backend/final.gds``).
``make gate-R-release-views`` copies a release's LEF and Liberty to
``views/R``, where they are committed and listed under ``[[rebuilt]]`` in
``signoff/pacg_1_2.toml``, ``pacg_2_1.toml``, ``pacg_3_2.toml`` and
``pacg_4_1.toml``. ``make gate-R-TARGET`` makes any target of the flow for
release R, for example ``make gate-4.1-reserved-tracks``, and
``make gate-R-regs-bench``, ``gate-R-regs-bench-fails``,
``gate-R-equivalence`` and ``gate-R-equivalence-fails`` are the release's
own checks.

Figures
~~~~~~~

The layouts are layout run 28 (``runs/28_reset_gate.rst``). Each release is
signed off: ``signoff run signoff/pacg_R.toml --release`` on the tree of
``f690411`` gives ``SIGNOFF PASS`` with 32 checks for each of the four,
the record held and every planted fault caught (10, 11, 11 and 12), among them the
gate's term dropped from the RTL patch, caught by the short APB resets
(``runs/28_release_reports.txt``). The figures below were recorded by
sign-off's runs with ``--record`` on the tree of ``8d9f748``
(``runs/28_signoff_reports.txt``), and by the project's own checks on run 28.
Each figure equals that of the release it mends unless that release's figure
stands beside it, and that release's section gives the rest.

.. list-table::
   :header-rows: 1

   * - Target
     - 1.2
     - 2.1
     - 3.2
     - 4.1
     - Source
   * - Setup at SS (889 ps, 2.1: 833 ps)
     - +43.4 ps
     - +28.7 ps
     - +14.2 ps
     - +13.1 ps
     - sign-off slack
   * - Hold at SS / TT / FF
     - +22.2 / +13.2 / +8.7 ps
     - +26.3 / +15.2 / +8.8 ps
     - +29.8 / +17.2 / +9.6 ps
     - +24.9 / +15.4 / +8.1 ps
     - sign-off slack
   * - Shift mode setup at SS, hold at FF
     - +568.0, +8.7 ps
     - +545.1, +8.8 ps
     - +476.5 ps (3.1: +496.8), +9.6 ps
     - +525.1 ps (4.0: +565.9), +8.1 ps
     - sign-off slack
   * - With the top's wires, setup at SS and hold at FF (0 and 6 ps margins)
     - +17.1, +6.0 ps
     - +3.0, +8.7 ps
     - +5.0, +9.5 ps
     - +5.0, +6.6 ps
     - ``make gate-R-reserved-tracks``
   * - Frozen from the mended release's routed layout: ports, pins, pin
       order, outline, clock tree, placement; ECO goals
     - 0 changes in each; 1 cell added, 0 removed, resized or moved, 6 nets
       routed again
     - as 1.2
     - as 1.2
     - as 1.2
     - sign-off frozen and goals
   * - Function: locked bench, coverage, mutants; register interface bench;
       four-state check; equivalence
     - 16 of 16 bench runs, lines and branches 100%, mutants 30 of 30 and
       20 of 20; 8 register bench runs, the short APB resets failing on
       release 1.1's RTL; four-state check passes; routed netlist proved equal
       to the patched RTL, and release 1.1's not
     - as 1.2, with 9 register bench runs (release 2.0's RTL fails)
     - as 1.2 (release 3.1's RTL fails)
     - as 1.2, with 14 register bench runs (release 4.0's RTL fails)
     - sign-off bench, coverage, mutants; ``make gate-R-regs-bench``,
       ``gate-R-regs-bench-fails``, ``gate-R-xcheck``, ``gate-R-equivalence``,
       ``gate-R-equivalence-fails``
   * - Synthesized cells of the patched RTL
     - 20,637
     - 20,899
     - 20,637
     - 20,990
     - sign-off size
   * - Static drop at most 2% per rail (sign-off's worse rail)
     - 0.96%
     - 0.58%
     - 0.56%
     - 0.78%
     - sign-off ir
   * - Power on the workload at TT; standard-cell leakage at TT
     - 43.96 mW
     - 46.97 mW
     - 43.66 mW; 24.1 uW
     - 43.49 mW; 25.1 uW
     - sign-off power and goals
   * - Clock insertion at SS, register skew at SS (own check)
     - 238.0 ps, 12.2 ps
     - 244.9 ps, 15.5 ps
     - 241.3 ps, 18.2 ps
     - 241.7 ps, 12.3 ps
     - ``make gate-R-check-backend``
   * - DRC markers outside the stock rules; LVS
     - 0 in the release run and in the ECO's windows; clean
     - 0 in the release run and in the ECO's windows; clean
     - 0 in the release run and in the ECO's windows; clean
     - 0 in the release run and in the ECO's windows; clean
     - sign-off drc and lvs, ``runs/28_reset_gate.rst``

From a fresh clone of ``53c9205`` with ``build/`` empty, ``make signoff
THREADS=8`` rebuilt all ten releases in 152 min, passed the 155 own checks
and gave ``SIGNOFF PASS`` for each, the four new releases with 31 checks,
and left the committed views unchanged. An earlier fresh clone, of
``c09e3af``, built with ``make THREADS=8 releases`` the four new releases'
DEF and routed netlists equal byte for byte to the working build's.
``.ci/run`` on a clean clone of ``4690178`` with an empty HOME passed 34 of
34 steps in 539 s, alone on the machine (661 s on ``c09e3af``, beside the
sign-off runs). Each mended release's bench runs in the group of the
release it mends, and release 4.1's register interface bench with its
failing case on release 4.0's RTL in release 4.0's group.

Open items of releases 1.2, 2.1, 3.2 and 4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A reset caught at the ``apb_clk`` edge at which a transfer is taken can
  leave the request register metastable, since the gate's term changes
  asynchronously (design review, row A1). The request resolves within a
  period and the transfer may or may not take effect, as for any transfer
  met by a reset. Zero-delay simulation cannot show this, so it rests on the
  structure.
* Each release keeps the open items of the release it mends, listed in that
  release's section.

Release 4.0
-----------

Release 4.0 is release 1.1's function at 889 ps in release 3.0's slot and
pins, with one ``fakeram_256x64`` a phase holding both tables of that phase
in one 64-bit word, in place of two ``fakeram7_256x32``. It is laid out again
on all layers and ends with release 3.1's threshold swap, so it takes
release 3.0's place in the top with release 3.1's leakage. Releases 1.0 to
3.1 stay as they were, and the same checkout builds all six. Release 4.0
keeps the bridge's fault after a short APB reset (Releases 1.2, 2.1, 3.2 and
4.1), and release 4.1 takes its place.

What changed against release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* RTL (``eco/wide_rtl.patch``, applied after release 1.1's patch to a copy
  in ``build/wide/src``): each phase's tables sit in one macro,
  ``g_phase[k].u_table_ram.u_sram``, with ``AMAM[i]`` in bits 31:0 and
  ``AMPM[i]`` in bits 63:32 of word ``i``. A table write reads the word,
  replaces its half and writes it back, so it is acknowledged four edges
  after it executes (N = 6), as a table read is. Each pair keeps a register
  of the half that the write replaces.
* The register interface bench gains six runs for the table write
  (``eco/wide_bench.patch``): a core reset and an APB reset on each edge of
  the read-modify-write, a DFE sample on each edge, ``TX_CTRL`` and
  ``CONFIG`` writes behind a table write, the same entry read first after
  it, and a table write read back first after each reset. The locked bench
  and release 1.1's bench patch are unchanged.
* Floorplan: four macros upright, each at the east end of a quarter of the
  core, facing a channel of its own (15.92 um), chosen over a shared channel
  for two by run 26. Every signal pin is placed where release 3.0's LEF has
  it. The grid, halos, band and outline are release 3.0's.
* The ECO rounds keep 5 ps of setup on both extractions, so that the swap
  can start, and the swap runs as the last layout stage. The database before
  it is kept in ``build/wide/backend``, and sign-off's power check on it
  sets the leakage goal's bound (``make wide-preswap-power``).
* The Liberty views give the block's leakage at each corner.
* A fault of release 3.1's make is mended: the swap's make, which reads the
  RVT libraries, synthesized release 3.0 again on its way to the
  synchronizer list, and release 3.1's sign-off read that netlist (21,190
  cells against 20,615) as its ``synth`` file. The swap's makes now take the
  start's netlist as it stands. Release 3.1's layout and views never used
  that netlist.

What changes for the top
~~~~~~~~~~~~~~~~~~~~~~~~

* Nothing in the pins or the outline: the LEF equals release 3.1's but for
  its first line, and its outline and 725 pins equal release 3.0's.
* A table write takes 4 wait states at the nominal clocks (N = 6).
* The block's share of the drop is restated as 1.0% of each rail.
* New timing views, each with the block's leakage at its corner (SS 0.738,
  TT 0.541, FF 0.530 mW, the SRAMs' 0.516 mW included).
* A real SS view of the SRAM may ask at most 59.5 ps of setup on write data.
* The integration notes, section Release 4.0, give the figures.

Views
~~~~~

``make`` builds release 4.0 beside the other releases, in
``build/wide/swap/backend/views`` (GDS ``build/wide/swap/backend/final.gds``),
under the same file names. ``make wide-release-views`` copies its LEF and
Liberty to ``views/4.0/``, where they are committed and listed under
``[[rebuilt]]`` in ``signoff/pacg_wide.toml``. ``make wide-TARGET`` makes a
target of the flow before the swap in ``build/wide`` and ``make
wide-swap-TARGET`` one on the swapped block, for example ``make
wide-regs-bench``, ``make wide-check-floorplan``, ``make wide-swap-ir-drop``
and ``make wide-swap-power-groups``.

Figures
~~~~~~~

The layout of release 4.0 is layout run 27 (``runs/27_wide_layout.rst``,
which gives releases 3.0 and 3.1 beside it), and its floorplan was chosen by
run 26 (``runs/26_wide_floorplan.rst``).

Release 4.0 is signed off. ``signoff run signoff/pacg_wide.toml --release``
on the tree of ``dc9cead`` gives ``SIGNOFF PASS`` with 32 checks, the record
held (21 of 21) and 12 planted faults caught: release 3.0's faults planted
in this release's build, with the turned macro now a wide one whose pin edge
faces away from its channel, caught by the floorplan check, and a table
write that writes back the word it read without the new half, caught by the
bench's APB run (``runs/27_release_report.txt``). The figures below were
recorded by sign-off's run with ``--record`` on run 27, on the tree of
``f25defd`` (``runs/27_signoff_report.txt``), and by the project's own
checks on run 27.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 4.0 (run 27)
     - Source
   * - Sign-off in both modes at every bar of the locked limits
     - setup at SS +13.1 ps; hold +24.9 / +15.4 / +8.1 ps at SS / TT / FF;
       shift setup +565.9 ps, hold +8.1 ps
     - sign-off slack
   * - Same slot: ports, pins, pin order and outline frozen from release
       3.0's routed layout; LEF pins and outline equal to release 3.0's
     - 0 changes in each; 723 signal pins where release 3.0's LEF has them;
       the LEF's outline and 725 pins equal
     - sign-off frozen, ``make wide-check-floorplan``, ``make wide-lef-slot``
   * - Function: locked bench with release 1.1's patch, coverage and
       mutants from release 4.0's RTL; register bench runs; four-state check;
       scan shift; equivalence
     - 16 of 16, lines and branches 100%, mutants 100% and 100%; 13 of 13
       register bench runs, the six new ones failing on the planted write;
       four-state check passes; 8 chains shift; synthesized, placed and
       routed netlists proved equal to the RTL
     - sign-off bench, coverage, mutants; ``make wide-regs-bench``,
       ``make wide-regs-bench-fails``, ``make wide-sim-xcheck``,
       ``make wide-swap-scan-shift``, ``make wide-equivalence``,
       ``make wide-equivalence-layout``, ``make wide-swap-equivalence-routed``
   * - Margins with the top's wires after the swap, setup 0 ps and hold 6 ps
     - +5.0 and +6.6 ps; block alone +5.7 and +7.7 ps
     - ``make wide-swap-reserved-tracks``
   * - Port budgets
     - met in both modes
     - sign-off slack
   * - Die at most 11,018.0 um2 in release 3.0's outline
     - 11,002.2 um2, 132.732 x 82.89 um
     - sign-off goal
   * - Starting utilization at most 59%
     - 58.27%
     - ``make wide-check-floorplan``
   * - SLVT at most 25% of the cells
     - 2.6% (720), LVT 30.8% (8,394), RVT 66.5% (18,102)
     - ``make wide-swap-check-backend``
   * - Static drop at most 2% per rail, 6.16 mW added to each SRAM
     - sign-off 0.77% / 0.78%; own check 0.88% / 0.96%
     - sign-off ir, ``make wide-swap-ir-drop``
   * - M7 reservation
     - no block shape on a reserved track
     - ``make wide-swap-check-backend``, ``make wide-check-floorplan``
   * - Throughput 4, latency 11
     - 4.0 samples a cycle, 11 cycles
     - sign-off bench
   * - Eight scan chains, 216 spare cells
     - 570 flops in each of chains 0 to 6, 85 in chain 7; 216 spares and
       18 tie cells in 18 islands
     - ``make wide-swap-scan-shift``, ``make wide-check-floorplan``
   * - Clock insertion at most 250 ps at SS, register skew at most 25 ps
     - 241.7 / 180.7 / 147.2 ps at SS / TT / FF; 12.3 ps
     - ``make wide-swap-check-backend``
   * - No overflow at global route, 0 router violations
     - 0 and 0
     - run 27's logs
   * - Standard-cell leakage at TT at least 50% below the same layout before
       the swap
     - 25.1 uW against 59.7 uW, 57.9% less (release 3.1: 24.1 uW); 222 uW
       at SS by the flow
     - sign-off goal ``cell_leakage_mw``; ``make wide-preswap-power``
   * - DRC and LVS
     - 0 markers outside the stock rules in 114 of the 126 windows, drawn by
       the release run and 17 seeds; 12 windows over the SRAMs never drawn;
       LVS clean
     - sign-off drc and lvs, ``runs/27_drc_windows.rst``
   * - Power on the workload at TT
     - 43.49 mW (3.1: 43.66, 3.0: 43.90); SRAM figures are estimates
     - sign-off power; ``make wide-swap-power-groups``

Rebuild of the six releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From a fresh clone of ``50ed99b`` with ``build/`` empty, on a newly laid
machine, ``make signoff THREADS=8`` rebuilt all six releases, passed the 115
own checks of the six and gave ``SIGNOFF PASS`` for each (30, 30, 31, 31, 31
and 31 checks, release 4.0's record 21 of 21 and faults 9 of 9), with exit
status 0, in 10,709 s (2 h 58 min), the first 30 min beside the CI run
below. The committed views and pictures were remade unchanged. By their
diffs, the commits after ``d46bb95`` touch documents, a record figure, the
congestion map script (both trial maps byte-equal) and release 4.0's make for
its check targets, and no output. The run before it, below, is kept as it
was recorded.

``.ci/run`` on a clean clone of ``50ed99b`` with an empty HOME passed 28 of
28 steps in 1,790 s, beside the rebuild above, and on a clean clone of
``d649445`` in 1,756 s alone: this machine took more than twice the 814 s of
the earlier one on ``e245478``, over the 20-minute aim. Since ``938569e``
the steps run in five groups side by side (release 1.0, release 1.1's bench,
2.0, 3.0 and 4.0), which build in separate folders and share no output; each
keeps its order and its log. On a clean clone of ``938569e`` with an empty
HOME, alone, CI passed 28 of 28 steps in 544 s.

From a fresh clone of ``d46bb95`` with ``build/`` empty, ``make signoff
THREADS=8`` rebuilt all six releases and ran each one's sign-off in 6,916 s
(1 h 55 min), beside DRC seed runs of release 4.0, and ended with exit
status 2. Releases 1.0, 1.1, 2.0 and 4.0 gave ``SIGNOFF PASS`` with 30, 30,
31 and 31 checks, and the 115 own checks of the six releases passed. Two
sign-offs failed:

* Release 3.0's faults check: none of its nine faults could copy the
  project, because the disk had filled (``No space left on device``) with
  the folders of the stopped DRC runs used to pick seeds, which were then
  deleted.
* Release 3.1's record check, on ``synth_cells`` alone: 20,615 against the
  21,190 recorded, the netlist that the swap's make had synthesized again
  with the RVT libraries before it was mended. The figure was renewed by
  sign-off's size check with ``--record`` (``e245478``).

In the same clone, pulled to ``e245478``, ``signoff run
signoff/pacg_compact.toml`` then gave ``SIGNOFF PASS`` with 31 checks and 9
of 9 faults (847 s), and ``signoff run signoff/pacg_leakage.toml`` gave
``SIGNOFF PASS`` with 31 checks and its record held (891 s). The synthesized
netlists, DEF, routed netlists, LEF, Liberty, SPEF, SDC and scan
descriptions of every release came out equal byte for byte to those of the
working build (85 files, release 4.0's database before the swap among them).
The working build's files of releases 1.0 to 3.1 were made before this
release changed the scripts that they share, and release 3.0's netlist
there was synthesized again with the mended make before the comparison.
Release 4.0's GDS equals the working build's on all 44 layers, and the
committed views and pictures were remade unchanged.

``.ci/run`` on a clean clone of ``e245478`` with an empty HOME passed 28 of
28 steps in 814 s, alone on the machine. Release 4.0 adds seven: its bench,
its flow through detailed placement with the floorplan check and its failing
cases, the proof of the placed netlist, early sign-off and its register
interface bench.

Open items
~~~~~~~~~~

* A real SS view of the SRAM may ask at most 59.5 ps of setup on write data
  (release 3.1: 358.5 ps). The write data comes from the data registers
  through the half select and hold buffers in one cycle, and the swap slowed
  those buffers (98.6 ps before it). A real view with a larger setup time
  needs these paths kept out of the swap or given a budget of their own.
* The drop is higher than release 3.0's, worst inside a wide macro, and the
  block's share of the 2% is restated as 1.0%, leaving the top 1.0%.
* In the simulator's four-state mode every run of the register interface
  bench, release 3.0's runs too, reports 4 errors at power-up ("an output is
  not zero with no sample offered" on core edges 1 to 4), because
  ``core_rst_n`` starts low with no falling edge. Sign-off and ``make
  wide-regs-bench`` run the bench in Verilator, where it passes.
* With the top's wires the swap leaves 5.0 ps of setup and hold keeps 6.6 ps,
  as the guard allows. A metal-only fix starts from there.
* 12 of the 126 DRC windows, all over the SRAMs, were drawn by none of about
  160 seeds and were not checked (``runs/27_drc_windows.rst`` lists their
  places and contents).
* As before: the SRAM view is typical only, and every SRAM figure is an
  estimate; the view's power for four macros is half of eight's, which is no
  saving.

Release 3.1
-----------

Release 3.1 is release 3.0 with 66% less standard-cell leakage at TT. Data
path cells of release 3.0's routed layout moved to higher threshold flavors
(SLVT to LVT, LVT to RVT) by a scripted ECO stage, and nothing else changed:
every cell keeps its place and size, and every wire, via and pin stays.
Releases 1.0 to 3.0 stay as they were, and the same checkout builds all
five. Release 3.1 keeps the bridge's fault after a short APB reset (Releases
1.2, 2.1, 3.2 and 4.1), and release 3.2 takes its place.

What changed against release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* 20,019 cells changed flavor. The standard cells are now 17,452 RVT, 7,878
  LVT and 741 SLVT (release 3.0: 0, 22,434 and 3,637).
* The clock tree and its clock gates, the 216 spare cells with the 18 tie
  cells of their islands (234 cells) and the five synchronizers keep their
  LVT flavor.
* The flow reads the RVT libraries, LEF and cell layouts beside LVT and SLVT
  for this release only. The RTL, the netlist's function, the floorplan, the
  grid, the scan chains and the routing are release 3.0's.
* The swap is ``flow/vt_swap.tcl``, run by ``make leakage-layout`` on
  release 3.0's routed database. The specification's section Leakage
  recovery (release 3.1) gives its order and rules.

What changes for the top
~~~~~~~~~~~~~~~~~~~~~~~~

* The LEF is release 3.0's but for its first line and two die-sized
  obstructions on the RVTN and RVTP layers. Pins, outline, M7 reservation
  and M9 straps are unchanged, so the top places release 3.1 where it places
  release 3.0.
* New Liberty views: later outputs and earlier inputs behind the ports, each
  within the port budgets, and the same clock arrivals within 0.1 ps.
* The GDS differs only on the LVT and SLVT implant layers (98/0 and 97/0) and
  in the names of the cells it references.
* A smaller setup budget for a real SRAM view (358.5 ps on write data at SS,
  against 495.6 ps) and a larger hold budget (85.5 ps on ``ce_in`` at FF).
* The integration notes, section Release 3.1, give the figures.

Views
~~~~~

``make`` builds release 3.1 beside the other releases, in
``build/leakage/backend/views`` (GDS ``build/leakage/backend/final.gds``),
under the same file names. ``make leakage-release-views`` copies its LEF and
Liberty to ``views/3.1/``, where they are committed and listed under
``[[rebuilt]]`` in ``signoff/pacg_leakage.toml``. Any other target is made
for release 3.1 as ``make leakage-TARGET`` in ``build/leakage``, for example
``make leakage-views``, ``make leakage-split`` (leakage of releases 3.0 and
3.1 by group, unit and flavor) and ``make leakage-gds-layers``.

Figures
~~~~~~~

The layout of release 3.1 is layout run 25 (``runs/25_leakage_swap.rst``,
which gives release 3.0's figures beside it).

Release 3.1 is signed off. ``signoff run signoff/pacg_leakage.toml --release``
on the tree committed as ``b04015b`` gives ``SIGNOFF PASS`` with 32
checks and 12 planted faults caught: release 3.0's faults planted in this
release's build, the SRAM turned upright in the routed layout in place of
the placed one, and a swapped cell moved by one site, both caught by the
frozen check (``runs/25_release_report.txt``). The figures below were
recorded by sign-off's run with ``--record`` on run 25, started on the tree
of ``aafcecb`` (``runs/25_signoff_report.txt``), and by the project's own
checks on run 25.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 3.1 (run 25)
     - Source
   * - Sign-off in both modes at every bar of release 3.0's limits
     - setup at SS +14.2 ps; hold +29.8 / +17.2 / +9.6 ps at SS / TT / FF;
       shift setup +496.8 ps, hold +9.6 ps
     - sign-off slack
   * - Frozen from release 3.0's routed layout: logic, placement, clock tree,
       ports, pins, pin order, outline, every metal and via layer
     - 0 changes in each; 0 cells added, removed or moved, 20,019 resized
       (changed flavor), 0 nets rerouted
     - sign-off frozen
   * - Standard-cell leakage at TT at least 50% below release 3.0's 71.4 uW
     - 24.1 uW, 66.3% less; 210.4 uW at SS against 551.0 uW, 62% less
     - sign-off goal ``cell_leakage_mw``; ``make leakage-split``
   * - Margins with the top's wires, setup at SS 0 ps, hold at FF 6 ps
     - +5.0 and +9.5 ps; block alone +5.7 and +9.5 ps
     - ``make leakage-reserved-tracks``
   * - Clock tree cells keep their flavor; insertion and skew within release
       3.0's bounds (250 and 25 ps)
     - 368 clock tree cells LVT as before; insertion 241.3 / 179.8 / 147.5 ps
       at SS / TT / FF (3.0: 241.4 / 179.9 / 147.6); register skew at SS
       18.2 ps (18.3), sign-off 14.5 ps (14.6)
     - ``make leakage-check-backend``, sign-off clocks
   * - Port budgets
     - met in both modes
     - sign-off slack
   * - SLVT at most 25% of the cells
     - 2.8% (741), LVT 30.2% (7,878), RVT 66.9% (17,452)
     - ``make leakage-check-backend``, ``make leakage-split``
   * - Static drop at most 2% per rail with 1.5 mW per SRAM
     - sign-off 0.54% / 0.56%; own check 0.74% / 0.80%
     - sign-off ir, ``make leakage-ir-drop``
   * - M7 reservation
     - no block shape on a reserved track; M7 unchanged
     - ``make leakage-check-backend``, sign-off frozen
   * - Throughput 4, latency 11
     - 4.0 samples a cycle, 11 cycles
     - sign-off bench
   * - Eight scan chains that shift
     - 570 flops in each of chains 0 to 6, 85 in chain 7, all shifted
     - ``make leakage-scan-shift``
   * - Four-state reset check
     - passes on release 3.0's RTL, which release 3.1 keeps
     - ``make compact-sim-xcheck``, sign-off fault
       ``underrun_kept_through_reset_xcheck``
   * - 216 spare cells
     - 216 in 18 islands, unchanged and LVT
     - sign-off frozen
   * - Equivalence with release 3.0's routed netlist and with the RTL
     - both proved
     - ``make leakage-equivalence``, ``make leakage-equivalence-routed``,
       sign-off equiv and rtl
   * - GDS differs only on the implant layers; DRC; LVS
     - 42 layers equal, 97/0 and 98/0 differ; DRC 0 markers outside the
       stock rules in all 126 windows; LVS clean
     - ``make leakage-gds-layers``, ``runs/25_drc_windows.rst``, sign-off lvs
   * - Power on the workload at TT against release 3.0's 43.90 mW
     - 43.66 mW; leakage at SS 210.4 uW against 551.0 uW
     - sign-off power; ``make leakage-power-groups``

Rebuild of the five releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make`` builds all five releases, and the flavors that the flow reads are a
setting, L and SL by default and L, SL and R for release 3.1. From a fresh
clone of ``9719139`` with ``build/`` empty, ``make signoff THREADS=8``
rebuilt all five and ran each one's sign-off in 7,910 s (2 h 12 min), alone
on the machine, with exit status 0. Releases 1.0, 1.1, 2.0, 3.0 and 3.1 gave
``SIGNOFF PASS`` with 31, 31, 32, 32 and 32 checks, and the 87 own checks of
the five releases passed. The synthesized netlists, DEF, routed netlists,
LEF, Liberty, SPEF, SDC and scan descriptions of every release came out
equal byte for byte to those of the working build (69 files), release 3.1's
GDS equals the working build's on all 44 layers, and the committed views and
pictures were remade unchanged. The commits after ``9719139`` change documents,
a comment of the swap script and the make rule of release 3.1's picture. The
swap run again on them gave the same database, netlist and views, and the
same picture.

``.ci/run`` on a clean clone of ``e5997a4`` with an empty HOME passed 21 of
21 steps in 843 s, alone on the machine. Release 3.1 adds no step: it has no
RTL, bench or placement of its own, the flavor setting that it shares is read
by every flow step that CI runs, and its swap needs a routed database, which
CI does not build.

Open items of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* The swap leaves 115 setup endpoints within 15 ps with the top's wires, at
  its own 5 ps guard over the 0 ps margin. A metal-only fix on release 3.1
  starts from there, not from release 3.0's 33 ps.
* A real SRAM view may ask at most 358.5 ps of setup on write data at SS,
  137 ps less than in release 3.0, and 85.5 ps of hold on ``ce_in`` at FF.
  Every SRAM figure is an estimate from the typical-only view.
* The Liberty views carry timing only. The block's leakage is in the
  integration notes.

Release 3.0
-----------

Release 3.0 is the block for a second SoC that places its transmit chains
closer together: release 1.1's function, ``STATUS.underrun`` included, at
1.125 GHz (889 ps at SS), in a die of 132.732 x 82.89 um (11,002.2 um2), four
fifths of release 1.0's area at the same 1.6:1. The ports, the edges and
layers of their pins and the order along each edge are release 1.0's. The
outline, every pin position and every mask are new. Releases 1.0, 1.1 and 2.0
stay as they were, and the same checkout builds all four. Release 3.0 keeps
the bridge's fault after a short APB reset (Releases 1.2, 2.1, 3.2 and 4.1),
and release 3.2, which also has release 3.1's threshold flavors, takes its
place.

What changed against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The outline: a core of 130.572 x 80.73 um with release 1.0's 1.08 um ring.
  Release 1.1's netlist starts at 57.85% utilization in it, against 46.03%,
  and the floorplan check holds it to 59%.
* The SRAM band: the four pairs in release 1.0's order and orientations, 0.54
  um apart with 0.7 um halos, so each channel keeps rows of 261 sites for its
  taps. The band's lower edge is at 19.44 um, chosen by three floorplan
  trials (layout run 23).
* The south pins: the ``pa_*`` pins sit at exactly 0.240 um, centred on the
  edge, from x 2.988 to 129.708 um. The integration notes list every
  position.
* The grid: release 2.0's M5 and M7 straps at half release 1.0's pitch (2.7
  and 2.688 um), against the higher current density.
* The RTL is release 1.1's patched copy, synthesized as release 1.1's was. No
  RTL change was needed. The flag is an ordinary register and is scanned
  (chain 5).
* The floorplan, grid and floorplan check take the outline, macro halo, pair
  gap, band position and pin pitch as settings whose defaults rebuild
  releases 1.0, 1.1 and 2.0 unchanged. The floorplan check now also holds
  the aspect ratio, every placed cell under a followpin of each rail, the
  ``pa_*`` pins to their table, and the side pins clear of the band.
* The 216 spare cells are unused, in 18 islands placed by the same rules.

What changes for the top
~~~~~~~~~~~~~~~~~~~~~~~~

* A new LEF: the outline, every pin position, 13 M9 supply straps for each
  net on release 1.0's pitch and offsets, and 692 reserved M7 tracks from
  x = 0.016 um.
* New timing views. The clock reaches the port registers at 232.6 ps at SS on
  average, against 235 to 238 ps in the earlier releases.
* The block's share of the 2% drop is restated as 0.85% of each rail (release
  1.1: 1.67%), since its own check reads 0.84% on ``VSS``.
* A new scan description, with the flag in chain 5.

Views
~~~~~

``make`` builds release 3.0 beside the other releases, in
``build/compact/backend/views`` (GDS ``build/compact/backend/final.gds``),
under the same file names. ``make compact-release-views`` copies its LEF and
Liberty to ``views/3.0/``, where they are committed and listed under
``[[rebuilt]]`` in ``signoff/pacg_compact.toml``. The Liberty views carry
release 3.0's own timing, one corner a session, from its extraction with the
top's wires on the reserved tracks.

``make compact-pin-table`` writes the ``pa_*`` pins' table of the integration
notes, and ``make compact-check-pins`` holds the built LEF's pins to it. Any
other target is made for release 3.0 as ``make compact-TARGET``, in
``build/compact`` with its outline, halo, band position, pin pitch and grid
(``make compact-views``, ``make compact-ir-drop`` and so on).

Figures
~~~~~~~

The layout of release 3.0 is layout run 24 (``runs/24_compact_layout.rst``,
which also gives the figures of release 1.1 beside it).

Release 3.0 is signed off. ``signoff run signoff/pacg_compact.toml --release``
on the tree committed as ``1afe3c7`` gives ``SIGNOFF PASS`` with 32 checks and
11 planted faults caught: release 1.0's nine layout and scan faults, planted
in this release's build, and release 1.1's underrun fault, planted once for
the bench's underrun run and once for the four-state reset check
(``runs/24_compact_release_report.txt``). The figures below were recorded by
sign-off's full run with ``--record`` on run 24, started on the tree of
``5768461`` (``runs/24_signoff_report.txt``), which the release run held within
their bounds, and by the project's own checks on run 24.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 3.0 (run 24)
     - Source
   * - Setup at SS at 889 ps, hold at SS / TT / FF, shift at 10 ns
     - setup +59.1 ps; hold +25.4 / +15.1 / +6.4 ps; shift setup +579.7 ps,
       hold +6.4 ps
     - sign-off slack
   * - ECO margins with the top's wires on the reserved tracks (0 ps setup,
       6 ps hold, flow extraction)
     - setup at SS +33.0 ps, hold at FF +6.1 ps; block alone +47.9 and
       +6.3 ps
     - ``make compact-reserved-tracks``
   * - Die area at most 11,018.0 um2, width 1.55 to 1.65 times the height
     - die 132.732 x 82.89 um, 11,002.2 um2, 1.601:1; core 130.572 x
       80.73 um
     - sign-off goals, ``make compact-check-floorplan``
   * - Same ports on the same edges in the same order
     - frozen passes with release 1.0's ports and pin order; pins on their
       edges and layers; no side pin beside the band
     - sign-off frozen, ``make compact-check-floorplan``
   * - ``pa_*`` pins at exactly 0.240 um, centred on the south edge
     - all 529 at the integration notes' positions, x 2.988 to 129.708 um, in
       the placed DEF and the LEF
     - ``make compact-check-floorplan``, ``make compact-check-pins``
   * - Starting utilization at most 59% (the plan's bound)
     - 57.85% of the core; 63.3% final
     - ``make compact-check-floorplan``, sign-off placement
   * - SRAM channels, taps and rails
     - channels of 15.52 um with 0.7 um halos, every channel row 14.094 um
       with a tap, every placed cell under a ``VDD`` and a ``VSS`` followpin
     - ``make compact-check-floorplan``, sign-off placement and grid
   * - Port budgets
     - met
     - sign-off sdc, constrained, slack
   * - SLVT share, at most 25%
     - 14.0%
     - ``make compact-check-slvt``
   * - Static IR drop, 2% per rail shared with the top, 1.5 mW per SRAM
     - 0.54% on ``VDD`` and 0.56% on ``VSS`` at the workload's 43.90 mW
       (sign-off); 0.78% and 0.84% at TT with default activity, 73.66 mW
       (own check); the block's share restated as 0.85% of each rail
     - sign-off ir, ``make compact-ir-drop``
   * - M7 reservation, M8 and M9 for power
     - no block shape on any of the 692 reserved tracks, nothing but supplies
       above M7
     - ``make compact-check-backend``
   * - Throughput, latency
     - 4.0 samples a cycle; 11 cycles on both outputs, mismatch 0
     - sign-off bench (workload run)
   * - Clock tree, insertion at most 250 ps with six levels
     - every register on level 6; insertion 241.4 / 179.9 / 147.6 ps at SS /
       TT / FF; register skew 14.6 ps at SS; port registers within 7.9 ps of
       their mean (sign-off)
     - ``make compact-check-clock``, sign-off clocks
   * - Scan
     - 8 chains, 570 flops in each of chains 0 to 6, 85 on ``apb_clk``; every
       chain shifts
     - ``make compact-scan-shift``
   * - Four-state reset check
     - no control output unknown
     - ``make compact-sim-xcheck``
   * - Spares
     - 216 in 18 islands of 12, by release 1.0's rules
     - ``make compact-check-floorplan``
   * - Routing
     - no overflow at global route (91% in the tightest spot), 0 router
       violations
     - run 24, sign-off routing
   * - DRC, LVS
     - 0 markers outside the stock rules, LVS clean
     - sign-off drc, lvs
   * - DRC windows, every window of 10 um
     - all 126 drawn by the release run and 25 further seeds, no marker
       outside the stock rules; the seeds were picked from 289 sampled draws
     - ``runs/24_drc_windows.rst``
   * - Planted faults
     - 11 of 11 with ``--release``: release 1.0's nine layout and scan faults
       planted in this release's build, and release 1.1's underrun fault,
       planted once for the bench's underrun run and once for the four-state
       reset check
     - sign-off faults
   * - Bench, coverage (90% of lines and branches), mutants (85%, and 70% of
       control mutants), gate simulation
     - 16 of 16 bench runs; coverage 100% of lines and branches; mutants 100%
       and 100%; gate simulation 24 of 24, on both netlists
     - sign-off bench, coverage, mutants, gatesim
   * - Equivalence
     - the equivalence checker proves the synthesized, placed and routed
       netlists equal to the RTL in full; sign-off's equiv proves routed
       equal to synthesized
     - ``make compact-equivalence``, ``compact-equivalence-layout``,
       ``compact-equivalence-routed``; sign-off equiv, rtl
   * - Power on the workload at TT (no limit), wire length
     - 43.90 mW (release 1.1: 43.96 mW), by group in the integration notes;
       142.8 mm of wire (release 1.1: 148.6 mm)
     - sign-off power, ``make compact-power-groups``

Rebuild of the four releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make`` builds all four releases. The constraints and layout scripts are
shared. The core period, the outline, the macro halo, the SRAM pair gap, the
band's position, the south pin pitch, the M5 and M7 strap pitches, the clock
tree's leaf order, the SRAM power of the drop check and the floorplan check's
utilization bound are parameters, with release 1.0's values as defaults.

From a fresh clone of ``b0b6fdf`` with ``build/`` empty, ``make signoff
THREADS=8`` rebuilt all four releases and ran each one's sign-off in 75 min
54 s, with exit status 0, while DRC runs of further seeds shared the machine.
Releases 1.0, 1.1, 2.0 and 3.0 gave ``SIGNOFF PASS`` with 31, 31, 32 and 32
checks, and the 68 own checks of the four releases passed. The synthesized
netlists, DEF, routed netlists, LEF, Liberty, SPEF, SDC and scan description
of each release came out equal byte for byte to those of runs 17, 18, 22 and
24 in the working build, and each GDS differs from theirs only in the dates
of its library and cell records. The commits after ``b0b6fdf`` change only
documents and records, except ``f9ec265``, which makes the copy of a
release's LEF and Liberty into ``views/`` one make procedure. Its recipes
expand to the same commands, and the copies it made left the committed views
unchanged.

``.ci/run`` on a clean clone of ``b0b6fdf`` with an empty HOME passed 21 of
21 steps in 16 min 38 s, release 3.0's six among them, while a DRC run and
the seed sampling shared the machine.

Open items of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAM figures rest on the typical-only view. A real FF view may ask at
  most 67.6 ps of hold on ``ce_in``.
* Hold at FF with the top's wires stands at the ECO's 6 ps margin (+6.1 ps).
* The block's restated share of the drop, 0.85% of each rail, leaves the top
  1.15%. The top's drop down to the block's M9 pins in the new place is the
  top's to judge.

Release 2.0
-----------

Release 2.0 is the block for the SoC's faster part: release 1.1's function,
``STATUS.underrun`` included, with ``core_clk`` at 1.2 GHz (833 ps at SS). It
is pin-compatible with releases 1.0 and 1.1 and takes their place in the top,
so the ports, pins, pin order, outline and LEF are theirs. Inside, it is a new
implementation on all layers. Releases 1.0 and 1.1 stay as they were, and the
same checkout builds all three. Release 2.0 keeps the bridge's fault after a
short APB reset (Releases 1.2, 2.1, 3.2 and 4.1), and release 2.1 takes its
place.

What changed against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The clock: 833 ps, with the port delays outside the block unchanged, so
  every port path keeps 56 ps less. Crossings are bounded to 833 ps, and each
  SRAM is allowed 1.6 mW.
* The RTL is release 1.1's patched copy, synthesized again at 833 ps. No RTL
  change was needed for speed. The flag is an ordinary register and is
  scanned (chain 3, 4,075 scan flops in all).
* The layout is release 1.0's flow with three settings of the grade's own:
  M5 and M7 straps of the core grid at half release 1.0's pitch (2.7 and
  2.688 um), which hold the block's drop inside release 1.1's share, leaf
  size 16 tried first by the clock tree stage, and 1.6 mW on each SRAM in the
  drop and power analyses.
* The constraints are shared: their core period is a parameter, 889 ps unless
  set, and the grade's own files set 833 ps.
* The 216 spare cells are unused, in 18 islands placed by the same rules.

Views
~~~~~

``make`` builds release 2.0 beside releases 1.0 and 1.1, in
``build/grade/backend/views`` (GDS ``build/grade/backend/final.gds``), under
the same file names. ``make grade-release-views`` copies its LEF and Liberty
to ``views/2.0/``, where they are committed and listed under ``[[rebuilt]]``
in ``signoff/pacg_1200.toml``. The LEF equals release 1.0's apart from its
first line. The Liberty views carry release 2.0's own timing, one corner a
session, from its extraction with the top's wires on the reserved tracks.

Any other target is made for release 2.0 as ``make grade-TARGET``, in
``build/grade`` with the 833 ps constraints and the grade's settings (``make
grade-views``, ``make grade-ir-drop`` and so on). ``make grade-underrun-bench``
runs the underrun bench at 833 ps.

Figures
~~~~~~~

The layout of release 2.0 is layout run 22 (``runs/22_grade_grid.rst``, which
also gives the figures of release 1.1 beside it).

Release 2.0 is signed off. ``signoff run signoff/pacg_1200.toml --release``
on the tree committed as ``8cb9344`` gives ``SIGNOFF PASS`` with 32 checks,
bench, coverage, mutants and gate simulation passing with the grade's bench
patch, and 11 planted faults caught (``runs/22_grade_release_report.txt``).
The figures below were recorded by sign-off's full run with ``--record`` on
run 22, on the tree committed as ``a0f9538`` (``runs/22_signoff_report.txt``),
and by the project's own checks, with release 1.1's beside them in
``runs/22_grade_grid.rst``. The release run with the grade's bench patch left
every recorded figure as it was, and its bench, coverage, mutant and fault
figures are in the table.

Release 2.0 was open until its bench was mended. Before the patch, the release
run gave ``SIGNOFF FAIL`` on the bench's underrun run alone
(``runs/22_release_report.txt``). That run waited for an ``apb_clk`` edge that
gives a ``STATUS`` read exactly one possible execution edge, and at 833 ps
there is none, since six ``core_clk`` periods (4,998 ps) fall short of one APB
period and 60 ps. The grade's own bench patch, ``eco/grade_bench.patch``, is
applied to the grade's copy after release 1.1's. The patched run judges each
read against both candidate edges, as the interface description allows, until
each of eight phase bins holds reads with the setting edge before, between and
on the candidates. At 889 ps it runs as before. The locked files stay as they
were, so releases 1.0 and 1.1 keep their benches (design review G9). The
record of the patch and the sign-off is ``runs/22_grade_signoff.rst``.

The grade's register interface bench also runs its core reset test at
``apb_clk`` 8.34 ns, which catches a mutant of the reset guard that survived
at 833 ps (design review G10).

.. list-table::
   :header-rows: 1

   * - Target
     - Release 2.0 (run 22)
     - Source
   * - Setup at SS at 833 ps, hold at SS / TT / FF, shift at 10 ns
     - setup +28.7 ps; hold +26.3 / +15.2 / +8.8 ps; shift setup +545.1 ps,
       hold +8.8 ps
     - sign-off slack
   * - ECO margins with the top's wires on the reserved tracks (0 ps setup,
       6 ps hold, flow extraction)
     - setup at SS +3.0 ps, hold at FF +8.7 ps; block alone +21.8 and +9.2 ps
     - ``make grade-reserved-tracks``
   * - Same slot
     - frozen passes with release 1.0's ports, pins, pin order and outline;
       the LEF equals release 1.0's but for its first line (725 pins equal)
     - sign-off frozen, ``views/2.0/pacg.lef``
   * - Port budgets of 400, 355, 445 ps and 2.5 ns outside the block, 56 ps
       less than at 889 ps
     - met; the input class keeps +13.0 ps with the top's wires, after the 5%
       derate on the insertion (design review G2)
     - sign-off sdc, constrained, slack
   * - Starting utilization in release 1.0's outline, at most 48%
     - 46.28% (release 1.0: 46.03%)
     - ``make grade-check-floorplan``, ``make grade-utilization-fails``
   * - SLVT share, at most 25%
     - 10.1%
     - ``make grade-check-slvt``
   * - Static IR drop, 2% per rail, 1.6 mW per SRAM
     - 0.58% on ``VDD`` and 0.53% on ``VSS`` at the workload's 46.97 mW
       (sign-off); 1.18% and 1.23% at TT with default activity, 88.7 mW (own
       check), inside the block's 1.67% share
     - sign-off ir, ``make grade-ir-drop``
   * - M7 reservation, M8 and M9 for power
     - no block shape on a reserved track, nothing but supplies above M7
     - ``make grade-check-backend``
   * - Throughput, latency
     - 4.0 samples a cycle; 11 cycles on both outputs, mismatch 0
     - sign-off bench (workload run)
   * - Clock tree, insertion at most 250 ps with six levels
     - every register on level 6; insertion 244.9 / 180.0 / 146.7 ps at SS /
       TT / FF; register skew 15.5 ps at SS; port registers within 3.7 ps of
       their mean (sign-off)
     - ``make grade-check-clock``, sign-off clocks
   * - Scan
     - 8 chains, 570 flops in each of chains 0 to 6, 85 on ``apb_clk``; every
       chain shifts
     - ``make grade-scan-shift``
   * - Four-state reset check
     - no control output unknown; ``STATUS`` and ``PARAM`` read after each
       reset
     - ``make grade-sim-xcheck``
   * - Spares
     - 216 in 18 islands of 12, two flops each, by release 1.0's rules
     - ``make grade-check-floorplan``
   * - Cells, 52,000 planned, 78,000 allowed synthesized
     - 20,925 synthesized, 26,349 placed
     - sign-off size, placement
   * - Equivalence
     - the equivalence checker proves the synthesized, placed and routed
       netlists equal to the grade's RTL in full; sign-off's equiv proves
       routed equal to synthesized; sign-off's rtl compares routed with the
       RTL, with 732 of 13,237 points (register next states) on 64 random
       runs
     - ``make grade-equivalence``, ``grade-equivalence-layout``,
       ``grade-equivalence-routed``; sign-off equiv, rtl
   * - Bench, coverage (90% of lines and branches), mutants (85%, and 70% of
       control mutants), gate simulation
     - 16 of 16 bench runs pass with the grade's bench patch, the underrun
       run with 2 reads of one candidate edge and 30 of two; coverage 100% of
       lines and branches; mutants 30 of 30 and 20 of 20; gate simulation 24
       of 24, on both netlists; draws with ``--seed 2`` and ``--seed 3``
       leave none and the two of release 1.0's draw
     - sign-off bench, coverage, mutants, gatesim;
       ``runs/22_grade_signoff.rst``
   * - Planted faults
     - 11 of 11 with ``--release``: release 1.0's nine layout and scan faults
       planted in the grade's build, and release 1.1's underrun fault,
       planted once for the bench's underrun run and once for the four-state
       reset check
     - sign-off faults
   * - DRC, LVS, routing
     - 0 markers outside the stock rules in the windows drawn, LVS clean, 0
       router violations
     - sign-off drc, lvs, routing
   * - DRC windows, every window of 10 um
     - all 150 drawn by the release run and 34 further seeds, no marker
       outside the stock rules; the last 23, 5 of standard cells and 18
       mostly over the SRAM black boxes, by 16 seeds picked from the draws of
       200 more
     - ``runs/22_drc_windows.rst``
   * - Power on the workload at TT (no limit)
     - 46.97 mW against release 1.1's 43.96 mW; by group in the integration
       notes
     - sign-off power, ``make grade-power-groups``

Open items of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* The grade's bench patch is now one of the locked files. In zero-delay
  simulation the design executes every read at its first candidate edge, so
  the reads with the setting edge between their two candidates all returned
  0, and the allowance for 1 is never used. Reads with three or more
  candidate edges are judged only where the flag holds over all of them, as
  in release 1.1.
* The SRAM figures rest on the typical-only view. A real FF view may ask at
  most 66.2 ps of hold on ``ce_in``.
* With the top's wires, setup at SS keeps 3.0 ps by the flow's extraction.

Release 1.1
-----------

Release 1.1 adds one read-only register field, ``STATUS.underrun`` (bit 3),
which tells firmware after a burst whether the DFE stream had a gap in it
during the transmission. The interface note gives its behaviour. Nothing else
changes: the datapath, latency, framing, ports, pins and outline are release
1.0's. Release 1.1 keeps the bridge's fault after a short APB reset (Releases
1.2, 2.1, 3.2 and 4.1), and release 1.2 takes its place.

The change is a metal-only ECO on release 1.0's routed database (layout run
17), so the base layers of both releases are the same and only eight masks
differ. Release 1.0 stays as it was and is rebuilt unchanged by the same
``make``.

What changed
~~~~~~~~~~~~

* The RTL, model and testbench changes are patches in ``eco/``, applied by
  make to a copy of the sources in ``build/eco/src``. The frozen sources are
  release 1.0's.
* The ECO stage (``flow/spare_eco.tcl``) builds the flag from 11 of the 216
  spare cells: five of the ``table_2`` island beside the input stage, five of
  ``branch_west`` beside the read decode, and one inverter of
  ``branch_centre`` that repeats the flag on its way across the die. No cell
  is added, removed, moved or resized.
* The masks that changed are M2 to M5 and V1 to V4. M1 and V5 to M9 are equal
  to release 1.0's, so the top's M7 reservation and the supply grid are
  unchanged.
* The flag's flop is in no scan chain. The scan chains and their description
  are release 1.0's.
* Sign-off has its own configuration for the ECO, ``signoff/pacg_eco.toml``,
  with the same limits, a ``[frozen]`` table against release 1.0's routed
  layout and the metal-only targets as goals.

Views
~~~~~

``make`` builds both releases. Release 1.1's views are in
``build/eco/backend/views`` and its GDS is ``build/eco/backend/final.gds``,
under the same file names as release 1.0's. Its LEF and Liberty are committed
in ``views/1.1/`` (``make eco-release-views``) and listed under
``[[rebuilt]]`` in the ECO configuration. The LEF equals release 1.0's apart
from its first line.

``make eco-layout`` runs the ECO stage on release 1.0's routed database, and
``make eco-views`` builds its views. ``make eco-bench`` runs sign-off's lock,
design and bench on the patched copy, and ``make eco-equivalence`` proves the
routed netlist against the patched RTL.

Figures
~~~~~~~

The layout of release 1.1 is layout run 18 (``runs/18_underrun_eco.rst``).
The release run, ``signoff run signoff/pacg_eco.toml --release`` at
``6fcb254``, gives ``SIGNOFF PASS`` with 32 checks in both modes, its planted
fault caught (``runs/18_release_report.txt``). Its figures were recorded just
before by a run of 30 checks at ``3d45b37`` (``runs/18_signoff_report.txt``),
since sign-off refuses ``--record`` with ``--release``.

Release 1.1's sign-off gives release 1.0's figures but for setup at SS (+43.4
against +43.5 ps) and the synthesized cell count of its patched RTL (20,615
against 20,664). The table gives the ECO's own targets
(``runs/18_underrun_eco.rst``).

.. list-table::
   :header-rows: 1

   * - Target of the ECO
     - Result
     - Source
   * - Metal only: no cell added, removed, resized or moved
     - 0, 0, 0, 0; base layers, ports, pins, pin order and outline equal to
       release 1.0's; the clock tree equal but for the flag's flop on its leaf
     - sign-off frozen and goals
   * - Fewest masks: nothing on M6 and above or V5 and above
     - V5 to M9 unchanged; M2 to M5 and V1 to V4 changed (8 masks), M1
       unchanged
     - sign-off frozen (V5 to M9 held), ``scripts/compare_gds_layers``
   * - Sign-off in both modes
     - ``SIGNOFF PASS``, 32 checks with ``--release``; setup at SS +43.4 ps,
       hold at SS, TT and FF +22.2, +13.2 and +8.7 ps
     - ``signoff run signoff/pacg_eco.toml --release`` at ``6fcb254``
   * - Equivalence with the patched RTL
     - The equivalence checker proves the routed netlist equal to the
       patched RTL in full. Sign-off's equiv proves it equal to the patched
       RTL synthesized, and its rtl compares it with the patched RTL, with
       735 of 13,237 points on random runs.
     - ``make eco-equivalence``, sign-off equiv and rtl
   * - ECO margins with the top's wires on the reserved tracks (0 ps setup,
       6 ps hold)
     - setup at SS +17.1 ps, hold at FF +6.0 ps; block alone +37.0 and
       +6.1 ps (flow extraction)
     - ``make eco-reserved-tracks``
   * - Tests of the flag
     - a new bench run, the underrun run, and every ``STATUS`` read checked
       against the model; mutants 100% and 100%; coverage 100%; the planted
       fault caught at a release
     - sign-off bench, mutants, coverage, faults
   * - Spares
     - 11 of 216 used (5 in ``table_2``, 5 in ``branch_west``, 1 in
       ``branch_centre``), 205 left
     - integration notes
   * - DRC where the change lies
     - the 27 windows that changed nets cross drawn by ten seeds, no marker
       outside the stock rules
     - ``runs/18_underrun_eco.rst``
   * - LEF pins
     - unchanged: the LEF equals release 1.0's but for its first line
     - ``views/1.1/pacg.lef``

The four-state reset check reads ``STATUS`` and ``PARAM`` from the first APB
edge that can take a transfer after each reset and fails on any unknown bit.
It catches release 1.1's planted underrun fault on the patched copy and a
``STATUS`` bit without its reset.

From a fresh clone of ``f65eb62`` with ``build/`` empty, ``make signoff
THREADS=8`` rebuilt both releases, passed the own checks of both (25 of 25)
and gave ``SIGNOFF PASS`` for each, with every recorded figure within its
bound, in 32 min 21 s.

Power on the workload is 43.96 mW and the worst static drop 0.96%, as in
release 1.0. The integration notes list the spares by island.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* The flag's flop is not scanned, so ATPG neither loads nor observes it, and
  a capture of ``response_data[3]`` under a ``STATUS`` read sees an unknown.
* A flag that cleared one edge after the move from ``idle`` to ``active``
  cannot be seen at a port. Two executions are at least eight ``core_clk``
  edges apart, so the first read after a start executes eight edges after it,
  or 16 edges after the stop when the start is written in ``draining``, and
  never on the edge where the late clear would show (interface description,
  Reads near a start). This was found after the release and is stated in the
  interface description.
* The SRAM figures rest on the typical-only view, as in release 1.0.

Release 1.0
-----------

Release 1.0 is the ``pacg`` block as chip integration receives it: the PA
array code generator hardened flat on ASAP7 at 1.125 GHz (889 ps at SS,
0.63 V, 100 C) in the fixed outline of 147.852 x 93.15 um, with every third
M7 track left to the top. The RTL is frozen at ``f4b8a41`` with
``TAPS = 5``. Release 1.0 keeps the bridge's fault after a short APB reset
(Releases 1.2, 2.1, 3.2 and 4.1), and release 1.2, which also has release
1.1's ``STATUS.underrun``, takes its place.

These notes are written against layout run 17, the final layout. It was built
at ``5bf6654`` with 216 spare cells in 18 islands, the planned six-level clock
tree and an ECO that repairs against the block alone and with a wire on every
reserved M7 track (``runs/17_closure.rst``). Every view, size and figure
below is run 17's. The release run, ``signoff run signoff/pacg.toml
--release`` at ``544f523``, gives ``SIGNOFF PASS`` with 31 checks (frozen,
antenna and levels do not apply), and its report is kept in
``runs/17_signoff_report.txt``. Beside release 1.1, on the checkout of
``87b71c8``, release 1.0 gave ``SIGNOFF PASS`` again with 31 checks, every
recorded figure within its bound (``runs/18_release_1_0_signoff.txt``).

Contents
~~~~~~~~

The release holds the RTL with its testbench and reference model, the
constraints of both modes, the flow from synthesis to GDS, the sign-off
configuration, the documents and the hand-off views. The integration notes
describe the views as the top sees them, and the interface note gives the
behaviour at the ports and registers.

The LEF and Liberty views are the block's timing and placement contract with
the top. They are committed in ``views/`` and listed under ``[[rebuilt]]`` in
``signoff/pacg.toml``, so that sign-off fails when they differ from a fresh
build. Netlists, GDS and SPEF are built and never committed.

Views
~~~~~

Sizes are those of the build of run 17's routed database
(``build/backend/views`` and ``build/backend/final.gds``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size
     - Make target
   * - Layout
     - ``build/backend/final.gds``
     - 45.5 MB
     - ``make gds``
   * - Abstract
     - ``build/backend/views/pacg.lef``, committed as ``views/pacg.lef``
     - 138.9 kB
     - ``make lef``, ``make release-views``
   * - Timing model at SS (0.63 V, 100 C)
     - ``build/backend/views/pacg_ss.lib``, committed as ``views/pacg_ss.lib``
     - 2.00 MB
     - ``make liberty``, ``make release-views``
   * - Timing model at TT
     - ``build/backend/views/pacg_tt.lib``, committed as ``views/pacg_tt.lib``
     - 2.12 MB
     - ``make liberty``, ``make release-views``
   * - Timing model at FF
     - ``build/backend/views/pacg_ff.lib``, committed as ``views/pacg_ff.lib``
     - 2.05 MB
     - ``make liberty``, ``make release-views``
   * - Routed netlist with scan chains, clock tree, repair buffers and spare
       cells
     - ``build/backend/views/pacg.v``
     - 3.10 MB
     - ``make netlist``
   * - Parasitics at SS, TT and FF
     - ``build/backend/views/pacg_ss.spef``, ``pacg_tt.spef``, ``pacg_ff.spef``
     - 25.1, 25.1 and 25.0 MB
     - ``make spef``
   * - Constraints, functional mode
     - ``build/backend/views/pacg_func.sdc``
     - 285.2 kB
     - ``make sdc``
   * - Constraints, shift mode
     - ``build/backend/views/pacg_shift.sdc``
     - 290.5 kB
     - ``make sdc``
   * - Scan chain description
     - ``build/backend/views/pacg_scan_chains.txt``
     - 191.8 kB
     - ``make scan-description``

``make`` with no target builds all of them. The netlist leaves out tap and
filler cells. The GDS has empty cells for the eight ``fakeram7_256x32``
instances, because the kit has no layout for them.

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

The views follow from the committed files and the routed database
``build/backend/final.odb``. From a clean checkout, ``make signoff-build``
runs synthesis, the layout, every view and the layout checks, and
``make signoff`` adds the own checks and the whole sign-off run. That run
plants the project's faults (``[[fault]]`` in each configuration, patches in
``tests/faults/``) and sees each caught, the RTL and model faults only with
``--release``. From a fresh
clone of ``89aab6c`` with ``build/`` empty, ``make signoff THREADS=8`` gave
``SIGNOFF PASS`` with every recorded figure equal in 28 min 37 s on 15 cores. On an existing
routed database:

#. ``make`` builds every view.
#. ``make release-views`` copies the LEF and the three Liberty views into
   ``views/``. Each opens with the line that names this target.
#. ``signoff run signoff/pacg.toml --only rebuilt --out build/signoff/rebuilt``
   compares the committed views with the built ones. The four views committed
   from run 17 are equal byte for byte to those of its build (compared with
   ``cmp``), and the release run's rebuilt check passes 4 of 4.
#. The changed files in ``views/`` are committed with the run that made them.

The SPEF and Liberty views come from a copy of the layout with a wire on
every reserved M7 track (``make reserved-tracks`` builds it), so a change to
the routed database rebuilds that copy as well.

These targets run the project's own checks on the routed block:

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make scan-shift``
     - shift simulation through all eight scan chains of the routed netlist
   * - ``make ir-drop``, ``make reserved-tracks``
     - static drop at TT, and timing with the top's wires on the reserved M7
       tracks
   * - ``make sram-budget``
     - slack of each SRAM pin class at SS and FF, and the setup, hold and
       clock-to-output that a real memory view may have
   * - ``make power-groups``
     - power at TT and SS on the workload's activity, by clock tree,
       registers, combinational logic and SRAMs

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the release run and from the project's own checks
(``make signoff-build``, ``make sram-budget`` and ``make power-groups``) on
the same layout. ``runs/signoff.csv`` holds sign-off's figures of run 17,
written just before the release run by a run of the checks that give them,
because sign-off refuses ``--record`` together with ``--release``. The release
run held its figures to that record and passed.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Run 17
     - Source
   * - Sign-off verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, 31 checks, 18 of 18 planted faults caught (10
       layout, scan and four-state faults, 8 RTL and model faults)
     - sign-off, ``--release``
   * - ``core_clk`` setup at SS
     - 889 ps
     - +43.5 ps slack
     - sign-off slack
   * - Hold at SS, TT and FF
     - no violation
     - +22.2, +13.2 and +8.7 ps
     - sign-off slack
   * - Shift mode at 10 ns
     - no violation
     - setup +568.0 ps, hold +8.7 ps
     - sign-off slack
   * - Setup and hold uncertainty
     - 27 ps and 8 ps
     - in both modes' constraints, 18,319 endpoints timed, none unconstrained
     - sign-off sdc, constrained
   * - DFE input, PA word output, phase word output budgets
     - 400, 355 and 445 ps
     - met
     - sign-off sdc, slack
   * - APB input and output budget
     - 2.5 ns on ``apb_clk``
     - met
     - sign-off sdc, slack
   * - Port registers from their mean clock arrival
     - 30 ps
     - 5.7 ps (sign-off), 4.3 ps at SS (own check)
     - sign-off clocks, ``make check-clock``
   * - Register clock skew at SS
     - 25 ps
     - 11.0 ps (sign-off), 12.1 ps (own check)
     - sign-off clocks, ``make check-clock``
   * - Clock slew at TT
     - 60 ps
     - 20.8 ps
     - sign-off clocks
   * - Latest insertion of ``core_clk`` at SS, TT and FF
     - 250 ps, from the planned tree
     - 238.0, 176.0 and 143.7 ps, every register on level 6
     - ``make check-clock``
   * - Starting utilization
     - 46%
     - 46.03% of the frozen core; 46.0% with the netlist of the RTL freeze
     - ``make check-floorplan``, floorplan stage
   * - Final utilization (cells, taps and macros)
     -
     - 50.6%
     - sign-off placement
   * - SLVT share of cells
     - at most 25%
     - 13.3%
     - ``make check-slvt``
   * - Static IR drop per rail, 1.5 mW per SRAM
     - 2%
     - 0.96% on ``VDD`` and 0.75% on ``VSS`` at the workload's 43.96 mW
       (sign-off). Own check at TT with default activity (80.8 mW): 1.67% on
       ``VDD``, 1.66% on ``VSS``
     - sign-off ir, ``make ir-drop``
   * - Power on the sustained workload at TT
     - no limit
     - 43.96 mW (estimate, SRAM view typical only); logic 6.7 mW over the
       whole run, split by group in ``runs/17_power_sram.rst``
     - sign-off power, ``make power-groups``
   * - M7 reservation
     - every third track untouched
     - no block shape within the keep-out of a reserved track, no signal
       above M7
     - ``make check-m7``, ``make check-layers``, sign-off routing
   * - Timing with the top's wires on the reserved tracks
     - no violation, the ECO's margins kept
     - setup at SS +17.2 ps, hold at FF +6.0 ps (block alone +37.1 and
       +6.1 ps; flow extraction)
     - ``make reserved-tracks``
   * - Throughput
     - 4 samples a cycle
     - 4.0 on the routed netlist
     - bench workload, workload run of ``make power-groups``
   * - Latency, amplitude and phase
     - equal, at most 14 cycles
     - 11 cycles, mismatch 0, on the routed netlist
     - bench, every run; workload run of ``make power-groups``
   * - Cell count
     - about 25,700 placed cells at ``TAPS = 5`` (the requirements' estimate
       of about 47,000 is not a target, see known limits); 52,000 planned,
       and sign-off's size check allows 1.5 times that (78,000 synthesized)
       in every release
     - 20,664 synthesized, 26,271 placed (234 of them spare and tie cells)
     - sign-off size, placement
   * - Spare cells
     - capacity for a metal-only change
     - 216 in 18 islands, 0.76% of the cell area
     - ``make check-floorplan``, ``runs/16_spare_cells.rst``
   * - Outline and die area
     - about 1.6:1, fixed; die at most 13,772.5 um2
     - die 147.852 x 93.15 um (13,772.4 um2), core 145.692 x 90.99 um
     - sign-off placement, goals
   * - DRC
     - no class of error beyond a stock block's, in every window of 10 um
     - 0 markers outside the stock rules (18,562 in 14 stock rules) in the 36
       windows of the release run, and none in the 37 further seeds'
       windows, 148 of 150 drawn in all (``runs/17_drc_windows.rst``)
     - sign-off drc
   * - LVS and routing
     - clean
     - LVS clean, 0 router violations, 0 opens and 0 shorts
     - sign-off lvs, routing
   * - Equivalence
     - netlists equal to the RTL
     - Sign-off's equiv proves the routed netlist equal to the synthesized
       one with ``scan_en`` at 0 (4,090 registers, 620 outputs). Sign-off's
       rtl compares the routed netlist with the RTL register by register and
       is not a full proof: 732 of its 13,234 compare points, the multiplier
       product registers, rest on 64 random runs of 20,000 cycles. The equivalence checker
       proves the synthesized, placed and routed netlists equal to the RTL in
       full, with ``scan_en`` at 0 and the scan outputs left out, and its
       proof checker accepts each certificate.
     - sign-off equiv, rtl; ``make equivalence``, ``make
       equivalence-layout``, ``make equivalence-routed``
   * - Timing exceptions
     - a written reason for each
     - 12 exceptions, each with a reason, on 478 endpoints
     - sign-off exceptions
   * - Scan
     - 8 chains, 0 to 6 within one flop
     - 570 (chains 0 to 5), 569 and 85 flops, traced in the routed netlist;
       every chain shifts in the four-state simulation of the routed netlist
     - ``make scan-description``, ``make scan-shift``
   * - Bench, coverage, mutants, netlist simulation, crossings
     - pass
     - 11 of 11 runs; lines and branches 100%; mutants 100% (30 of 30) and
       control mutants 100% (20 of 20); the synthesized and routed netlists
       pass every run from four start states; 90 crossings, each listed
     - sign-off bench, coverage, mutants, gatesim, crossings

Open items
~~~~~~~~~~

* Sign-off's DRC deck draws 36 of the die's 150 windows on each run. The
  release run and 37 further seeds drew 148 of them on run 17, with no
  marker outside the stock rules. The other 2, in the SRAM band, came up in
  no draw and are unchecked (``runs/17_drc_windows.rst``).
* Mutant draws with ``--seed 2`` and ``--seed 3`` left 4 and 6 survivors in
  the register interface of release 1.0. A register interface bench
  (``tb/pacg_regs_tb.sv``, an extra bench of all four sign-off
  configurations) resets each domain alone in mid-transfer at eight phases,
  reads from the first APB edge that can take a transfer after each reset,
  checks the edge of ``apb_pready``, and runs the handshake with ``apb_clk``
  at 8.9 and 20 ns (and 8.34 ns in release 2.0) and ``core_clk`` at 29.3 ns.
  Sign-off's draws now catch 8 of the 10 in each release, the request
  synchronizer's reset value and the early acknowledge among them. The other
  two change no port in a cycle that the interface defines. A ``finish``
  that ignores the core-in-reset flag changes only ``apb_prdata`` after a
  read ended by ``apb_pslverr``, and phase 3's AM-PM SRAM enabled without the
  valid is read only where no group or table read takes the data
  (``runs/19_test_holes.rst``). The bench also showed two limits of the
  handshake far from the specified clock ratio, which the interface
  description now states.

Known limits
~~~~~~~~~~~~

* The SRAM has a typical-only Liberty view. Every timing figure on a path
  through it is an estimate with a 10% derate, and its power (the view's
  figure plus 1.5 mW for each macro) is an assumption, so the drop figures
  rest on it too. The integration notes give the timing that a real view must
  meet, and ``runs/17_power_sram.rst`` the power by group. The chip enable's
  hold at FF binds, and a real view may ask at most 66.5 ps of it.
* The kit has no SRAM layout. The GDS holds empty cells for the macros, and
  LVS and DRC take them as their LEF pins.
* ASAP7 has no LVS deck. Sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device.
* ASAP7 has no antenna rules, and sign-off's DRC deck covers only the windows
  that it draws (open items).
* ASAP7 has one RC set, so the three SPEF files differ only in how the
  coupling to the top's wires on the reserved tracks is counted (twice at SS,
  once at TT, not at FF).
* With those wires in place, hold at FF keeps 6.0 ps and setup at SS 17.2 ps
  by the flow's extraction. The ECO repairs against both extractions to a
  hold margin of 6 ps, and hold at FF stands at that margin. Sign-off times
  the block without the top's wires and reads +8.7 ps there.
* The locked limits give the scan ports a budget in shift mode only. In
  functional mode the constraints bound them by one core period, like the
  resets, with no hold check, and the layout stages add a 444 ps budget of
  their own for repair.
* The requirements estimate about 47,000 placed cells, which does not follow
  from the function. ``TAPS`` of 3, 4 and 5 gave 16,336, 18,519 and 20,550
  synthesized cells, so ``TAPS`` is 5, the largest accepted value, and the
  specification corrects the planned size to about 25,700 placed cells. The
  limits give 52,000 cells, twice that, as the planned figure, and
  sign-off's size check allows the synthesized netlist of each release 1.5
  times it, 78,000. Run 17 places 26,271 cells, 234 of them spare and tie
  cells.
* The block is flat, so there is no timing across a hierarchy to check.
* The clock tree check bounds insertion at 250 ps, the planned 237 ps at SS
  with 5% margin, and run 17 reaches 238.0 ps. A tree with a seventh level
  adds 30 to 38 ps and fails the check.
* The clock tree's level count follows the builder's leaf clustering, which
  flips between neighbouring sizes and also depends on the trees built before
  it in the same session. The stage tries four planned sizes and stops when
  none gives six levels. Release 2.0 tries size 16 first.
* Chain 7 shifts on ``apb_clk``. A top that joins it to a ``core_clk`` chain
  must add its own lock-up latch.
