Run 04: the flow's checks on bad inputs
=======================================

Each check that the flow adds was run once on an input made to fail it, on the placed design of
run 03. None of these inputs is kept in the flow, but for the turned macro, which
``make check-floorplan-fails`` builds and checks on every CI run.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - Constraint that matches nothing (layout stage log)
     - a copy of the functional constraints with ``set_false_path -from [get_ports no_such_port]``
       added, run through the floorplan stage in ``build/layout_bad``
     - stage failed on the port not found and the empty exception
   * - Constraint that matches nothing (synthesis log)
     - the same bad copy, synthesized into ``build/synth_bad``
     - synthesis failed on the port that names nothing and the dropped exception
   * - Unconstrained endpoint (``check_constraints``)
     - the scan swap with SI pins left open (run 01), and a functional mode with false paths on the
       scan ports (run 03)
     - stage failed, listing the SI pins and the ``scan_out`` ports
   * - Unconnected supply (``check_power_grid`` in the grid stage)
     - the grid stage without the SRAM grid
     - stage failed with every SRAM's M4 supply pins cut off from the grid
   * - Floorplan check
     - the placed DEF with ``g_phase[0].u_amam_ram.u_sram`` turned from MY to R0
     - macro orientation failed, the other twelve checks passed

Not tried on a bad input: the macro check inside the floorplan stage, which the floorplan check
repeats on every CI run.

With the shift-mode constraints loaded on the placed design, the constraint check also lists the
D pins of the nine per-region reset registers as unconstrained. In shift mode ``test_mode``
routes ``core_rst_n`` straight to them, and that port has only its one-period bound. The flow
runs in functional mode, and the early sign-off run judged both modes constrained, so this is
left as it stands.
