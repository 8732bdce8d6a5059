Run 18: the underrun flag as a metal-only ECO (release 1.1)
=============================================================

Release 1.1 adds ``STATUS.underrun`` to run 17's routed database without a
new cell. The ECO stage (``flow/spare_eco.tcl``, ``make eco-layout``) rewires
eleven spare cells of the ``table_2``, ``branch_west`` and ``branch_centre``
islands, routes every touched net on M2 to M5, and writes the database to
``build/eco/backend``. Run 17's database is rebuilt unchanged from the frozen
sources first. The plan is in the specification (Underrun flag ECO), and the
review of it in rows E1 to E4 of the design review.

Holding the masks above M5
--------------------------

The hard part of the change was the router, not the logic. The
router keeps the wires of every net that the edit does not touch, but a net
that gains a pin is routed again whole. The layouts below were each compared
with run 17 net by net (``scripts/compare_wiring``).

.. list-table::
   :header-rows: 1

   * - Try
     - Method
     - Result on V5 and above
   * - 1
     - the plan's taps, new nets held to M2 to M5
     - ``net845``, ``net449`` and clock leaf 36 routed again with new M6 and
       M7 shapes, since those taps had wire there
   * - 2
     - taps moved to nets of the same function that run 17 routed on M5 or
       below, every touched signal net held to M2 to M5
     - only the clock leaf changed: the router branched the flop's clock off
       the leaf's M6 trunk with a new ``VIA56``. Sign-off's frozen check
       failed on it: ``layer/V5: 1 changes: clknet_leaf_36_core_clk (VIA56 new
       at 91.596 22.928)``
   * - 3
     - the clock leaf held to M2 to M5 as well, or clock layers M2 to M5
     - the whole leaf routed again (10 um less M6), or the same ``VIA56``
   * - 4
     - M5 and M6 blocked for the route around the flop
     - neighbours moved on M6 and M7 to make way
   * - 5
     - try 2 on clock leaf 38, whose M5 drop passes 0.14 um west of the flop's
       clock pin, with that branch wired by the ECO script: the router's
       stack from the pin to M4 and a jog on M4 onto the drop
     - no change on V5 and above. The router's rule check finds 0 violations
       and the wiring check 0 faults

Try 5 is the stage, with one change after the review's slew finding: the
flag's QN is repeated by an inverter of ``branch_centre``. The scratch-copy
method of holding whole masks (held nets as special wires, then a splice) was
not needed, because the router already held every untouched net.

Before and after
----------------

Figures of run 17 and run 18 by the same tools: the router's extraction with
the reserved M7 tracks empty and wired, as the ECO stage times them
(``make reserved-tracks`` and ``make eco-reserved-tracks``), the wiring
comparison and an XOR of each GDS layer (``scripts/compare_gds_layers``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 (release 1.0)
     - Run 18 (release 1.1)
   * - Placed cells
     - 26,271
     - 26,271, none added, removed, resized or moved
   * - Spare cells used
     - 0 of 216
     - 11 of 216 (5 in ``table_2``, 5 in ``branch_west``, 1 in
       ``branch_centre``)
   * - Nets
     -
     - 11 new, 12 others with new or fewer pins, 23 with other wiring
   * - Wire on M2 / M3 / M4 / M5
     - 26,225.6 / 37,359.4 / 36,389.5 / 17,283.6 um
     - +26.9 / +28.6 / +159.5 / +130.2 um
   * - Wire on M6 / M7
     - 25,074.2 / 5,965.4 um
     - unchanged, shape for shape
   * - GDS layers that differ
     -
     - M2, M3, M4, M5, V1, V2, V3, V4; M1 and V5 to M9 equal
   * - Setup at SS, tracks empty / wired
     - +37.1 / +17.2 ps
     - +37.0 / +17.1 ps
   * - Hold at FF, tracks empty / wired
     - +6.1 / +6.0 ps
     - +6.1 / +6.0 ps
   * - Clock at SS: skew, insertion, port registers from mean
     - 12.1, 238.0, 4.3 ps
     - 12.2, 238.0, 4.3 ps
   * - Static drop at TT, VDD / VSS (own check)
     - 1.67% / 1.66%
     - 1.671% / 1.657%

The new paths at SS with the top's wires (router's extraction):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup slack
   * - ``dfe_valid`` to the flag's flop
     - +148.2 ps
   * - bit 3 of the read value, through the OR5's input A and the AO22
     - +69.0 ps (input A had 175 ps in run 17)
   * - the flag to ``response_data[3]``
     - +398.5 ps
   * - the start register's D input to the flag, across the die
     - +415.3 ps

