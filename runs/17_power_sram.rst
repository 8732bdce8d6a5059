Run 17: power by group and the SRAM timing budget
=================================================

Sign-off gives one power figure for the block (43.4 mW on the workload at
TT) and times every SRAM path on the kit's typical-only view. This run splits
that power by group at TT and SS, and turns the SRAM slacks into the figures
that a real memory view must meet. It changes nothing in the layout. Both
analyses ran on the routed database of layout run 17 (built at ``5bf6654``),
with the scripts of that commit. They were first written and run on layout
run 13, and the figures below replace that run's:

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
activity goes to every pin on it, so all 101,423 pins have activity from the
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
     - 2.163
     - 2.066
     - 0.002
     - 4.231
     - 1.997
   * - Registers
     - 7.103
     - 1.281
     - 0.011
     - 8.395
     - 2.971
   * - Combinational logic
     - 3.180
     - 3.870
     - 0.050
     - 7.100
     - 1.804
   * - SRAMs, view
     - 24.207
     - 0.037
     - 1.031
     - 25.275
     - 25.254
   * - Total
     - 36.653
     - 7.254
     - 1.094
     - 45.001
     - 32.027
   * - With 1.5 mW added to each SRAM
     -
     -
     -
     - 57.001
     - 44.027

.. list-table:: SS (0.63 V, 100 C)
   :header-rows: 1

   * - Group
     - Internal, steady
     - Switching, steady
     - Leakage, steady
     - Total, steady
     - Total, whole run
   * - Clock tree
     - 1.775
     - 1.608
     - 0.016
     - 3.399
     - 1.621
   * - Registers
     - 5.859
     - 0.992
     - 0.101
     - 6.951
     - 2.526
   * - Combinational logic
     - 3.089
     - 2.979
     - 0.371
     - 6.439
     - 1.905
   * - SRAMs, view
     - 24.207
     - 0.036
     - 1.031
     - 25.274
     - 25.254
   * - Total
     - 34.931
     - 5.614
     - 1.519
     - 42.063
     - 31.305
   * - With 1.5 mW added to each SRAM
     -
     -
     -
     - 54.063
     - 43.305

The whole run at TT with the SRAM addition gives 44.027 mW, against
sign-off's 43.96 mW on the same layout, so the two agree to 0.2%. Over the whole run the standard
cells leak 0.54 mW at SS and 0.07 mW at TT.
The SRAM view is typical only and has the same figures at both corners.

Only registers keep their RTL names in the flat netlist, so the report also
sums them by unit:

.. code-block:: text

   registers by unit (TT, steady stream)  registers   total_mW
   g_phase[*].u_branch                       1504      2.568
   g_quarter[*].u_output                      768      1.934
   u_phase_delay                              505      1.194
   g_phase[*].u_pair                          508      1.113
   u_input                                    146      0.422

Over the whole run the output registers lead with 1.024 mW, because they are
left ungated and are clocked through the idle time too.

Where power recovery should start
---------------------------------

The SRAM view is 56% of the steady power at TT, and 24.2 mW of its 25.3 mW is
the clock pin's internal energy (1.345 pJ on each edge of every cycle, eight
macros), whether ``ce_in`` is high or not. That figure belongs to the kit's
placeholder memory and to no real one, so recovery on the SRAMs waits for
real views. If those also draw power on a disabled clock, gating each SRAM
clock with its chip enable is the first step, and it needs an RTL change.

Of the 19.7 mW of logic in the steady stream, registers take 8.4 mW, mostly
internal power, and the branch multiplier registers, the output registers and
the phase delay line lead. Combinational logic takes 7.1 mW and the clock tree
4.2 mW. The clock tree took 3.0 mW in run 13. The planned tree of ``BUFx16f``
and ``BUFx12`` cells at a 25 ps edge costs the difference, so smaller leaf
buffers are the next place to look once insertion has margin to give. Leakage is small at either corner, so swapping threshold flavours
would save little here.

SRAM timing
-----------

The budget and its table are in the integration notes, section SRAM timing
budget. The worst slacks over the eight macros, from the budget report:

.. code-block:: text

   class         SS setup slack FF hold slack view setup view hold largest setup at SS largest hold at FF
   address                452.9          32.0       50.0      50.0               502.9               82.0
   write_data             319.8          31.7       50.0      50.0               369.8               81.7
   write_enable           457.7          37.4       50.0      50.0               507.7               87.4
   chip_enable            484.3          16.5       50.0      50.0               534.3               66.5

   read data: SS setup slack 460.6 ps, FF hold slack 198.2 ps
     view clock-to-output 218.0 ps, timed at SS 239.8 ps (derate 1.10), at FF 196.2 ps

Each slack is the lower of the block alone and the block with the top's wires
on the reserved tracks. The 10% derate scales the clock-to-output arc only. Setup and hold are
timed at the view's 50 ps.

Not checked
-----------

* Both analyses rest on the typical-only SRAM view, so every SRAM figure here
  is an estimate, and the SRAM power is the placeholder's.
* Glitches are not counted, since the simulation has no delays.
* The workload covers transmit with predistortion and rotation on. Idle power
  after the stream, and the other bench runs, were not analysed.
* The analyses change nothing in the layout.
* A first pass on run 17 read run 13's extraction of the block alone, which a
  merge of the make rules had left as their input. The figures here are from
  the repeat on run 17's own extraction (``build/backend/reserved/final``).
