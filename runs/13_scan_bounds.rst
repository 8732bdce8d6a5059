Run 13: scan ports bounded in functional mode, and SIGNOFF PASS
===============================================================

Run 12 left sign-off open on two sdc items. The limits give the scan ports a
budget in shift mode only, while the functional constraints held them to
half a period of their clock, so the check found no limit to hold that to:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]]
        gives input_ns (the SDC has [0, 0.444] ns against the mean clock arrival at SS)

In functional mode the chains do not shift and the scan ports carry no
data. The functional constraints now bound them by one core period with
``set_max_delay -ignore_clock_latency``, as for the resets, with no input or
output delay. Sign-off's sdc, constrained, exceptions and crossings checks
passed on the layout of run 12 with that file.

Two faults followed, each found by a layout or sign-off run:

* The stitch stage's constraint check, which runs with ``scan_en`` freed for
  repair, counted the chain heads' scan inputs as unconstrained. The layout
  stages now read ``constraints/pacg_layout.sdc``, which gives the scan ports
  a budget of their own.
* A whole sign-off run then failed shift-mode hold from every ``scan_in`` to
  its chain head, by 47 ps at SS. A hold exception on ``scan_in`` in the
  functional file also covered the layout stages' budget, so hold repair
  passed the chain heads over. Without it, ``scan_in[7]`` still failed by
  37 ps: its 2.5 ns stage budget lay past the 889 ps functional bound, so the
  path failed setup in the stages and hold repair passed it over. Both
  chains' ports now get 444 ps in the layout stages, and the scan ports keep
  no hold exception.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - Sign-off verdict
     - OPEN (sdc)
     - PASS, 28 checks
   * - Setup slack at SS (sign-off)
     - +33.1 ps
     - +38.6 ps
   * - Hold slack at SS / TT / FF (sign-off)
     - +27.8 / +14.2 / +8.3 ps
     - +21.7 / +14.3 / +8.0 ps
   * - Clock skew, port skew (sign-off)
     - 13.1 ps, 5.2 ps
     - 17.9 ps, 8.7 ps
   * - Cells placed, cell area
     - 25,532, 3,725 um2
     - 25,727, 3,737 um2
   * - SLVT share (own check)
     - 12.2%
     - 12.8%
   * - Static drop, sign-off / own check at TT
     - 0.76% / 1.79%
     - 0.76% / 1.61%
   * - With the top's wires: setup at SS, hold at FF (flow)
     - +15.9 ps, +6.3 ps
     - +11.4 ps, +2.4 ps
   * - Mutants caught (all, control)
     - 96.7%, 100%
     - 100%, 100%

The project's own checks on this layout pass: the M7 reservation, the
abstract, routing layers, SLVT share, the clock tree at SS, TT and FF (register
skew 17.8, 14.6 and 13.8 ps, latest insertion 254.6, 185.2 and 145.7 ps, port
registers within 6.3 ps of their mean), the floorplan check, equivalence of
the placed netlist, the four-state reset check and the scan shift through all
eight chains, and each failing case fails.

Hold at FF with the top's wires on the reserved tracks fell to +2.4 ps, under
the 6 ps that the ECO stage keeps on the block alone. It is positive, and the
views for the top carry it, but it leaves little room.

``make signoff`` at ``bf7a66e``, on the same layout, ran all 13 of the
project's own checks and their failing cases (13 passed) and then the whole
sign-off run, which gave ``SIGNOFF PASS`` with 29 checks, the record among
them: its figures lie within 2% of ``runs/signoff.csv``.