The worst new slew is 201.7 ps at the far end of ``hold_n`` (108 um from a
``NOR2x1`` and an ``INVx1``). The flag's QN reaches the repeater at 174.7 ps
and the read decode at 129.0 ps. The Liberty limit is 320 ps. Without the
repeater the QN net reached 278.5 ps.

Equivalence
-----------

* The equivalence checker proves the ECO's routed netlist equal to the patched RTL in full
  (``make eco-equivalence``, mode replace with free registers, certificate
  accepted by its proof checker). Without a hint it found no relation between
  the registers, because the flag's register is the spare flop
  ``spare_table_2_10`` and not the synthesized ``u_control.underrun``. The
  job now takes synthesis's hints with that one rename. The proof fails on a
  copy whose read term takes the flag's inverse (``make
  eco-equivalence-fails``).
* Sign-off's ``equiv`` proves the routed netlist equal to the patched RTL
  synthesized. Its ``rtl`` compares the routed netlist with the patched RTL
  and is not a full proof: 735 of its 13,237 compare points, the multiplier
  product registers, rest on random runs.

Sign-off
--------

``signoff run signoff/pacg_eco.toml -j 8 --record`` at ``3d45b37`` gave
``SIGNOFF PASS`` with 30 checks (antenna and levels do not apply, the one
planted fault is planted only at a release, and the run wrote the record).
The excerpt is in ``18_signoff_report.txt``. The release run that followed
at ``6fcb254`` (``--release``) gave ``SIGNOFF PASS`` with 32 checks, the
planted fault caught and every figure within its bound of that record
(``18_release_report.txt``).

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 751 s
   PASS  rtl          7 of 7 items passed, 907 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS pacg_eco: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 17 (release 1.0)
     - Run 18 (release 1.1)
   * - Setup slack at SS
     - +43.5 ps
     - +43.4 ps
   * - Hold slack at SS / TT / FF
     - +22.2 / +13.2 / +8.7 ps
     - +22.2 / +13.2 / +8.7 ps
   * - Clock skew, port registers from mean, clock slew
     - 11.0, 5.7, 20.8 ps
     - 11.0, 5.7, 20.8 ps
   * - Power on the workload at TT
     - 43.96 mW
     - 43.96 mW
   * - Static drop, worst rail
     - 0.96%
     - 0.96%
   * - Cells added, removed, resized, moved; nets routed again
     -
     - 0, 0, 0, 0; 23
   * - Synthesized cells
     - 20,664
     - 20,615 (the patched RTL, synthesized again)

DRC where the change lies
-------------------------

The changed nets cross 27 of sign-off's 150 windows (15 columns of 9.857 um
by 10 rows of 9.315 um, index = row x 15 + column): the two islands, the
read decode, and the routes of ``hold_n`` down the west of column 4 and along
row 2, and of the flag up column 9 and along row 7. The windows were found
from every shape that changed between the two DEFs. Sign-off's drc ran on the
ECO's GDS with ten seeds, each in a run of its own
(``signoff run signoff/pacg_eco.toml --only drc --seed SEED --out
build/signoff/eco_drc_SEED``). Seeds 1 to 7 left windows 64, 69, 79 and 112
undrawn. Run 17's coverage map names the seeds that first drew them on release
1.0's GDS (12, 9, 32 and 52), so those were started next. Every run passed,
with no marker outside the rules that stock blocks break.

