Run 14: a planned clock tree for core_clk
=========================================

Run 13 met its insertion bound of 280 ps at SS with 254.6 ps, but that bound
came from one tree, and a netlist before the RTL freeze had missed it at
291.3 ps for no known reason. We read the routed tree of run 13 level by
level, at SS on its extracted SPEF (``flow/clock_levels.tcl``, the report
that the clock tree stage now writes):

.. code-block:: text

   clock tree of core_clk: port net 92.6 um
   level  cells  fanout    max       wire um   in ps    masters
   1          1  6.0       6         144.3     25.7     BUFx12 1
   2          6  4.0       9         398.1     78.5     BUFx12 3, BUFx4 2, BUFx8 1
   3         24  1.4       3         206.3     128.2    BUFx12 2, BUFx4 1, BUFx6f 13, BUFx8 1, ICGx1 7
   4         33  3.6       10        1453.6    157.0    BUFx12 10, BUFx4 2, BUFx8 3, ICGx1 18
   5        118  19.7      39        4128.1    198.1    BUFx12 47, BUFx4 6, BUFx6f 21, BUFx8 43, ICGx1 1
   6        135  13.5      27        2191.1    218.1    BUFx12 2, BUFx6f 133
   sinks by level: 5 2185, 6 1818
   earliest register  236.8 ps at (87.3, 30.0) um
   latest   register  254.6 ps at (61.0, 62.9) um

Where the time went:

* The root buffer sat near the centre of the sinks at (85.5, 62.4) um, so the
  port's driver pulled 92.6 um of wire and the root saw a 54 ps edge.
* The root and the six trunk buffers each drove 40 to 145 um of wire with
  45 to 54 ps edges. These two stages took 46 and 43 ps, against 25 to
  40 ps for the stages below.
* Level 3 was mostly padding: 13 ``BUFx6f`` and 7 gates with a fanout of 1.
  The gates sat on levels 3, 4 and 5, each with a driver below it, and the
  ungated branches were padded with small buffers (``BUFx4`` among them) to
  match.
* The latest and earliest registers were not at the die's far ends. The
  arrival in every 37 x 31 um region of the core spread over 237 to 255 ps,
  so the insertion came from the depth and the slow upper stages, not from
  distance.

The netlist that reached 291.3 ps predates the freeze and was not rebuilt.
In the trials below, the same settings with leaf clusters of 24 registers
gave the tree one more level and 31 ps more insertion (240.0 to 271.2 ps),
the same step as from 260.2 to 291.3 ps. We take that netlist to have had a
seventh level. The builder picks its own number of levels, so the bound had
to follow a structure that the stage checks.

Trials
------

Each trial built the tree alone on the placed database of run 13, without
the SRAM buffers and the repair, and was read at SS from the stage's
estimate with the 5% derate.

.. list-table::
   :header-rows: 1

   * - Root, masters, edge aim, clusters
     - Register levels
     - Insertion
     - Skew
   * - ``BUFx12``, ``BUFx4`` to ``BUFx12``, 33 ps, builder's (run 13)
     - 5 and 6
     - 247.9 to 261.5 ps
     - 13.6 ps
   * - ``BUFx16f``, ``BUFx12`` and ``BUFx16f``, 33 ps, builder's
     - 5 and 6
     - 243.9 to 253.1 ps
     - 9.2 ps
   * - ``BUFx16f``, ``BUFx6f`` to ``BUFx16f``, 25 ps, builder's
     - 6
     - 234.9 to 244.3 ps
     - 9.4 ps
   * - ``BUFx16f``, ``BUFx12`` and ``BUFx16f``, 25 ps, builder's (chosen)
     - 6
     - 229.6 to 240.0 ps
     - 10.4 ps
   * - as chosen, clusters of 24 within 25 um
     - 7
     - 261.1 to 271.2 ps
     - 10.2 ps
   * - ``BUFx16f``, ``BUFx12`` and ``BUFx16f``, 33 ps, clusters of 20 within 20 um
     - 7 and 8
     - 262.9 to 271.7 ps
     - 8.8 ps
   * - ``BUFx6f`` to ``BUFx16f``, 25 ps, own root buffer at the port before the tree
     - 7 and 8
     - 245.3 to 255.5 ps
     - 10.2 ps
   * - ``BUFx6f`` to ``BUFx16f``, 25 ps, root moved to the port after the tree
     - 6
     - 217.0 to 240.0 ps
     - 23.0 ps

A root buffer of our own at the port became one more level, because the
builder adds its own root below it. Moving the builder's root to the port
after the tree gave a short port net but unequal trunk branches, and the
builder's rebalancing of that tree was undone at 24 ps of skew by its own
count.

