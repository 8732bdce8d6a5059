Run 06: SRAM clocks on the register tree
========================================

This run decided how the eight SRAM clock pins join the clock tree. It was made
on the placed database of run 03 (TAPS of 4), through the clock tree stage
only, with placement estimates at SS. Skew here is the spread of the late
arrival at every register clock pin of ``core_clk``, clock gates and SRAMs
aside, as the clock tree check measures it.

The SRAM clock pins are taken off ``core_clk`` before the tree, so that the
tree builder does not put the macros on a tree of their own. The first trial
joined each pin straight to the leaf net of the nearest register that had
shared its net. Two SRAMs landed on one leaf:

.. code-block:: text

   22   67.61  154.22   64.27  243.04 ^ clkbuf_leaf_36_core_clk/Y (BUFx6f_ASAP7_75t_L)
               147.85   44.75  287.78 ^ g_phase[3].u_amam_ram.u_sram/clk (fakeram7_256x32)
   248.7 u_input.history[27]$_DFFE_PP_/CLK  <- clkbuf_leaf_36_core_clk/Y

The SRAM clock pin is heavy, so the leaf's slew went to 154 ps and its 22
registers came 30 ps after the rest. We then gave each SRAM a buffer of its
own. Hung on the parent net of the nearest leaf buffer, six of these buffers
shared one net and delayed three subtrees. Hung on the leaf net itself, the
buffer adds one pin of load to the leaf and clocks the SRAM about 45 ps after
its registers, which also eases the SRAM's hold time.

A bound of 15 ps on the builder's skew gave 14 ps by its own count and 21 ps
at routing. The tree builder's own rebalancing after the tree counts the
clock gate pins as sinks (82 ps by its measure), kept a round that lost setup
slack and left the register skew where it was, so it was dropped.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - Skew bound
     - Register skew
     - Port registers from mean
     - SRAM arrival
   * - leaf of nearest register, no buffer
     - 25 ps
     - 39.2 ps
     - 31.3 ps
     - 237 to 288 ps
   * - own buffer on the parent net
     - 25 ps
     - 45.6 ps
     - 12.7 ps
     - 221 to 241 ps
   * - own buffer on the leaf
     - 25 ps
     - 29.7 ps
     - 14.3 ps
     - 257 to 276 ps
   * - own buffer on the leaf
     - 15 ps
     - 28.2 ps
     - 10.4 ps
     - 292 to 314 ps

The last row is the flow's setting. With it, and without the tree builder's
rebalancing, the clock tree stage ended at +37.6 ps of setup WNS and 0 TNS at
SS, +20.5 ps of hold at SS and +6.8 ps at FF, with 3,266 um2 of movable cells
at 49.1% utilization. Nothing was routed in this run, so there is no overflow
or DRC count. The figures rest on placement estimates and the typical-only
SRAM view.

The trunk rule was also settled here. A rule of double width and double
spacing is written back to the least width by the router (2,315 um of trunk
wire came out as taper), because the kit's width tables allow nothing between
the least width and five times it on M4 to M7. The trunk now takes double
spacing at the least width, and only 10 um of it stays as taper next to pins.
