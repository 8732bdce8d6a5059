Run 08: clock leaf nets on M5 and M6
====================================

The clock layer range of the global router covers only the nets of the tree
that reach no register, so in run 07 the trunk kept to M5 and M6 while the
leaf nets took any signal layer. Measured on the routed DEF of run 07:

.. list-table::
   :header-rows: 1

   * - Clock wire
     - M2 to M4
     - M5 and M6
     - M7
   * - trunk, run 07
     - 32 um
     - 2,695 um
     - 0
   * - leaves, run 07
     - 4,337 um
     - 847 um
     - 421 um
   * - leaves, run 08
     - 178 um
     - 5,574 um
     - 0

Each leaf net now gets the range M5 to M6 of its own before global routing, by
a hook that the make include names, so the whole tree runs on M5 and M6 with
only the ways into pins below. Nothing else changed: the clock tree stage of
run 07 was reused.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - Setup WNS / TNS at SS (flow, extracted, before the ECO)
     - +35.1 ps / 0
     - +34.6 ps / 0
   * - Hold WNS at FF (flow, extracted, before the ECO)
     - +2.9 ps
     - +6.1 ps
   * - Hold buffers added by the ECO stage
     - 511
     - none
   * - Register skew at SS (own check, extracted)
     - 20.8 ps
     - 18.8 ps
   * - Port registers from their mean at SS
     - 10.4 ps
     - 6.8 ps
   * - Global-route overflow / router violations
     - 0 / 0
     - 0 / 0
   * - Sign-off setup / hold slack (after the ECO stage)
     - +40.2 / +7.7 ps
     - +38.0 / +5.9 ps
   * - Sign-off clock skew / port skew / clock slew
     - 16.5 / 7.4 ps / 34.1 ps
     - 15.9 / 7.2 ps / 35.8 ps
   * - Standard-cell area (taps, fill and macros aside)
     - 3,719.1 um2
     - 3,679.2 um2

The tree on M5 and M6 sees less resistance and a more even load, which
narrowed the register skew and the spread of the port registers. The hold
at FF rose above the ECO stage's 6 ps margin without any repair, so the ECO
stage left the database as routed and saved 511 hold buffers. Sign-off read
0.2 ps less hold than the flow (5.9 against 6.1 ps), so the margin is not
quite kept at sign-off. Slack, electrical and clocks passed; the rest of
sign-off was not run.
