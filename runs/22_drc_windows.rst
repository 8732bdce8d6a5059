Run 22: DRC windows drawn by further seeds
==========================================

Sign-off's drc cuts release 2.0's die (147.852 x 93.15 um) into 150 windows
of 9.857 x 9.315 um, 15 columns by 10 rows, and runs the deck on 36 of them,
drawn anew for each ``--seed``. The release run drew 36. To check more of run
22's GDS, the drc ran again with 18 further seeds, each in a run of its own
with its own folder:

.. code-block:: text

   signoff run signoff/pacg_1200.toml --only drc --seed SEED -j 3 --out build/signoff/grade_drc_SEED

The draw differs from run 17's for the same seed, so run 17's seeds were not
reused. To pick seeds, runs with 76 seeds between 1 and 84 were started and
stopped as soon as their window files were written (about a minute each),
which shows a seed's draw. Those stopped runs checked nothing and are not
counted. These 76 draws and the release run's together cover 127 windows, and the seeds below were chosen to
cover them with the fewest runs. The windows of each counted run were read
from its window files (``drc/windowN.gds``).

Results
-------

The release run and 18 seeds drew 127 of the 150 windows, and the deck found
no marker outside the rules that stock blocks break (0 in every run). Every
run passed. The stock markers are the lines of each run's
``violations.txt``; for the first four seeds they were not kept before the
run's folder was cleared.

.. list-table::
   :header-rows: 1

   * - Map
     - Run
     - Windows drawn
     - New windows
     - Drawn so far
     - Markers outside the stock rules
     - Stock markers
     - Time
   * - A
     - release run (no seed)
     - 36
     - 36
     - 36
     - 0
     - 29,916
     - 982 s (in the release run)
   * - B
     - seed 28
     - 36
     - 27
     - 63
     - 0
     - not kept
     - 642 s
   * - C
     - seed 7
     - 36
     - 20
     - 83
     - 0
     - not kept
     - 643 s
   * - D
     - seed 12
     - 36
     - 11
     - 94
     - 0
     - not kept
     - 551 s
   * - E
     - seed 37
     - 36
     - 9
     - 103
     - 0
     - not kept
     - 575 s
   * - F
     - seed 31
     - 35
     - 4
     - 107
     - 0
     - 29,644
     - 614 s
   * - G
     - seed 14
     - 36
     - 5
     - 112
     - 0
     - 30,238
     - 687 s
   * - H
     - seed 22
     - 36
     - 2
     - 114
     - 0
     - 29,061
     - 696 s
   * - I
     - seed 19
     - 36
     - 3
     - 117
     - 0
     - 30,198
     - 662 s
   * - J
     - seed 9
     - 36
     - 1
     - 118
     - 0
     - 30,415
     - 736 s
   * - K
     - seed 4
     - 36
     - 1
     - 119
     - 0
     - not kept
     - 743 s
   * - L
     - seed 34
     - 36
     - 1
     - 120
     - 0
     - 29,985
     - 614 s
   * - M
     - seed 25
     - 36
     - 1
     - 121
     - 0
     - 30,309
     - 614 s
   * - N
     - seed 49
     - 36
     - 1
     - 122
     - 0
     - 29,507
     - 686 s
   * - O
     - seed 46
     - 35
     - 1
     - 123
     - 0
     - 29,710
     - 675 s
   * - P
     - seed 57
     - 36
     - 1
     - 124
     - 0
     - 28,830
     - 535 s
   * - Q
     - seed 61
     - 36
     - 1
     - 125
     - 0
     - 29,521
     - 551 s
   * - R
     - seed 62
     - 36
     - 1
     - 126
     - 0
     - 29,755
     - 520 s
   * - S
     - seed 63
     - 36
     - 1
     - 127
     - 0
     - 29,458
     - 526 s

Coverage
--------

The map gives, for each window, the run that drew it first, and a dot for a
window that no run drew. Row 0 is the south edge and column 0 the west edge.

.. code-block:: text

            0  1  2  3  4  5  6  7  8  9 10 11 12 13 14
   row 9  B  C  C  A  B  B  B  G  C  A  A  A  E  A  .
   row 8  E  F  A  A  A  C  A  B  A  B  A  A  C  E  O
   row 7  I  C  A  A  C  A  B  G  C  B  A  A  E  D  .
   row 6  .  C  C  B  .  A  B  E  C  A  H  .  G  B  .
   row 5  .  Q  D  .  A  B  D  .  D  B  E  .  D  S  C
   row 4  .  L  F  .  D  B  F  .  B  G  F  .  E  M  .
   row 3  K  .  B  .  C  A  B  .  A  E  C  .  B  .  P
   row 2  .  .  I  A  D  A  B  A  A  E  A  A  B  B  R
   row 1  N  .  I  J  A  D  A  C  G  A  C  B  C  B  H
   row 0  B  A  C  D  B  A  B  C  D  A  C  A  D  A  B

Windows not drawn
-----------------

23 windows came up in no run and in none of the 77 draws seen, so they are
unchecked:

* 18 lie mostly over the SRAMs, which are black boxes in the GDS (71% to 85%
  of the window): columns 0, 3, 7 and 11 of rows 3 to 6 where a macro covers
  them (0.4, 0.5, 0.6, 3.3, 3.4, 3.5, 4.6, 7.3, 7.4, 7.5, 11.3, 11.4, 11.5,
  11.6), and 14.4 and 14.6 over the east AM-PM macro. Their standard cells
  are in the strips beside the macros.
* 0.2 (18% SRAM) and 14.7 (25% SRAM), at the south-west and north-east ends
  of the outer macros.
* 1.1, 1.2 and 1.3, in the south-west between x = 9.9 and 19.7 um and
  y = 9.3 and 37.3 um, 13.3 in the channel of the east SRAM pair, and 14.9 at
  the north-east corner. These hold standard cells and no SRAM.
