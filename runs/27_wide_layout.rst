Run 27: release 4.0
===================

Release 4.0's synthesized netlist (21,086 cells) was laid out with the own
channel of run 26 by ``make wide-layout``: release 3.0's flow with the ECO
rounds held to 5 ps of setup on both extractions, then release 3.1's
threshold swap on the routed database. Each stage took about a minute on 8
threads, and the whole layout about three.

Flow
----

Global route ended with no overflow, and detailed route with 0 violations.
The first ECO round found 14.8 ps of setup with the top's wires against its
5 ps margin and 2.4 ps of hold against 6 ps, added 526 cells and resized 96,
and the second found nothing to repair:

.. code-block:: text

   12_eco.log
   input ss: setup WNS 24.2 ps, TNS 0.0 ps, hold WNS 21.7 ps, TNS 0.0 ps
   input ff: setup WNS 224.2 ps, TNS 0.0 ps, hold WNS 7.9 ps, TNS 0.0 ps
   input ss_wired: setup WNS 14.9 ps, TNS 0.0 ps, hold WNS 19.9 ps, TNS 0.0 ps
   input ff_wired: setup WNS 211.6 ps, TNS 0.0 ps, hold WNS 6.8 ps, TNS 0.0 ps
   ECO: nothing to repair (setup 14.9 ps, hold 6.8 ps)

That database is kept as the stage before the swap (``build/wide/backend``).
Sign-off's power check on it (``make wide-preswap-power``) reads 0.57529 mW
of leakage at TT, 0.05969 mW without the four SRAMs' 0.5156 mW, which sets
the goal's bound at 0.0298 mW.

The swap kept the clock tree (361 cells), the 234 spare and tie cells and
the synchronizers, and moved the rest by its batches:

.. code-block:: text

   cells L to R      17854
   cells SL to L      1336
   cells SL to R       248
   standard cell leakage at TT from the tables: 72.56 uW before, 31.16 uW after, 57.1% less
   output ss_wired: setup WNS 5.0 ps, TNS 0.0 ps, hold WNS 22.7 ps, TNS 0.0 ps
   output ff_wired: setup WNS 201.4 ps, TNS 0.0 ps, hold WNS 6.6 ps, TNS 0.0 ps

Sign-off with ``--record`` on the tree of ``f25defd`` gives ``SIGNOFF PASS``
with 31 checks (``27_signoff_report.txt``); an earlier run on ``dec754a``
failed only its frozen check, which could not read release 3.0's DEF with
this release's LEFs, and the start is now that DEF without its 256x32 macros
and wiring (``scripts/slot_def``).

The RTL changed once during the run. The first routed layout kept 32.8 ps
of setup at SS on the SRAMs' write data after the swap, its worst path the
half select fanning out from ``u_control.command_address[10]`` to all 256
write data pins through a buffer tree and eight hold buffers. Each pair now
registers the half that a write replaces, so that select no longer crosses
the die. The write data then kept 98.6 ps before the swap, and 9.5 ps after
it: the swap moves cells down to its guard wherever slack allows, and it
slowed the hold buffers in front of ``wd_in`` (41 ps each as RVT ``BUFx4``).
The SRAM budget of the integration notes gives what this leaves a real view.

Release 3.0, 3.1 and 4.0
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 (run 24)
     - 3.1 (run 25)
     - 4.0 (run 27)
   * - Standard cells (RVT / LVT / SLVT)
     - 26,071 (0 / 22,434 / 3,637)
     - 26,071 (17,452 / 7,878 / 741)
     - 27,216 (18,102 / 8,394 / 720)
   * - Starting utilization
     - 57.85%
     - as 3.0
     - 58.27%
   * - Cell area, sign-off
     - 3,812.7 um2
     - 3,812.7 um2
     - 3,932.9 um2
   * - Wire length, sign-off
     - 142.8 mm
     - 142.8 mm
     - 157.5 mm
   * - Setup at SS, sign-off
     - +59.1 ps
     - +14.2 ps
     - +13.1 ps
   * - Hold at FF, sign-off
     - +6.4 ps
     - +9.6 ps
     - +8.1 ps
   * - Setup at SS / hold at FF with the top's wires (flow)
     - +33.0 / +6.1 ps
     - +5.0 / +9.5 ps
     - +5.0 / +6.6 ps
   * - Clock insertion at SS / TT / FF, register skew at SS
     - 241.4 / 179.9 / 147.6 ps, 18.3 ps
     - 241.3 / 179.8 / 147.5 ps, 18.2 ps
     - 241.7 / 180.7 / 147.2 ps, 12.3 ps
   * - Drop on ``VDD`` / ``VSS``, sign-off; own check
     - 0.54% / 0.56%; 0.78% / 0.84%
     - 0.54% / 0.56%; 0.74% / 0.80%
     - 0.77% / 0.78%; 0.88% / 0.96%
   * - Standard-cell leakage at TT, sign-off
     - 71.4 uW
     - 24.1 uW
     - 25.1 uW (59.7 uW before the swap)
   * - Standard-cell leakage at SS, flow
     - 551.0 uW
     - 210.4 uW
     - 222 uW
   * - Power at TT, sign-off
     - 43.90 mW
     - 43.66 mW
     - 43.49 mW
   * - Clock tree / registers / logic at TT, flow
     - 1.965 / 2.977 / 1.775 mW
     - 1.956 / 2.890 / 1.622 mW
     - 1.810 / 2.819 / 1.645 mW
   * - SRAMs at TT, view and added (estimates)
     - 25.253 + 12.000 mW
     - 25.253 + 12.000 mW
     - 12.635 + 24.640 mW

The SRAMs' view gives half the power for four macros, since its energy per
clock does not grow with the width; the drop analysis takes each wide macro
at twice a 256x32's power, so the lower view figure is no saving. The drop
is higher than release 3.0's because each wide macro's current enters the
grid at one place: sign-off's worst point is inside
``g_phase[3].u_table_ram.u_sram``.

Not checked here: the DRC windows beyond the 36 of the sign-off runs, which
``27_drc_windows.rst`` covers, and flat timing with a top.

Rebuild from a fresh clone
~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``d46bb95``, ``make signoff THREADS=8``, 6,916 s, exit status 2: releases
  1.0, 1.1, 2.0 and 4.0 signed off, 3.0's faults check failed on a full
  disk and 3.1's record on a stale ``synth_cells``; both passed when signed
  off again in that clone at ``e245478``. 85 outputs byte-equal to the
  working build's.
* ``50ed99b``, the same command on a newly laid machine, 10,709 s (the first
  30 min beside CI), exit status 0: 115 own checks passed and ``SIGNOFF
  PASS`` for all six releases (30, 30, 31, 31, 31 and 31 checks), release
  4.0's record 21 of 21; the committed views and pictures remade unchanged.
  The pre-swap power run in it read 0.57529 mW again. Its build folder is
  now the working build.

The verdict lines of that run's log:

::

   SIGNOFF PASS pacg: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS pacg_eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS pacg_1200: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS pacg_compact: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS pacg_leakage: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PARTIAL pacg_wide_preswap (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
   own checks of all six releases: 115 passed, 0 failed
   SIGNOFF PASS pacg_wide: 31 passed; not applicable: lock, antenna, levels

The PARTIAL line is the power check alone on the database before the swap
(``make wide-preswap-power``), which is not a sign-off.
