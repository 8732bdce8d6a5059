Design review
=============

The architecture plan was reviewed against the requirements before design
work started. Rows 1 to 12 are the findings of that review and rows S1 to S3
the cases of a second review of the same plan. Every row held for the plan,
and each fix is in the specification. Rows I1 to I3 are faults that the bench
and the sign-off run found in the implementation of those fixes. The bench runs
named below are the ``+test`` runs of the testbench, and every one of them
passes on the RTL at the commit that the README names. Rows C1 to C6 are the
findings of a review of the signed-off layout of run 13, with the layout runs
that answer them. Rows E1 to E4 are the findings of a review of the underrun
flag of release 1.1 and its ECO plan, given only the specification change and
the plan. Rows T1 to T5 are weaknesses of the tests of release 1.1, found by
further draws of mutants and by reading the tests against the interface, with
the tests that now cover them and two limits of the handshake that the new
register interface bench found away from the specified clocks. Rows G1 to G8
are the findings of a review of the 1.2 GHz grade's plan (release 2.0), given
the requirements and the specification with the plan, with the runs of the
grade that answer them. The plan was written from run 17 timed at 833 ps
while the grade's first layouts (runs 20 and 21) were built, so the review
came back after them, and run 22 answers it. Row G9 is a fault of the bench
that the grade's first sign-off found, and row G10 a mutant that only the
grade's clocks let survive.

Rows M1 to M5 are the findings of a review of the first plan for release
3.0, the smaller slot, by two reviewers given the requirements and that plan,
which were folded into the specification's plan. Rows R1 to R7 are the
findings of a review of the specification's plan (Smaller slot), given the
requirements and the specification, with layout runs 23 (the floorplan
trials) and 24 (the routed layout) answering them.

Rows L1 and L2 are the findings of a review of release 3.0 as signed off.
Rows V1 to V14 are the findings of a review of the plan of release 3.1
(Leakage recovery), given the requirements, the specification and the swap
script with its first run, which layout run 25 and the records answer.

Rows W1 to W5 are the findings of a review of the plan of release 4.0 (four
wide table SRAMs), given the requirements and the plan, which the
specification's section on release 4.0 takes in. Rows P1 to P3 are the
findings of a review of release 3.1 as signed off, read at ``1fdcdfa``.
Rows A1 to A3 are the findings of a reading of the reset gate of releases
1.2, 2.1, 3.2 and 4.1 against rows 6, S1 and S3, before their sign-off.

