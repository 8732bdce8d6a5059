Run 28: the reset gate as an ECO (releases 1.2, 2.1, 3.2 and 4.1)
==================================================================

Releases 1.0 to 4.0 pass each reset to the bridge's logic through the
synchronizer's two plain flops, so the bridge sees it on the third
``apb_clk`` edge after it is caught, whatever the pulse's width. After an
``apb_rst_n`` pulse held across one ``apb_clk`` edge, the bridge took a
transfer set up on the first edge after the release, and after one held
across none, on the first or second edge. The core executed it, the late
reset dropped the request without a response, and once out of reset the
bridge took the same transfer again at the seventh edge. A ``TX_CTRL`` stop
placed there ended the transmission 34 ``core_clk`` edges early.

The mend is ``eco/reset_gate_rtl.patch``: each reset synchronizer gives a
settled signal (its last stage and first plain flop both high), and the
bridge's request and abandoned registers take a transfer only while the APB
reset's and the core-in-reset flag's are both high. The holding registers
load on the transfer event without the gate. The ECO stage
(``flow/reset_gate_eco.tcl``, ``make gate-R-layout``) starts from the routed
database of the release it mends, finds the transfer event at the holding
registers' clock gate enable and the four terms at the D pins of the
retiming flops, adds one ``AND5x1_ASAP7_75t_L`` (``reset_gate_take``) in
the run of fill cells nearest the centre of its pins, moves the event's two
other loads behind it, and routes the six nets again. No other cell moves.

The stage
---------

.. list-table::
   :header-rows: 1

   * - Release
     - Starts from
     - Transfer event, loads moved
     - Gate at (um), in place of
   * - 1.2
     - release 1.1, ``build/eco/backend``
     - ``_04555_``: ``_39058_/C``, ``_39046_/A2``
     - 3.834, 72.09; five fill cells of row 263
   * - 2.1
     - release 2.0, ``build/grade/backend``
     - ``_04555_``: ``_39428_/C``, ``_39414_/A2``
     - 9.180, 69.93; five fill cells of row 255
   * - 3.2
     - release 3.1, ``build/leakage/backend``
     - ``_04557_``: ``_38894_/C``, ``_38879_/A2``
     - 6.534, 62.37; five fill cells of row 227
   * - 4.1
     - release 4.0, ``build/wide/swap/backend``
     - ``_05052_``: ``_39885_/C``, ``_39871_/A2``
     - 3.024, 53.19; four fill cells of row 193

Each run of the stage took under ten seconds with eight threads, and the
router left no violation. The stage's own estimate from placement (``ss:
setup WNS -4.1 ps`` in release 4.1, ``-20.2 ps`` in 3.2) is not a figure of
the layout. The extractions below and sign-off time it.

Before and after
----------------

The flow's extraction of each routed database, with the reserved M7 tracks
empty and wired (``make eco-reserved-tracks``, ``grade-``, ``leakage-``,
``wide-swap-`` against ``make gate-R-reserved-tracks``), setup at SS and hold
at FF in ps:

.. list-table::
   :header-rows: 1

   * - Release
     - Setup, empty / wired
     - Hold, empty / wired
   * - 1.1 / 1.2
     - +37.0 / +17.1, the same
     - +6.1 / +6.0 and +6.2 / +6.0
   * - 2.0 / 2.1
     - +21.8 / +3.0, the same
     - +9.2 / +8.7, the same
   * - 3.1 / 3.2
     - +5.7 / +5.0, the same
     - +9.5 / +9.5, the same
   * - 4.0 / 4.1
     - +5.7 / +5.0, the same
     - +7.7 / +6.6, the same

The gate lies on ``apb_clk`` paths only, so no worst path moved. In the Liberty views the setup of
``apb_psel`` grows by the gate's delay, 41 ps at SS in release 1.2 and
47 ps in release 4.1. Clock insertion, skew, SLVT share and the drop by the
own checks equal the mended releases' (``make gate-R-check-backend``,
``make gate-R-ir-drop``).

The bench
---------

