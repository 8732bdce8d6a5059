Run 20: the 1.2 GHz grade, first layout at 833 ps
=================================================

Run 20 is release 2.0's first layout: release 1.1's patched RTL, synthesized
and laid out again by the release 1.0 flow with the 833 ps constraints
(``constraints/pacg_1200_*.sdc``), in ``build/grade``. Nothing else was
changed for it. The plan is in the specification (1.2 GHz speed grade).

Clock tree
----------

The clock tree stage stopped on the first try. Leaf sizes 20, 18 and 22 gave
every register a seventh level, and size 16, tried after them, gave levels 6
and 7. A separate session on the same placement built the size-16 tree first
and got every register on level 6 (insertion 228 to 239 ps at SS). The builder
is not left as it was by a tree it replaces, so the order matters. The grade
tries size 16 first (``GRADE_CTS_LEAF_SIZES``), and release 1.0 keeps its
order.

::

    leaf size 20: registers at levels 7
    leaf size 18: registers at levels 7
    leaf size 22: registers at levels 7 8
    leaf size 16: registers at levels 6 7
    Error: cts.tcl, 64 no planned leaf size (20 18 22 16) puts every register on level 6

Timing
------

Synthesis misses its own estimate by 46 ps at 833 ps (release 1.0: 36 ps at
889 ps). Detailed placement ends at -18.2 ps with 4 endpoints below 0 ps,
against run 17's -32.8 ps at 889 ps, also with 4. After the tree and its
repair setup is +23.2 ps at SS, and after global route +20.9 ps, with 14
tracks of overflow, which detailed routing cleared (0 router violations).

The first ECO round found -1.4 ps of setup with the top's wires and 3.1 ps of
hold at FF, against the 0 ps and 6 ps margins. It added 510 cells and resized
112, and the second round had nothing to repair::

    input ss_wired: setup WNS -1.4 ps, TNS -1.4 ps, hold WNS 7.7 ps, TNS 0.0 ps
    input ff_wired: setup WNS 194.3 ps, TNS 0.0 ps, hold WNS 3.1 ps, TNS 0.0 ps
    ECO: repairing setup -1.4 ps against 0.0, hold 3.1 ps against 6.0
    ...
    ECO: nothing to repair (setup 0.7 ps, hold 8.6 ps)

Sign-off's slack check passed at 833 ps (+29.1 ps setup at SS, +9.5 ps hold),
together with frozen, routing, lvs, drc, ir, equiv, rtl and crossings. So the
RTL and the synthesis effort stay as they are, and no skew is scheduled.

Static drop
-----------

The project's own drop check failed. At TT with the timer's default
activity, 88.6 mW and 1.6 mW on each SRAM, it read 2.17% on ``VDD`` and 2.27%
on ``VSS``, against run 17's 1.67% at 80.8 mW. Power rose by 9.6%, but the
worst drop by 36%. The voltage map showed where: the rails of the north-west
quarter, over the multiplier arrays and the input stage, and just north of the
SRAM band at x = 91 um, all between M5 straps 5.4 um apart. Placed for 833 ps,
the multiplier arrays are denser there than in run 17 (binned worst ``VSS``
drop 15.9 mV in the north-west, against 11.6 mV in run 17). Run 21 halves the
M5 pitch.

Bench at 833 ps
---------------

Sign-off's bench failed one run, ``test=underrun``, and with it coverage,
mutants and the underrun run of gate simulation::

    fail run/test=underrun: %Error: pacg_tb.sv:80: Assertion failed in pacg_tb.fail:
      no APB edge falls just after a core_clk edge, so the read's execution edge is not known

The run waits for an ``apb_clk`` edge whose setup phase ends 30 ps or more
after a ``core_clk`` edge and at least 30 ps before six core periods less one
APB period have passed. That window is 6 x P - 5,060 ps wide, 274 ps at
889 ps and empty at 833 ps (6 x 833 = 4,998 ps). The run stops in its wait,
before any check of the design. The bench is locked for this release, so the
run and the checks that need it stand in ``tb/pending`` with that figure, and
a bench of its own file covers the flag at 833 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 (889 ps)
     - Run 20 (833 ps)
   * - Synthesized cells
     - 20,664
     - 20,933 (20,925 by sign-off)
   * - Detailed placement, setup WNS (flow)
     - -32.8 ps
     - -18.2 ps
   * - Setup at SS, sign-off
     - +43.5 ps
     - +29.1 ps
   * - Setup at SS, flow, alone / top's wires
     - +37.1 / +17.2 ps
     - +22.8 / +0.7 ps
   * - Hold at FF, sign-off
     - +8.7 ps
     - +9.5 ps
   * - Hold at FF, flow, alone / top's wires
     - +6.1 / +6.0 ps
     - +8.9 / +8.6 ps
   * - SLVT share
     - 13.3%
     - 10.1%
   * - Own drop check, ``VDD`` / ``VSS``
     - 1.67% / 1.66%
     - 2.17% / 2.27% (fails)

Sign-off ran once without ``--release`` (27 checks passed; failed bench,
coverage, mutants, gatesim and record). Its planted faults were not run.