.. list-table::
   :header-rows: 1

   * - Seed
     - Changed windows drawn
     - New
     - Drawn so far
     - Markers outside the stock rules
     - Stock markers
     - Time
   * - 1
     - 12
     - 12
     - 12
     - 0
     - 19,631
     - 511 s
   * - 2
     - 8
     - 5
     - 17
     - 0
     - 19,381
     - 1,685 s
   * - 3
     - 9
     - 3
     - 20
     - 0
     - 20,004
     - 1,781 s
   * - 4
     - 7
     - 1
     - 21
     - 0
     - 19,976
     - 1,746 s
   * - 5
     - 12
     - 1
     - 22
     - 0
     - 19,714
     - 1,678 s
   * - 6
     - 13
     - 1
     - 23
     - 0
     - 19,985
     - 1,769 s
   * - 7
     - 10
     - 0
     - 23
     - 0
     - 18,992
     - 1,569 s
   * - 9
     - 9
     - 1
     - 24
     - 0
     - 19,053
     - 900 s
   * - 12
     - 6
     - 2
     - 26
     - 0
     - 18,546
     - 871 s
   * - 52
     - 12
     - 1
     - 27
     - 0
     - 18,798
     - 797 s

Seed 1 ran on four threads, seeds 9, 12 and 52 on two and seeds 2 to 7 on
one each, side by side, hence their times. The changed windows each seed
drew:

.. code-block:: text

   seed  1: 38 39 54 99 107 109 113 114 122 123 124 125
   seed  2: 37 39 49 94 110 111 123 124
   seed  3: 36 37 38 50 84 107 113 124 125
   seed  4: 36 84 108 111 122 124 125
   seed  5: 37 38 50 53 94 99 107 110 111 113 122 125
   seed  6: 36 38 39 51 53 84 99 109 110 122 123 124 125
   seed  7: 37 49 53 99 109 110 111 113 124 125
   seed  9: 37 38 39 50 54 69 111 114 125
   seed 12: 39 64 79 84 99 110
   seed 52: 36 38 39 53 99 107 108 110 112 113 114 123

The run of seed 32 was stopped once its windows were written, since seed 12
had drawn window 79 as well. It checked nothing and is not counted.

Bench and mutants
-----------------

The model gains the flag, every ``STATUS`` read of the bench checks bit 3,
and a new run (``+test=underrun``) covers a late start and an early stop, a
one-cycle gap, the flag through draining and idle, the next start, a core
reset and an APB reset in mid-traffic and in idle, the first ``STATUS`` read
after each reset, and five reads placed from two edges before to two edges
after a setting edge. ``make eco-bench`` passes 12 runs. On the patched RTL
sign-off's mutants caught 30 of 30 and 20 of 20 in their default draw, one
of them in the flag (``!start`` stuck at 0). Nine mutants of the flag made by
hand were each caught by the underrun run: the reset term dropped, each of
``!first``, ``!start`` and ``!valid`` dropped, no clear, not sticky, a clear
on idle or on ``tx_enable`` alone, the raw valid in place of the accept, the
read stuck at 0, and bit 3 leaking into ``TX_CTRL``. The planted fault (the
reset term dropped, ``tests/faults/underrun_kept_through_reset.patch``) fails
the underrun run (``first STATUS read to complete after a core reset gave
0x00000009, expected 0x00000001``) and the core_reset run.

What was not checked
--------------------

* A flag that clears one edge late, on the start register in place of the
  move to ``active``, survives the bench. No read of the bench executes at
  the edge between. From ``idle`` the move follows the execution of the
  ``TX_CTRL`` write by one edge, and two executions are at least about eight
  ``core_clk`` edges apart. So the interface's row on a read at the edge that
  moves ``idle`` to ``active`` is not exercised either.
* The four-state reset check reads no ``STATUS``, so it passes with the
  planted fault in. The two-state runs catch it.
* A second draw of mutants (``--seed 2``) left two survivors in release
  1.0's handshake: the request synchronizer's reset value and the
  acknowledge stuck at 1. They are in logic that release 1.1 does not
  change, and no test was added for them.

* The DRC deck ran on the 27 changed windows and on the others that the ten
  seeds drew. The rest of the die is release 1.0's, whose record is
  ``17_drc_windows.rst``.
* The new flop's state is not in a scan chain, and no ATPG was run.