Case S2 was answered by a timing run with a wire on every reserved track
(layout run 11). Setup at SS fell from +36.6 to +33.5 ps and hold at FF from
+7.5 to +6.5 ps, so the block still closes, and the SPEF and Liberty views
for the top are now taken from that copy. The added wires stay out of the GDS
and the LEF.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Clock gates enabled by the valid alone skip synchronous clears. A
       restart while ``dfe_valid`` is low keeps a full-scale tap (y = 3998
       instead of 0) and the old pointer, a one-cycle gap repeats the last
       ``pa_word``, and write-gated configuration registers never see reset,
       so ``pa_valid`` is unknown after power-up.
     - high
     - A gate's enable includes reset and clears. Only reset-free datapath
       stages are gated by the valid, configuration by write strobe or reset.
       Valids, taps, pointer and outputs are ungated.
     - gaps (one-cycle gaps give zero words, restart after full-scale history
       with ``dfe_valid`` low), core_reset (``CONFIG`` written, core reset,
       read back), the four-state reset bench
   * - 2
     - Phase taken at ``n - 1 + k/4`` fits only a 9-tap prototype. With a
       15-tap symmetric prototype (G = 7) a coincident amplitude and phase
       step leave three output samples (667 ps) apart, while the whole-cycle
       mismatch figure reads 0.
     - high
     - Phase interpolated at ``n - G/4 + k/4`` with G in ``CONFIG.phase_delay``
       (3 to ``4*TAPS - 1``, reset ``2*TAPS - 1``) and a history of
       ``TAPS + 1`` phases.
     - phase_delay (15-tap prototype with coincident steps, ``phase_delay``
       at both ends)
   * - 3
     - A pure-delay branch has gain 2047/2048, so 4095 comes out as 4093 on
       every fourth output.
     - low
     - None. The Q1.11 format is required. The specification states the gain
       and the AM-AM table takes up the difference.
     - corners (largest coefficient, full-scale input)
   * - 4
     - With rotation off only ``p`` was held at zero, so codes 10, 20, 30, 40
       light cells 10 to 29, 30 to 59 and 60 to 99 in phases 1 to 3 instead of
       starting at cell 0.
     - medium
     - Every start pointer is zero with rotation off.
     - dwa_off (a different code in each phase over several groups)
   * - 5
     - The fraction ``y_k[3:0]`` had one register against two on the SRAM
       address, so back-to-back samples interpolate entry 0x12 with f = 15
       instead of 3.
     - low
     - The fraction is registered at edges 5 and 6, and the bypass path
       matches.
     - slopes (back-to-back random amplitudes, steep slopes, bit-exact),
       dpd_off
   * - 6
     - A core reset shorter than one ``apb_clk`` period escapes a level
       synchronizer and ``apb_pready`` stays low for ever. A reset between the
       two acknowledge flops returns cleared read data without error.
     - high
     - The core-in-reset flag is set asynchronously by ``core_rst_n`` and
       wins over the acknowledge. Read data and error holding registers have
       no reset. The specification states that a transfer met by a core
       reset may or may not take effect, and how long the error lasts after
       release.
     - core_reset (pulses of 1, 2 and 4 core cycles at eight ``apb_clk``
       phases, with a ``STATUS`` read, a table write and a table read in
       flight, under an ``apb_pready`` watchdog, then an access on the first
       edge after release)
   * - 7
     - Outputs forced to zero outside ``active`` drop the 11 groups
       (44 samples) still in flight at a stop.
     - medium
     - Outputs are zero outside valid groups only, and every accepted sample
       leaves once.
     - startstop (samples accepted against samples delivered)
   * - 8
     - Requiring all four strobes on every table access refuses reads, where
       APB4 drives ``apb_pstrb`` = 0000.
     - low
     - Strobes are required on table writes only.
     - apb
   * - 9
     - The locked ceiling of 94,000 cells looks like a loosened size check
       against the planned 47,000 placed cells.
     - medium
     - None. The ceiling is on the synthesized netlist at twice the estimate,
       because synthesis settings alone move the count by half. The planned
       placed count is held against the measured one, and ``TAPS`` is set to
       come nearest it.
     - the size table of the specification, from synthesis at ``TAPS`` 3, 4
       and 5 and the routed layout
   * - 10
     - A 12 um channel between the macros of a pair leaves 8 um rows after
       the halos. Rows under 14 um beside a macro get no tap, so every
       register and hold buffer there fails the tap rule.
     - medium
     - 18 um channels (14 um rows), pairs meeting on pinless edges, smaller
       gaps blocked, outer macros flush with the core.
     - floorplan check (taps in each channel row segment), early sign-off tap
       rule
   * - 11
     - A hand-built trunk with about 70 clock gates leaves the gated branches
       unbalanced far beyond the 30 ps port register target, and a 250 ps
       insertion target is below what such trees reach.
     - medium
     - The tree is built from the port with bounded skew, with about 25 gates
       at one depth. The insertion target is set from the first tree.
     - clock tree check at SS, TT and FF, sign-off clocks check
   * - 12
     - The outline mixed placed and synthesized counts. 30,000 synthesized
       cells give 35% on a 171 x 107 um core, not 46%.
     - low
     - Utilization counts synthesized area with scan flops, giving about
       150 x 94 um. The phase words cross the SRAM band over the macros and
       the phase delay line moves to the south-east.
     - floorplan check (utilization from the synthesized netlist)
   * - S1
     - The asynchronously set core-in-reset flag drove ``apb_pready``,
       ``apb_pslverr`` and the request directly. A core reset falling just
       before an ``apb_clk`` edge lets the requester capture ``apb_pready``
       high with ``apb_pslverr`` low for a write the core never executed.
       Zero-delay simulation and timing both miss it.
     - high
     - The asynchronous set reaches only a catcher, which passes two
       ``apb_clk`` flops. Only that registered flag drives ``apb_pready``,
       ``apb_pslverr`` and the request.
     - core_reset (pulses of 1, 2 and 4 core cycles at eight ``apb_clk``
       phases with a transfer in flight, each ending once), crossing check of
       the sign-off run. Zero-delay simulation cannot show the original race,
       so the fix rests on the structure.
   * - S2
     - The reserved M7 tracks are empty at sign-off, so extraction sees no
       neighbour closer than two pitches beside a block wire. The top later
       runs independently switching wires at one pitch, possibly over the full
       height, and a path closed at zero slack can then miss setup or hold.
       The hand-off SPEF and Liberty views carry the same error.
     - high
     - A copy of the routed layout with a wire on every reserved track is
       extracted and timed with their coupling doubled for setup and left out
       for hold. The timing views come from that copy. The GDS and LEF stay
       without the wires.
     - layout run 11 (``make reserved-tracks``)
   * - S3
     - The reset synchronizer's output fell asynchronously into one flop per
       region, so two regions could capture the assertion one edge apart. A
       table write then reaches copy 3 but not copy 0, and since the tables
       survive the reset the phases use different tables.
     - high
     - Two plain flops follow each reset synchronizer, so assertion reaches
       every region on the same edge as release does.
     - core_reset (table write met by core resets at eight phases, all four
       copies read back and compared), crossing check of the sign-off run
   * - I1
     - With the flag of S1 two ``apb_clk`` edges late, a core reset of one
       core cycle could end before the bridge knew of it. A ``CONFIG`` write
       taken on the first APB edge after the release reached the core, which
       had left reset, and took effect, while the flag then ended it with
       ``apb_pslverr``.
     - high
     - The core executes no request for 31 ``core_clk`` cycles after its
       reset, longer than three ``apb_clk`` periods, so a request raised
       before the flag is always dropped first.
     - core_reset (write on the first APB edge after resets of 1, 2 and 4
       cycles, checked to take no effect when it ends with an error)
   * - I2
     - Synthesis mapped the ``test_mode`` choice of the reset synchronizers to
       one cell with the term on which both arms agree, so with ``test_mode``
       held low the raw ``apb_rst_n`` and ``core_rst_n`` still reached the
       bridge and the regional reset registers.
     - medium
     - The bypass is written as gates: the retimed reset, ANDed in test mode
       with the pin. The pin still asserts the reset at once in test mode.
     - crossing check of the sign-off run
   * - I3
     - An 18 um channel snapped to whole sites gave rows of 13.986 um, under
       the 14 um at which a row beside a macro gets a tap.
     - medium
     - The channel is 261 sites plus the two halos (18.09 um).
     - floorplan check, early sign-off tap rule
   * - C1
     - With a wire on every reserved M7 track, hold at FF kept +2.4 ps and
       setup at SS +11.4 ps, against +8.0 and +38.6 ps on the block alone.
       The ECO stage held its 6 ps of hold on the block alone only, although
       the chip has those wires.
     - medium
     - The ECO times both extractions in one session and repairs until both
       keep its margins (0 ps setup, 6 ps hold), in up to two rounds, each on
       a fresh extraction of the routed database. The reserved-track check
       fails when either extraction misses a margin. The worst losers were an
       input path into the phase history, whose 9.4 fF of coupling to the
       top's wires counts as none for hold, and a tap broadcast on M7.
     - ``make reserved-tracks`` and its failing cases, layout runs 15 and 17
       (run 17 at FF: hold +6.1 ps alone, +6.0 ps wired)
   * - C2
     - The block had no spare cells, so a fault found after hand-off in four
       placed copies would need new masks below metal.
     - medium
     - 216 spare cells in 18 islands of twelve (inverters, NAND, NOR, AOI,
       OAI, AO22 as a mux, XOR and two flops), each with its own tie cell,
       placed after scan stitching in the control, table access, output,
       predistortion, segmentation, phase and multiplier regions and outside
       the SRAM band. Gates are dont_touch, flops have their clock tied low.
     - floorplan check (every spare tied, none in the band) and its failing
       case, layout runs 16 and 17
   * - C3
     - The DRC deck ran on 36 of the die's 150 windows of 10 um, so most of
       the die had never been checked.
     - medium
     - The sign-off drc ran on the final layout with 37 further seeds, each
       with its own folder, and drew 148 of the 150 windows with no marker
       outside the stock rules. Two windows in the SRAM band came up in none
       of 491 draws and stay unchecked.
     - ``runs/17_drc_windows.rst``
   * - C4
     - The latest insertion at SS was 254.6 ps, 29% of the period, with a
       bound of 280 ps set from one tree, and an earlier netlist missed it at
       291 ps with no cause found.
     - medium
     - The cause was depth and slow upper stages (long root and trunk wires
       at 45 to 54 ps edges, a padding level), and the 291 ps tree had one
       level more. The tree now has a planned structure of six levels with
       ``BUFx16f`` and ``BUFx12`` cells at a 25 ps edge, from which 237 ps at
       SS follows, and the bound is 250 ps. The stage stops on a tree that
       leaves the plan.
     - clock tree stage check, ``make check-clock`` at SS, TT and FF, layout
       runs 14 and 17 (run 17: 238.0 ps at SS)
   * - C5
     - Every SRAM path rests on a typical-only view with a 10% derate, and
       the top was given no figure that a real memory view must meet.
     - medium
     - A script reads the SRAM timing report of each corner and gives, per
       pin class, the slack at SS and FF and the setup, hold and
       clock-to-output that a real view may have. The integration notes carry
       the budget.
     - ``make sram-budget`` and its failing cases
   * - C6
     - Power was known only as one figure, so a power recovery had no place
       to start.
     - low
     - Power on the workload's activity is split into clock tree, registers,
       combinational logic and SRAMs, with leakage apart, at TT and SS.
     - ``make power-groups`` and its failing case, ``runs/17_power_sram.rst``
   * - E1
     - Five tapped nets of the plan (``net720``, ``net449``, ``net845``,
       ``net451`` and clock leaf 36) have wire on M6 or M7. A net that gains a
       pin is routed again whole, so either their M6 and M7 wire and V5 and V6
       vias go, or the new route may use those layers. Both change a held
       mask.
     - medium
     - The taps moved to nets of the same function that release 1.0 routed on
       M5 or below, and every touched net is held to M2 to M5. The first ECO
       layout showed the router still branching the clock off the leaf's M6
       trunk with a new V5 via, so the flop's clock is wired by the ECO
       script onto the leaf's M5 drop.
     - sign-off ``frozen`` with V5 to M9 held, ``runs/18_underrun_eco.rst``
   * - E2
     - The two nets between the islands, about 108 um each, are driven by x1
       cells. Their far-end slew at SS was estimated at 266 to 336 ps against
       the Liberty limit of 320 ps.
     - medium
     - The flag's QN is split by an inverter of the ``branch_centre`` island,
       which lies on a monotone path between the islands. At SS with the
       top's wires the QN reaches the inverter at 175 ps and the read decode
       at 129 ps (279 ps without the inverter). ``hold_n`` reaches 202 ps and
       is left as it is.
     - sign-off ``electrical``, ``runs/18_underrun_eco.rst``
   * - E3
     - The plan said that every other term of bit 3 is zero under the
       ``STATUS`` address because the decodes are exclusive. Inputs C and D of
       the OR5, the returning table data, are 1 in about a quarter of random
       register states with that address outside ``EXECUTE``.
     - low
     - The conclusion holds, because C and D are zero under ``EXECUTE`` and
       the new term needs it. The specification gives that reason.
     - sign-off ``equiv`` and ``rtl``, register by register
   * - E4
     - The plan gave every tap as within about 12 um of its island. The
       reset tap was 24.5 um from its spare.
     - low
     - The specification lists each tap with its driver and the distance from
       the spare to the nearest pin of the tapped net.
     - ``doc/spec.rst``, Underrun flag ECO
   * - T1
     - The bench runs the handshake only at the specified clocks, where the
       APB side reads a response many core cycles after its acknowledge and
       every request left up by a core reset falls long before the reset
       guard ends. Draws of mutants with seeds 2 and 3 left 4 and 6 survivors
       in the register interface, among them the request synchronizer's reset
       value, an acknowledge raised early for table accesses, a draining state
       four edges long and an acknowledge synchronizer without reset.
     - medium
     - A register interface bench of its own: each reset alone in
       mid-transfer at eight phases, reads from the first APB edge that can
       take a transfer after each reset with the completion edge checked, and
       runs at ``apb_clk`` 8.9 and 20 ns and at ``core_clk`` 29.3 ns. The
       draws now catch 8 of the 10 survivors. The other two change no port
       in any cycle that the interface defines, at any timing of the two
       clocks.
     - register interface bench (all seven runs), sign-off mutants with seeds
       2 and 3, ``runs/19_test_holes.rst``
   * - T2
     - A ``STATUS.underrun`` that cleared one edge after the move from
       ``idle`` to ``active`` passes the bench, because no read executes at
       that edge.
     - low
     - None needed. Two executions are at least eight ``core_clk`` edges
       apart, so the first read after a start executes at E + 8 or S + 16,
       never at E + 2 or S + 14 where the late clear would show. The interface
       gives the count.
     - interface description, Reads near a start; draining run of the register interface
       bench (restart in draining, read at S + 16 to S + 20)
   * - T3
     - The four-state reset check read ``STATUS`` once, into a two-state
       variable, so unknown bits read as zero and the planted fault of
       release 1.1 (flag kept through a core reset) passed it.
     - medium
     - The check reads ``STATUS`` and ``PARAM`` from the first APB edge that
       can take a transfer after the release of both resets, after an APB
       reset alone and after two core resets alone, four-state, and fails on
       any unknown bit.
     - ``make sim-xcheck`` and ``make eco-xcheck``, seen to fail on a
       ``STATUS`` bit without its reset and on the planted underrun fault
   * - T4
     - With an ``apb_clk`` period below the lower limit of the interface
       description's Clock ratio (0.5 ns against 0.889 ns), an APB reset that cuts a transfer lets the bridge raise the next
       request before the core acknowledges the cut one, and the next
       transfer returns the old response.
     - low
     - None in this release, since it needs a clock ratio far from the
       specified one. The interface states the limit.
     - register interface bench at ``apb_clk`` 0.5 ns (not among its sign-off
       runs), ``runs/19_test_holes.rst``
   * - T5
     - With ``core_clk`` slower than two thirds of the ``apb_clk`` period
       (4 ns against 5 ns), the core-in-reset flag clears before the core
       leaves reset, and a transfer taken in between waits for ever.
     - low
     - None in this release, for the same reason. The interface states the
       limit.
     - register interface bench at ``core_clk`` 4 and 6 ns (not among its
       sign-off runs), ``runs/19_test_holes.rst``
   * - G1
     - The plan scaled run 17's own drop to 1.78% and called it inside the 2%,
       but the block's share is 1.67%, since release 1.1 left the top 0.33%.
       The grade's layout with M5 halved (run 21) read 1.757% on ``VSS``,
       2.09% with the top's share.
     - high
     - The grade keeps release 1.1's split. M7 straps at half pitch as well
       (2.688 um) bring the own check to 1.23% on ``VSS`` (run 22).
     - ``make grade-ir-drop``, ``runs/22_grade_grid.rst``
   * - G2
     - The plan said that insertion takes nothing from the port budgets. An
       input is launched at the reference's late arrival and captured at the
       port register's early one, so the 5% derate on the whole insertion is
       charged to it: 35.5 ps at SS on the grade (``dfe_valid`` to
       ``u_input.taps[1]``), 25.1 ps of hold at FF. The input class keeps
       +13.0 ps with the top's wires.
     - medium
     - The specification counts the charge and bounds it by the 250 ps
       insertion limit (37.5 ps). The inputs still meet their budget.
     - sign-off ``slack`` and ``constrained``; ``make grade-check-clock``
   * - G3
     - The plan's SRAM budget at 833 ps was release 1.0's minus 56 ps, which
       was not taken from the coupling-doubled extraction. A view with the
       plan's 314 ps of write-data setup misses by 3.2 ps with the top's
       wires.
     - medium
     - The specification gives the lower of both extractions (310.8 ps on
       the write data), and the integration notes give the grade's own
       budget from ``make grade-sram-budget``, which takes the lower.
     - ``make grade-sram-budget``
   * - G4
     - "No skew is scheduled" left out the SRAMs' own buffers, which clock
       them 41.7 to 56.6 ps after the latest register at SS, and the clock
       tree section said this eased their hold, which is true of the read
       data only. The chip-enable hold keeps 16.4 ps.
     - low
     - The specification states the SRAMs' late clock as the one scheduled
       skew and its cost to input hold, which the SRAM budget bounds.
     - ``make grade-sram-budget``
   * - G5
     - The 48% bound on starting utilization is looser than the 46% target of
       release 1.0's check. The grade's netlist is at 46.28%.
     - low
     - None. The bound is the grade's requirement for a wire-bound core, and
       the measured figure is reported beside release 1.0's 46.03%.
     - ``make grade-check-floorplan``, ``make grade-utilization-fails``
   * - G6
     - The plan named an ``ID`` register, which the design does not have. The
       latency is ``PARAM.L``.
     - low
     - The specification names ``PARAM.L``.
     - none needed
   * - G7
     - The plan kept SLVT below 20% so that a later ECO had room, but a
       metal-only change cannot change a threshold.
     - low
     - The reason was dropped. The grade uses 10.1% (run 22).
     - ``make grade-check-slvt``
   * - G8
     - The spare section gave one spare for every 50 cells of the first five
       regions, which hold 15 islands and 180 spares, one for every 60.
     - low
     - The specification says 60.
     - none needed
   * - G9
     - The bench's underrun run waits for an APB edge that gives a read
       exactly one execution edge. That needs six ``core_clk`` periods to
       exceed one APB period by 60 ps, which holds from 843.3 ps up. At
       833 ps the wait finds no edge and the run stops before its first
       check, so the grade's bench, coverage, mutants and gate simulation
       failed whatever the design did.
     - high
     - The grade's bench patch (``eco/grade_bench.patch``, applied after
       release 1.1's). Where no exact edge exists, the run places the setting
       edge before, between and on a read's two candidate edges until each of
       eight phase bins holds all three, and judges each read by the rule of
       the interface description. At 889 ps the run is unchanged.
     - bench ``+test=underrun`` at 833 ps (2 exact reads, 30 with two
       candidates), on RTL and in gate simulation, and its planted faults
       (``runs/22_grade_signoff.rst``)
   * - G10
     - Mutant 104 of the draw with ``--seed 3`` shortens the reset guard to
       16 core edges. At 889 ps the register interface bench's core reset run
       at ``apb_clk`` 8.9 ns catches it, but at 833 ps the run at 8.9 ns does
       not, and it survived in the grade.
     - low
     - The grade's register interface bench also runs the core reset test at
       ``apb_clk`` 8.34 ns, ten core periods as 8.9 ns is at 889 ps. The
       bench file is unchanged.
     - ``signoff run signoff/pacg_1200.toml --only mutants --seed 3``, which
       now leaves survivors 102 and 109, the two that release 1.0's draw
       left (row T1), and ``--seed 2``, which leaves none
       (``runs/22_grade_signoff.rst``)
   * - M1
     - Channels without halos inside them, the floorplan's fallback for a
       narrow core, break tap insertion (short row pieces in the gaps
       between pairs), the SRAM grid's followpins (its 2 um halo stops them
       short of the pin edges, so the channel's registers and hold buffers
       sit on no rail) and M1 spacing at the outer channel ends.
     - high
     - One macro halo setting (0.7 um), read by the floorplan, tap insertion,
       the SRAM grid and the floorplan check, with pairs 0.54 um apart, so
       every channel keeps 261-site rows and no row is made between pairs.
       The floorplan check holds every placed cell under a followpin of each
       rail.
     - early sign-off's tap check, sign-off's placement and grid checks, ``make
       compact-check-floorplan`` (runs 23 and 24); its followpin case fails
       on a row with its ``VSS`` followpin cut (``make
       compact-floorplan-fails``)
   * - M2
     - At release 1.0's strap pitches the block's own drop check reaches about
       2.1% in the denser core, over the block's share.
     - medium
     - Release 2.0's grid, M5 and M7 straps at half pitch.
     - ``make compact-ir-drop`` and sign-off's drop on run 24
   * - M3
     - Sizing the south band from a spread of each phase across the width,
       which this RTL does not have, would overfill its rows.
     - medium
     - The bands are sized from release 1.1's routed cell area at each band
       position and the worst vertical cut's wire count.
     - the placement trials' densities and overflow and the first global
       route (run 23)
   * - M4
     - The south pins at a spread-and-snap pitch give uneven steps of 0.240
       and 0.288 um, which no driver can be drawn to.
     - low
     - The ``pa_*`` pins sit at exactly 0.240 um on M5 tracks, centred on the
       south edge. The integration notes list every position.
     - ``make compact-check-floorplan`` and ``make compact-check-pins``, which
       hold the placed DEF and the LEF to the table; one pin a track off fails
       it (``make compact-floorplan-fails``)
   * - M5
     - A shared script that may change only by outline, pitch or bound
       parameters rules out the band's position, the SRAM grid's halo and
       another macro arrangement.
     - medium
     - The band position, macro halo, pair gap and south pin pitch are
       settings too, each with a default that rebuilds the earlier releases
       unchanged.
     - releases 1.0, 1.1 and 2.0 rebuilt with the new scripts: DEF,
       synthesized and routed netlists, LEF and Liberty byte-equal to runs
       17, 18 and 22 (run 24 record)
   * - R1
     - If the SRAM grid kept a 1.5 um halo along the macro while placement
       uses 0.7 um, the rows from 0.81 um south and 0.93 um north of each
       macro would lose their rails (about 120 um2 of legal rows), and a
       1.5 um halo across it would leave 0.79 um at each end of every
       channel row without rails.
     - high
     - None needed in the scripts: the SRAM grid's halo is the setting on
       every side, capped at 1.5 um, so 0.7 um all round here. The plan's
       wording was corrected.
     - ``make compact-check-floorplan``: every placed cell under a ``VDD`` and
       a ``VSS`` followpin (runs 23 and 24)
   * - R2
     - The plan counted the bands' rows as lengths, though neither the halos
       nor the macros are whole rows, which leaves 137 rows, and it did not
       say in which frame the band's position is a multiple of 2.16 um.
     - low
     - Densities recounted on whole rows (59.2% and 65.7% at 19.44 um), and
       the position stated from the die's origin. The choice stands.
     - run 23
   * - R3
     - The plan's M7 track count took one track in 42 for the straps, but each
       strap covers three tracks, one of them reserved, so two are lost: 1,263
       tracks remain, not 1,330, and the crossing is tighter than in release
       1.0 (6.3% of the tracks against 5.4%).
     - low
     - The specification gives the corrected count.
     - run 24's routing, 0 router violations
   * - R4
     - Side pins scaled to the new edge heights could land beside an outer
       macro, which stands 1.08 um from the die edge.
     - medium
     - None needed in the scripts: the side pins are placed relative to the
       band, below it or from 1 um above it. The specification says so, and
       the floorplan check now fails any west or east pin beside the band.
     - ``make compact-check-floorplan`` (run 24); the core clock pin moved
       10 um south fails it (``make compact-floorplan-fails``)
   * - R5
     - The plan rounded release 1.0's die up to 13,772.5 um2 (it is
       13,772.4), and 11,018.0 um2 lies 0.07 um2 above four fifths of it.
     - low
     - The specification quotes the slot as given.
     - sign-off's die-area goal (11,002.2 um2)
   * - R6
     - Two reasons did not hold: the ``pa_*`` slots interleave the phases, so
       each phase's pins do span the width, and the two bands' worst cuts
       carry nearly the same wires, so they do not say which band should be
       the denser.
     - low
     - Reworded. The output quarters, not the phases, drive contiguous pins,
       and the band position rests on the trials.
     - run 23
   * - R7
     - The 59% bound's reason, room for a patch of a few pipeline registers,
       conflicts with the fixed latency, which forbids a new stage.
     - low
     - The reason is now room for a patch that moves or duplicates registers
       (121 um2, 3.7% of the cells), and a larger netlist calls for the
       trials again.
     - ``make compact-check-floorplan``, ``make compact-floorplan-fails``
   * - L1
     - The README had grown to 30.5 kB, with two pictures and a full table
       of targets for each of four releases.
     - medium
     - The README keeps the opening, one picture of the latest release, the
       status table and one table of targets with a column per release; each
       release's full table moved to the release notes.
     - README, about 9 kB
   * - L2
     - No fault found in release 3.0's layout, constraints or records. Hold
       at FF with the top's wires stands at +6.1 ps against the 6 ps margin.
     - low
     - None needed. The higher threshold cells of release 3.1 widen it.
     - run 25: +9.5 ps with the top's wires, +9.6 ps by sign-off
   * - V1
     - The swap timed with ``scan_en`` and ``test_mode`` held at 0, so the
       cells of their trees read no slack and moved unchecked.
     - medium
     - The swap frees both ports, as the repair stages do.
     - run 25 swapped again: database, netlist and views byte-equal, the
       trees having over 200 ps to spare
   * - V2
     - The SRAM budget that the top receives changed and was not restated.
     - medium
     - Restated for release 3.1 in the integration notes.
     - ``make leakage-sram-budget`` (run 25)
   * - V3
     - The plan recorded no result and no figure at SS.
     - medium
     - The specification's As built gives both, and a run record holds the
       table of release 3.0 against 3.1.
     - ``runs/25_leakage_swap.rst``, ``make leakage-split``
   * - V4
     - DRC on every window was not planned, while cells of different
       flavors now abut in every row.
     - medium
     - The plan says why every window is drawn. The deck's only implant rule
       is the LVT and SLVT overlap.
     - ``runs/25_drc_windows.rst``
   * - V5
     - The spare cells keep their flavor for a later fix, yet the paths such
       a fix would join are now at 5 ps.
     - low
     - Stated in the specification: a metal-only fix on release 3.1 starts
       from about 5 ps where release 3.0 left 33 ps.
     - none
   * - V6
     - The 5 ps setup guard had no reason, and the swap builds a wall of
       paths at it.
     - low
     - The guard matches the 4 to 6 ps by which flat timing at a top has
       read hold inside a block worse, the reason for the hold margin. The
       log counts the endpoints near the margin.
     - run 25: 0 setup endpoints within 15 ps before, 115 after
   * - V7
     - The reason given for shift mode was wrong: an RVT scan flop asks more
       hold on its scan input.
     - low
     - Rewritten: the scan inputs' checks hold in the functional constraints
       too, so the swap judges them, and sign-off times shift mode.
     - sign-off shift hold +9.6 ps at FF (run 25)
   * - V8
     - The timing summary with the top's wires was older than the database.
     - low
     - Made again on the final database before its figures were quoted.
     - ``make leakage-reserved-tracks`` (run 25)
   * - V9
     - The stage's gate lets the warnings STA-1122 (an arc of the RVT XOR
       and XNOR cells passed by at FF) and ORD-2056 (RVT cells marked
       dont-use) through.
     - low
     - Both are listed in the run record with why they change no figure of
       the swap.
     - none
   * - V10
     - The synchronizer list was not a prerequisite of the swap, and its
       cells are kept by name.
     - low
     - The list is a prerequisite. The cells that the synchronizers' flops
       drive carry their module's name and are kept with them.
     - ``make leakage-layout``
   * - V11
     - The plan and the script disagreed on the corners judged, on what an
       electrical violation undoes, and the nominal delay was undefined.
     - low
     - The plan now says what the script does.
     - none
   * - V12
     - After a batch undone whole, the log line read the timer without a
       full update.
     - low
     - The line follows a full update.
     - run 25 (the case never arose)
   * - V13
     - The plan said the top keeps release 3.0's LEF and only the implant
       layers change.
     - low
     - Corrected: the LEF gains the RVT obstructions, the GDS renames cells
       and the port budgets' reference register moves.
     - ``make leakage-lef-compare``, ``make leakage-gds-layers``
   * - V14
     - The target was given twice, and the library tables' leakage was
       mixed with sign-off's.
     - low
     - The target is the goal's 35.6 uW, and the tables' figures are marked
       as reading about 20% above the timer's.
     - none
   * - W1
     - The plan let the band move and kept release 3.0's pins, but the
       floorplan script spread the side pins between limits taken from the
       band, so a band at 17.28 um would have moved ``pm_phase[55]`` and
       ``core_clk`` by about 2 um. Kept at release 3.0's places, the side
       pins stand beside a band at 15.12 or 21.60 um. The plan also named
       buses across the band that this design does not have.
     - high
     - The band stays at 19.44 um. Release 4.0 places every signal pin where
       release 3.0's LEF has it, and the floorplan check holds every pin to
       that LEF. The track demand is counted at the buses that do cross the
       band (specification, Floorplan).
     - ``[frozen]`` pins, ``make wide-check-floorplan`` (pins as released,
       723 pins), ``make wide-floorplan-fails`` (a side pin one track off),
       ``make wide-lef-slot``
   * - W2
     - The swap fails on any endpoint below its 5 ps guard, so a routed
       database that meets the 0 ps target at +3 ps would stop make with no
       GDS or views.
     - medium
     - The ECO rounds of release 4.0 keep 5 ps of setup on both extractions
       (``WIDE_ECO_SETUP_MARGIN``), so the routed database reaches the
       guard before the swap.
     - the swap's log in run 27: +19.4 ps alone and +9.7 ps with the top's
       wires at its start
   * - W3
     - Adding 3.0 mW to each wide macro's 3.16 mW would judge the drop at a
       third less SRAM current than twice the columns implies.
     - medium
     - The locked limits add 6.16 mW to each ``fakeram_256x64``, so each
       draws 9.32 mW, twice a 256x32's 4.66 mW, and the block's own drop
       check adds the same.
     - sign-off's ir check and ``make wide-swap-ir-drop`` (run 27)
   * - W4
     - The leakage goal's baseline, the same layout before the swap, is not
       measured by sign-off, and release 3.1's goal subtracts eight SRAMs'
       leakage, which with four macros passes any bound.
     - low
     - The database before the swap is kept (``build/wide/backend``) and
       measured by sign-off's power check (``make wide-preswap-power``:
       0.57529 mW, 0.05969 mW without the four SRAMs' 0.5156 mW). The goal
       subtracts four SRAMs and holds the rest to 0.0298 mW.
     - the pre-swap power run and the goal in release 4.0's sign-off
   * - W5
     - A start request in each cycle of the read-modify-write cannot happen,
       since one transfer is in flight at a time.
     - low
     - The specification says that a start or a ``read_copy`` change cannot
       land inside it. The register interface bench offers a DFE sample on
       each of its edges, puts ``TX_CTRL`` and ``CONFIG`` writes behind a
       table write, reads the same entry first after it, and resets the core
       and the APB side on each of its edges.
     - ``make wide-regs-bench`` (runs ``table_*``)
   * - P1
     - No fault found in release 3.1's swap, layout or records. Setup with
       the top's wires stands at the swap's 5 ps guard on 115 endpoints.
     - low
     - Listed as open at release 3.1. Release 4.0 keeps the same guard.
     - none
   * - P2
     - The Liberty views carry no leakage, so a top that reads them for
       power sees none.
     - medium
     - Release 4.0's views give the block's leakage at each corner,
       added by ``scripts/liberty_leakage`` from the flow's power report of
       that corner, with a comment that says so. Releases 1.0 to 3.1 keep
       their views.
     - ``make wide-liberty-leakage-fails``, the committed ``views/4.0``
   * - P3
     - Two counts of spare cells: 216 in 18 islands in one place and 234 in
       the sections on release 3.1.
     - low
     - The 234 are the 216 spare cells and the 18 tie cells of their
       islands. Release 3.1's sections now say so.
     - none
   * - A1
     - The gate's term comes from the synchronizers' asynchronously cleared
       last stages, so the request register's next state now changes
       asynchronously, which row S1 kept out of the bridge. A reset caught
       at an ``apb_clk`` edge can leave the request register metastable.
     - low
     - ``apb_pready`` and ``apb_pslverr`` still come from the registered
       flag alone. The request resolves within an ``apb_clk`` period, before
       the core's request synchronizer or the bridge reads it again, and a
       request that rises there is dropped by the reset two edges later, as
       for any transfer met by a reset. The specification's section Resets
       says so.
     - crossing check of the sign-off run. Zero-delay simulation cannot show
       the race, so this rests on the structure.
   * - A2
     - With the holding registers' clock gate behind the same term, its latch
       and the request register can sample a reset caught at an edge
       differently. A request can then rise over the holding registers of
       the transfer before, which the core executes a second time.
     - medium
     - The holding registers load on the transfer event without the gate,
       and only the request and abandoned registers wait for it
       (``d04d7b0``). The ECO stage leaves the clock gate's enable on the
       event and moves only the two next-state loads behind the gate.
     - ``make gate-R-equivalence``, the ECO log's list of moved loads
   * - A3
     - The gate reads each synchronizer's last stage, and the crossing check
       holds every stage but the last to feed only the next flop.
     - low
     - The gate reads the last stage and the first plain flop only, and the
       first stage stays inside its chain.
     - sign-off crossings (reset/apb_rst_n and reset/core_rst_n pass)
