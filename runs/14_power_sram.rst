Run 14: power by group and the SRAM timing budget of run 13
============================================================

Sign-off gives one power figure for the block (43.4 mW on the workload at
TT) and times every SRAM path on the kit's typical-only view. This run splits
that power by group at TT and SS, and turns the SRAM slacks into the figures
that a real memory view must meet. It changes nothing in the layout. Both
analyses ran on the routed database of layout run 13, copied unchanged, with
the scripts at ``267908c``:

* ``make power-groups`` (``build/backend/power/power_tt.rpt`` and
  ``power_ss.rpt``), and ``make power-groups-fails``, which fails as it should,
* ``make sram-budget`` (``build/backend/sram/budget.rpt``), and
  ``make sram-budget-fails``, which fails as it should on each of its three
  planted reports.

Activity
--------

The bench's workload run (``+test=workload``) was simulated on the routed
netlist with the cell models, and passed with 4.0 samples a cycle. Every net
of the block was dumped, about 27,700 nets over 22,673.8 ns, and each net's
activity goes to every pin on it, so all 100,281 pins have activity from the
run and none is left to a default. Parasitics are those of the block alone,
as sign-off extracts it.

Two windows are read from the same dump:

* The whole run, as sign-off takes it. Most of it is spent loading the tables
  and coefficients over APB, with the datapath idle.
* The steady stream, from the first to the last output group of the 6,000
  samples (17,294.2 to 22,627.3 ns, as the bench prints them). This is the
  power while transmitting.

Power by group
--------------

Power in mW. Clock tree is the buffers and clock gates on the clock nets.
Registers include their own clock pins. The SRAM row is what the kit's view
gives, and the drop analysis adds 1.5 mW to each SRAM on top of it.

.. list-table:: TT (0.70 V, 25 C)
   :header-rows: 1

   * - Group
     - Internal, steady
     - Switching, steady
     - Leakage, steady
     - Total, steady
     - Total, whole run
   * - Clock tree
     - 1.106
     - 1.919
     - 0.001
     - 3.026
     - 1.464
   * - Registers
     - 7.114
     - 1.270
     - 0.011
     - 8.395
     - 2.974
   * - Combinational logic
     - 3.049
     - 3.849
     - 0.050
     - 6.948
     - 1.765
   * - SRAMs, view
     - 24.207
     - 0.037
     - 1.031
     - 25.275
     - 25.254
   * - Total
     - 35.476
     - 7.074
     - 1.093
     - 43.644
     - 31.456
   * - With 1.5 mW added to each SRAM
     -
     -
     -
     - 55.644
     - 43.456

.. list-table:: SS (0.63 V, 100 C)
   :header-rows: 1

   * - Group
     - Internal, steady
     - Switching, steady
     - Leakage, steady
     - Total, steady
     - Total, whole run
   * - Clock tree
     - 0.898
     - 1.495
     - 0.009
     - 2.401
     - 1.175
   * - Registers
     - 5.887
     - 0.982
     - 0.100
     - 6.969
     - 2.536
   * - Combinational logic
     - 2.977
     - 2.963
     - 0.369
     - 6.309
     - 1.872
   * - SRAMs, view
     - 24.207
     - 0.036
     - 1.031
     - 25.274
     - 25.254
   * - Total
     - 33.969
     - 5.476
     - 1.509
     - 40.953
     - 30.836
   * - With 1.5 mW added to each SRAM
     -
     -
     -
     - 52.953
     - 42.836

The whole run at TT with the SRAM addition gives 43.456 mW, against
sign-off's 43.390 mW on the same layout, so the two activities agree to
0.2%. Over the whole run the standard cells leak 0.53 mW at SS and 0.07 mW at TT.
The SRAM view is typical only and has the same figures at both corners.

Only registers keep their RTL names in the flat netlist, so the report also
sums them by unit:

.. code-block:: text

   registers by unit (TT, steady stream)  registers   total_mW
   g_phase[*].u_branch                         1504      2.567
   g_quarter[*].u_output                        768      1.925
   u_phase_delay                                505      1.196
   g_phase[*].u_pair                            508      1.119
   u_input                                      146      0.423

Over the whole run the output registers lead with 1.023 mW, because they are
left ungated and are clocked through the idle time too.

Where power recovery should start
---------------------------------

The SRAM view is 58% of the steady power at TT, and 24.2 mW of its 25.3 mW is
the clock pin's internal energy (1.345 pJ on each edge of every cycle, eight
macros), whether ``ce_in`` is high or not. That figure belongs to the kit's
placeholder memory and to no real one, so recovery on the SRAMs waits for
real views. If those also draw power on a disabled clock, gating each SRAM
clock with its chip enable is the first step, and it needs an RTL change.

Of the 18.4 mW of logic in the steady stream, registers take 8.4 mW, mostly
internal power, and the branch multiplier registers, the output registers and
the phase delay line lead. Combinational logic takes 6.9 mW and the clock tree
3.0 mW. Leakage is small at either corner, so swapping threshold flavours
would save little here.

SRAM timing
-----------

The budget and its table are in the integration notes, section SRAM timing
budget. The worst slacks over the eight macros, from the budget report:

.. code-block:: text

   class         SS setup slack FF hold slack view setup view hold largest setup at SS largest hold at FF
   address                488.9          32.7       50.0      50.0               538.9               82.7
   write_data             371.3          27.4       50.0      50.0               421.3               77.4
   write_enable           529.9          22.7       50.0      50.0               579.9               72.7
   chip_enable            511.7          18.6       50.0      50.0               561.7               68.6

   read data: SS setup slack 467.7 ps, FF hold slack 197.8 ps
     view clock-to-output 218.0 ps, timed at SS 239.8 ps (derate 1.10), at FF 196.2 ps

Each slack is the lower of the block alone and the block with the top's wires
on the reserved tracks. The two never differ by more than 15 ps on an SRAM
pin. The 10% derate scales the clock-to-output arc only. Setup and hold are
timed at the view's 50 ps.

Not checked
-----------

* Both analyses rest on the typical-only SRAM view, so every SRAM figure here
  is an estimate, and the SRAM power is the placeholder's.
* Glitches are not counted, since the simulation has no delays.
* The workload covers transmit with predistortion and rotation on. Idle power
  after the stream, and the other bench runs, were not analysed.
* The whole sign-off run was not repeated, and the layout did not change.
