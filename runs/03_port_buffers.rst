Run 03: port buffers and the scan enable tree
=============================================

After stitching, ``scan_en`` drove the shift enable of all 3,754 scan flops and of the 27 clock
gates without a single buffer. Repair passes over nets under case analysis, and the constraints
hold ``scan_en`` and ``test_mode`` constant in both modes. The ports had no buffers either, which
sign-off asks for at every port that switches.

The global placement stage now frees both ports from case analysis, buffers every port, repairs,
and reads the constraints again before its checks. The scan enable then leaves its port buffer
through a tree of 106 buffers to its 3,781 pins, with at most 66 loads on one net.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 02
     - Run 03
   * - Setup WNS at SS after detailed placement
     - -31.5 ps
     - +1.6 ps
   * - Setup TNS
     - -167.6 ps
     - 0.0 ps
   * - Hold WNS (ideal clocks)
     - -9.5 ps
     - -10.4 ps
   * - Placed cells (taps and macros aside)
     - not counted
     - 19,938
   * - SLVT share of placed cells
     - not measured
     - 14.9%

The gain in setup comes mostly from the new draw of the timing-driven placement around the port
buffers, not from a change to the critical paths, which are still the branch multipliers'
partial products. Hold is left to the clock tree stage.

Early sign-off (``--early`` on the placed DEF) passed lock, placement (taps), exceptions and
constrained, and failed sdc on the scan ports in functional mode only:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns
   fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 4 more: no [[timing.port]] gives output_ns

The locked limits give the scan ports a budget in shift mode only. Without delays in functional
mode they are unconstrained endpoints there, which the flow and the constrained check reject, so
the constraints keep half a period on them until the limits give a functional entry.

Not run: clock tree, routing, DRC, hold repair and extraction.