``+test=apb_reset_short`` of the register interface bench holds a
transmission with a sample on every ``core_clk`` edge, pulses ``apb_rst_n``
across one ``apb_clk`` edge (six places) and across none (six), sets up a
``TX_CTRL`` stop on the first edge after the release, or the second, and
checks ``apb_pready``, one completion without ``apb_pslverr``, one fall of
``pa_valid`` on the edge that follows from an execution after the seventh
edge, and every group up to it. On the RTL of release 4.0 the first case
fails (on release 1.1's, the same case with core edges 1418 and 1452):

.. code-block:: text

   APB reset of 5.6 ns across one APB edge, stop set up on edge 1 after the release (round 0, case 0):
   the last group before the stop left on core edge 1530, expected 1564 for an execution on core edge 1552

With the patch all 36 cases pass on the four releases' RTL
(``make gate-R-regs-bench``, which also runs every earlier run of the
configuration, 8, 9, 8 and 14 runs), and ``make gate-R-regs-bench-fails``
sees the test fail on the RTL of the release each one mends.

What failed on the way
----------------------

* The first stage put the holding registers' clock gate behind the gate
  too. Read against row S1 of the design review, a reset caught at an edge
  could then leave the clock gate's latch and the request register apart,
  and raise a request over an earlier transfer's holding registers. The
  RTL now loads the holding registers on the ungated event (``d04d7b0``),
  and the stage was run again for all four releases.
* The proof of release 1.2's routed netlist gave no answer (exit 2) until
  its hints got release 1.1's rename of the underrun flag to its spare flop.
* On release 3.1's and 4.0's databases the stage's fill of the leftover
  sites first stopped with ``No fillers found for RVTN``, when it had taken
  up every fill cell. It now takes up only the fill cells under the gate and
  fills what is left with the flavors that the block holds.

Sign-off
--------

Each release ran sign-off twice from its own configuration
(``signoff/pacg_1_2.toml`` to ``pacg_4_1.toml``), one whole run at a time:
with ``--record`` on the tree of ``8d9f748``, which wrote its row of
``signoff.csv`` (``28_signoff_reports.txt``), and with ``--release`` on the
tree of ``f690411`` (``28_release_reports.txt``).

.. list-table::
   :header-rows: 1

   * - Release
     - ``--record``
     - ``--release``
     - Planted faults
   * - 1.2
     - ``SIGNOFF PASS``, 31 checks, 536 s
     - ``SIGNOFF PASS``, 32 checks, record 20 of 20, 1,056 s
     - 10 of 10
   * - 2.1
     - ``SIGNOFF PASS``, 31 checks, 582 s
     - ``SIGNOFF PASS``, 32 checks, record 20 of 20, 1,116 s
     - 11 of 11
   * - 3.2
     - ``SIGNOFF PASS``, 31 checks, 569 s
     - ``SIGNOFF PASS``, 32 checks, record 21 of 21, 1,101 s
     - 11 of 11
   * - 4.1
     - ``SIGNOFF PASS``, 31 checks, 473 s
     - ``SIGNOFF PASS``, 32 checks, record 21 of 21, 1,265 s
     - 12 of 12

The planted faults are those of the release each one mends, planted in its
own build (release 1.2 adds release 1.0's layout, clock and scan faults to
release 1.1's one), and ``reset_gate_removed``, which drops the gate's term
from the RTL patch and which ``make gate-R-regs-short`` catches. The
floorplan faults of releases 2.0, 3.1 and 4.0 and release 3.1's moved
swapped cell are left out, since the ECO starts from a routed database and
touches neither its floorplan nor its swap. Sign-off's frozen check found
0 changes in ports, pins, pin order, outline, clock tree and placement, and
its figures were 1 cell added, 0 removed, resized or moved, and 6 nets
routed again, in each release. Functional setup and hold at every corner,
power, leakage and drop equal those of the mended release. In shift mode the
worst setup path of releases 3.2 and 4.1 is now new: from ``core_rst_n``,
under the reset inputs' 889 ps maximum delay, through the core-in-reset
synchronizer's asynchronous clear and the gate to the abandoned register's
D pin, with +476.5 ps (3.1: +496.8) and +525.1 ps (4.0: +565.9). The gate's
functional paths at SS keep 2.2 ns, from ``apb_psel`` (release 4.1's
sign-off timing tables).

DRC windows
-----------

The deck runs on 36 windows a run. The six nets of each ECO lie in the
windows below (column and row from the south-west corner, read from each
net's routed segments in the final DEF), and each was drawn by the release
run or by a seed run of its own (``signoff run signoff/pacg_R.toml --only drc
--seed SEED -j 2``), picked from probe runs stopped once their window files
were written. A window's place is read from the via shapes of its file.
Every run found 0 markers outside the stock rules.

.. list-table::
   :header-rows: 1

   * - Release
     - Windows of the ECO's nets
     - Drawn by
   * - 1.2
     - (0, 7), (0, 8)
     - seed 19, seed 3
   * - 2.1
     - (0, 7), (0, 8), (1, 7)
     - seed 19, seed 3, seed 3
   * - 3.2
     - (0, 5), (0, 6), (0, 7), (1, 5), (1, 6)
     - seed 230, seed 132, release run, release run, release run
   * - 4.1
     - (0, 5), (0, 6)
     - release run, seed 503

The other windows hold the mended release's layout unchanged, and that
release's records give their coverage. No new picture was drawn: at the
README's scale the releases look as the ones they mend.
