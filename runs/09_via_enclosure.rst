Run 09: V7 enclosure at the top M8 strap, and the new synthesis
===============================================================

Sign-off's DRC on the routed layout of run 08 failed one rule that stock
blocks do not break:

.. code-block:: text

   fail rule/V7.M7.EN.1: 5 of 'Min. enclosure of V7 by M7 on at least two opposite
   sides : 11nm' at (98.06, 90.26) in pacg, (33.55, 90.26) in pacg, (76.56, 90.26)
   in pacg and 2 more; stock blocks have none
   note: the deck ran on 36 of the die's 150 windows; --seed draws others

Cause
-----

Every marker sat at y = 90.26 um, inside the topmost M8 strap (VSS, centred at
89.48 um with its top edge at 90.28 um). The M7 straps
are one track wide (32 nm), the same width as a V7 cut, so M7 can only enclose
a cut at its two ends along the strap. pdngen trims each M7 strap at its last
connection, and for VSS that is the top edge of the last M8 strap:

.. code-block:: text

   NEW M7 32 + SHAPE STRIPE ( 98064 1449 ) ( 98064 90280 )
   NEW M7 0 + SHAPE STRIPE ( 98064 89480 ) via7_8_32_1600_21_1_78_78
   - via7_8_32_1600_21_1_78_78 + VIARULE M8_M7 + CUTSIZE 32 32 + ... + ENCLOSURE 0 0 11 4 + ROWCOL 21 1 ;

The V7 array had 21 rows at a 78 nm pitch, 1.592 um in all, and the via's own
M7 enclosure was zero. Its end cut stopped at 90.276 um, 4 nm short of the
strap's end, against the 11 nm of the rule. Below every other M8 strap the M7
strap runs on, so only the ends at the top edge broke the rule, one on each
VSS strap.

Fix
---

The M7 to M8 connection takes at most 20 rows of cuts (``-max_rows 20`` in the
grid stage). The array is centred on the M8 strap, so its end cuts now keep
43 nm from either edge of it, whatever the trim does. Each V7 array loses one
cut in 21.

New synthesis
-------------

The whole flow was run again from synthesis, since synthesis now keeps the
synchronizers' ports whole. The netlist has 20,538 cells (20,620 before), and
with scan flops they take 3,280.9 um2, so the 46% outline gives a core of
145.53 x 90.99 um in place of 145.75 x 90.99 um. The die is 147.69 x 93.15 um
and has 770 reserved M7 tracks (771 before).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - Sign-off DRC, rules that stock blocks do not break
     - V7.M7.EN.1, 5 markers
     - none
   * - Setup WNS / TNS at SS (flow, extracted, after the ECO stage)
     - +34.6 ps / 0
     - +38.1 ps / 0
   * - Hold WNS at FF (flow, extracted, after the ECO stage)
     - +6.1 ps
     - +7.2 ps
   * - Hold buffers added by the ECO stage
     - none
     - 514
   * - Global-route overflow / router violations
     - 0 / 0
     - 0 / 0
   * - Tightest global-route spot
     - not recorded
     - 87% of capacity

Sign-off's DRC (``--only drc``) ran on 36 of the 150 windows, among them the
windows at the top edge over x = 30 to 40 um and 90 to 100 um where run 08 had
its markers, and found no marker in a judged rule (15,361 markers in 13 rules
that stock blocks break too).

The crossing search still fails on this netlist (run 10 gives the figures), so
the synthesis change did not clear it. The rest of sign-off was not run on
this layout, whose grid was strengthened before any other check (run 10).