Fix
---

The tree settings now take a ``BUFx16f`` root, ``BUFx12`` and ``BUFx16f``
only, and a 25 ps edge aim, which gives six levels with every register on the
last. The specification's clock tree section derives the planned insertion
from the Liberty tables: 237, 175 and 141 ps at SS, TT and FF with the
derate. The insertion bound is 250 ps, the SS figure with 5% margin, in
place of 280 ps.

The clock tree stage ends with the level report and stops if a register is
off level 6 or its estimate at SS exceeds the insertion or skew bound, so a
deeper tree is never routed. Its first run showed the SRAM buffers as the
latest point: each was placed at its macro's pin, so its leaf carried up to
28 um of wire, and the leaf's registers came at 249.9 ps. Placed beside the
nearest register instead, the buffer drives that wire itself.

.. code-block:: text

   registers by level: 6 3995
   earliest  230.2 ps at (87.6, 73.2) um: u_input.taps\[24\]$_DFFE_PP_/CLK
   latest    241.8 ps at (53.3, 46.2) um: u_control.read_pipe\[0\]$_DFF_P_/CLK
   registers 3995, insertion 230.2 to 241.8 ps, skew 11.7 ps
   plan: registers at level 6, insertion up to 250 ps, skew up to 25 ps
   tree meets the plan

Results
-------

``make signoff-build`` then routed the tree and built the views, and every
own check of it passed, each failing case failed (the unbalanced tree at
272.5 ps and 225.0 ps of skew among them), and the static drop at TT was
1.60% on VDD and 1.66% on VSS. The clock figures are the clock tree check's
on the extracted SPEF of each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - Latest insertion at SS / TT / FF
     - 254.6 / 185.2 / 145.7 ps
     - 239.4 / 180.3 / 147.8 ps
   * - Register skew at SS / TT / FF
     - 17.8 / 14.6 / 13.8 ps
     - 15.5 / 16.7 / 17.7 ps
   * - Port registers from their mean at SS
     - 6.3 ps
     - 7.1 ps
   * - Tree buffers of ``core_clk``, levels of its registers
     - 283, 5 and 6
     - 322, 6
   * - Hold buffers of the clock tree stage, of the ECO stage
     - 1,984, not recorded
     - 2,137, 513
   * - Setup and hold at SS, hold at FF (flow, after the ECO)
     - not recorded
     - +24.6, +26.5 and +7.5 ps
   * - Setup at SS, hold at SS / TT / FF (sign-off)
     - +38.6, +21.7 / +14.3 / +8.0 ps
     - +29.1, +26.2 / +13.8 / +10.5 ps
   * - Clock skew, port skew, clock slew (sign-off)
     - 17.9, 8.7, 34.3 ps
     - 15.2, 5.8, 20.2 ps
   * - Mean clock arrival of ``core_clk`` at SS (sign-off)
     - not recorded
     - 203.8 ps
   * - Global-route overflow, router violations
     - 0, 0
     - 0, 0
   * - Standard-cell area (taps, fill and macros aside)
     - 3,737 um2
     - 3,791 um2

``signoff run signoff/pacg.toml --only clocks,slack,electrical -j 4`` passed
all three groups (42, 13 and 16 items). Setup at SS lost 9.5 ps against run
13. Its worst path runs between two gated branches of ``g_phase[3]``:

.. code-block:: text

   Startpoint: g_phase[3].u_branch.coefficients[19]$_DFFE_PP_
   Endpoint: g_phase[3].u_branch.product_high[1][17]$_DFF_P_
     0.1561 ^ g_phase[3].u_branch.u_coefficient_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     0.2219 ^ g_phase[3].u_branch.coefficients[19]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     1.0185 ^ g_phase[3].u_branch.u_product_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     1.0777 ^ g_phase[3].u_branch.product_high[1][17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0291   slack (MET)

The launch comes 33 ps after the capture with the derates: the coefficient
gate drives a longer stub than the product gate (2.7 against 1.7 fF) and
takes 6 ps more. Skew at TT and FF also rose by 2 to 4 ps, because the
builder balances at SS only. Both stay inside their bounds, and we left them.

With the top's wires on the reserved M7 tracks the flow read setup at SS of
+21.5 ps and hold at FF of +6.7 ps (run 13: +11.4 and +2.4 ps).

Not run: the rest of sign-off (DRC, LVS, equivalence, bench and the record),
the scan shift simulation and the equivalence of the placed netlist, whose
inputs did not change. The trials were judged on the stage's estimate alone, and
only the chosen settings were routed.
