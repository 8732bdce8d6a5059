Run 15: the ECO closes against the top's wires
==============================================

Run 13 signed off with the reserved M7 tracks empty. With a wire on every
reserved track (``make reserved-tracks``, method of run 11), hold at FF kept
only 2.4 ps and setup at SS 11.4 ps, while the ECO stage keeps 6 ps of hold
and had only looked at the block alone. This run makes the ECO repair against
both extractions, starting again from run 13's ``10_finish.odb``.

Cause
-----

Run 13's reserved-track reports name these endpoints as those that lose the
most:

.. code-block:: text

   ff  hold endpoints within 50 ps of the worst, by loss of slack (ps):
        -9.7  slack     2.4  u_input.history[8]$_DFFE_PP_/D
        -7.5  slack    22.8  u_apb_bridge.prdata[1]$_DFFE_PP_/SI
   ss  setup endpoints within 50 ps of the worst, by loss of slack (ps):
       -19.4  slack    13.5  g_phase[0].u_branch.sum[14]$_DFF_P_/D
       -19.3  slack    11.4  g_phase[2].u_branch.product_low[2][16]$_DFF_P_/D

The scan inputs of ``write_enable`` and ``access_state`` and the
``amam_value`` crossing that run 11 named are no longer among them, since
run 13 was routed again from a new netlist. We timed both paths on
``10_finish`` with each extraction (one corner a session):

* Hold at FF into ``u_input.history[8]`` starts at the port ``dfe_phase[8]``.
  Its input buffer drives ``net1283``, which runs beside the reserved tracks
  with 9.4 fF of its 18.6 fF coupled to them. For hold that coupling counts
  as zero, so the load falls from 13.9 to 9.9 fF and the data arrives 6.2 ps
  earlier. The capture clock arrives 3.5 ps later, because the clock trunk
  (``clkbuf_0_core_clk``, ``clkbuf_leaf_4_core_clk``) is crossed by the top's
  wires and its coupling counts twice on late clock paths. The input delay is
  taken from a reference pin, so no reconvergence credit takes that back.
  Slack falls from 12.2 to 2.4 ps.
* Setup at SS into ``product_low[2][16]`` of phase 2 starts at the tap line
  register ``u_input.taps[24]``. Its rebuffered broadcast to the multiplier
  arrays runs on M7 beside the reserved tracks, and the load of
  ``rebuffer1025`` rises from 21.9 to 29.5 fF. The launch clock arrives
  8.0 ps later on the same trunk. Slack falls from 29.9 to 10.6 ps.

Both are the effect of the method's Miller factors (two for late paths, zero
for early ones) on long M7 and M5/M6 wires, not of a fault in the layout.

Fix
---

The ECO now times four corners in one session: ``ss`` and ``ff`` on the
extraction of the block alone, and ``ss_wired`` and ``ff_wired`` on the
extraction with the top's wires, whose setup side reads the SPEF with the
coupling doubled and whose hold side reads the one without it. Make builds
the wired DEF, both extractions and the scaled SPEFs for each routed stage
in sessions of their own. The first round repairs ``10_finish`` into
``11_eco``, and the second repairs ``11_eco`` into ``final`` on the
extractions of the first round's routing, and copies it when all four
corners keep the margins. ``make reserved-tracks`` fails when either
extraction misses the ECO margins (0 ps of setup, 6 ps of hold) at SS or FF,
and writes ``build/backend/reserved/final/summary.rpt``.

.. code-block:: text

   input ff_wired: setup WNS 229.6 ps, TNS 0.0 ps, hold WNS -2.2 ps, TNS -3.0 ps
   ECO: repairing setup 10.6 ps against 0.0, hold -2.2 ps against 6.0
   ECO: 494 cells added, 155 resized
   ...
   input ff_wired: setup WNS 208.0 ps, TNS 0.0 ps, hold WNS 7.6 ps, TNS 0.0 ps
   ECO: nothing to repair (setup 11.4 ps, hold 7.6 ps)

The first round added 494 buffers and resized 155 cells (run 13's ECO, on
the block alone: 500 and 111). Its route left no violation. The second round
found nothing to repair.

Results
-------

Flow extraction, with the functional constraints, one corner a session
(``make reserved-tracks``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13, tracks empty
     - Run 13, wired
     - Run 15, tracks empty
     - Run 15, wired
   * - Setup WNS at SS
     - +26.1 ps
     - +11.4 ps
     - +26.1 ps
     - +11.4 ps
   * - Hold WNS at SS
     - +23.8 ps
     - +11.6 ps
     - +25.1 ps
     - +22.0 ps
   * - Setup WNS at FF
     - +251.5 ps
     - +234.2 ps
     - +251.1 ps
     - +234.2 ps
   * - Hold WNS at FF
     - +8.2 ps
     - +2.4 ps
     - +8.6 ps
     - +7.6 ps

TNS is zero in every cell. The placed count is 25,721 cells (run 13:
25,727), and the standard cell area 3,737.8 um2.

Sign-off's own extraction (``signoff run signoff/pacg.toml --only
slack,electrical,clocks,routing``, ``build/signoff/eco/report.json``) passes
all four groups on the new database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 15
   * - Setup WNS at SS (func)
     - +38.6 ps
     - +38.6 ps
   * - Hold WNS at SS / TT / FF (func)
     - +21.7 / +14.3 / +8.0 ps
     - +24.0 / +14.4 / +8.2 ps
   * - Register skew, port registers from mean
     - 17.9 ps, 8.7 ps
     - 17.9 ps, 8.7 ps
   * - Router violations
     - 0
     - 0

``make signoff-build`` passed on the new database: the layout checks and
their failing cases, the clock tree check (skew 17.8 ps, insertion 254.7 ps
at SS), the static drop at TT (1.51% on VDD, 1.61% on VSS), and
``make reserved-tracks`` with ``reserved-tracks-fails``.

Not checked
-----------

* Setup at SS keeps 11.4 ps with the top's wires, and the ECO had no reason
  to touch it, since the setup margin is 0. A top that couples harder than
  twice the grounded value would eat into it.
* The ECO's session times port paths at FF 0.8 ps lower than the one-corner
  timing of ``make reserved-tracks`` (``tools/README.rst``), so it repairs a
  little more than needed there.
* No whole sign-off run was made on this database, and the views were not
  checked at the top. SRAM timing rests on the typical-only view with its
  10% derate, so every slack here is an estimate.
