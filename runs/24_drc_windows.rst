Run 24: DRC windows drawn by further seeds
==========================================

Sign-off's drc cuts release 3.0's die (132.732 x 82.89 um) into 126 windows
of 9.481 x 9.21 um, 14 columns by 9 rows, and runs the deck on 36 of them,
drawn anew for each ``--seed``. The release run drew 36, the same as the
run with ``--record``. To check the rest of run 24's GDS, the drc ran again
with 25 further seeds, each in a run of its own with its own folder:

.. code-block:: text

   signoff run signoff/pacg_compact.toml --only drc --seed SEED -j 3 --out build/signoff/compact_drc_SEED

The draw favours windows with more shapes, so the windows over the SRAM black
boxes and the empty corners come up rarely. To pick seeds, runs with 289
seeds (101 to 356, 371 to 381, 411 to 421 and 451 to 461) were started and
stopped as soon as their window files were written, which shows a seed's
draw. Those stopped runs checked nothing
and are not counted. The seeds below were chosen from those draws to reach
every window that they reach, the first four by the most new windows and the
rest by an exact search for the fewest runs. A window's place is read from
the via shapes of its file (``drc/windowN.gds``), which cover the window and
0.6 um around it, and each counted run's windows were read from its own
files.

Results
-------

The release run and 25 seeds drew all 126 windows, and the deck found no
marker outside the rules that stock blocks break (0 in every run). Every
run passed. The stock markers are the lines of each run's
``violations.txt``, or the release run's note.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows drawn
     - New windows
     - Drawn so far
     - Markers outside the stock rules
     - Stock markers
     - Time
   * - release run (no seed)
     - 36
     - 36
     - 36
     - 0
     - 28,740
     - 585 s (in the release run)
   * - seed 132
     - 36
     - 29
     - 65
     - 0
     - 29,242
     - 610 s
   * - seed 138
     - 36
     - 14
     - 79
     - 0
     - 29,607
     - 615 s
   * - seed 140
     - 36
     - 8
     - 87
     - 0
     - 29,362
     - 583 s
   * - seed 121
     - 36
     - 6
     - 93
     - 0
     - 29,173
     - 612 s
   * - seed 101
     - 36
     - 3
     - 96
     - 0
     - 29,383
     - 504 s
   * - seed 102
     - 36
     - 3
     - 99
     - 0
     - 30,134
     - 657 s
   * - seed 105
     - 36
     - 2
     - 101
     - 0
     - 28,481
     - 696 s
   * - seed 112
     - 36
     - 1
     - 102
     - 0
     - 29,572
     - 621 s
   * - seed 118
     - 36
     - 2
     - 104
     - 0
     - 30,497
     - 513 s
   * - seed 173
     - 36
     - 3
     - 107
     - 0
     - 27,556
     - 624 s
   * - seed 217
     - 36
     - 1
     - 108
     - 0
     - 30,001
     - 727 s
   * - seed 226
     - 36
     - 1
     - 109
     - 0
     - 29,316
     - 651 s
   * - seed 230
     - 36
     - 2
     - 111
     - 0
     - 29,689
     - 512 s
   * - seed 231
     - 36
     - 1
     - 112
     - 0
     - 28,802
     - 653 s
   * - seed 233
     - 36
     - 1
     - 113
     - 0
     - 30,395
     - 741 s
   * - seed 246
     - 36
     - 2
     - 115
     - 0
     - 29,071
     - 637 s
   * - seed 250
     - 36
     - 1
     - 116
     - 0
     - 29,251
     - 505 s
   * - seed 252
     - 36
     - 1
     - 117
     - 0
     - 29,902
     - 669 s
   * - seed 256
     - 36
     - 2
     - 119
     - 0
     - 29,263
     - 702 s
   * - seed 268
     - 36
     - 2
     - 121
     - 0
     - 29,304
     - 618 s
   * - seed 274
     - 36
     - 1
     - 122
     - 0
     - 28,992
     - 582 s
   * - seed 276
     - 36
     - 1
     - 123
     - 0
     - 28,903
     - 566 s
   * - seed 301
     - 36
     - 1
     - 124
     - 0
     - 28,706
     - 588 s
   * - seed 322
     - 36
     - 1
     - 125
     - 0
     - 29,218
     - 510 s
   * - seed 458
     - 36
     - 1
     - 126
     - 0
     - 29,341
     - 525 s

The runs of the first four seeds shared the machine with the release run's
last checks and with the sampling, most of the rest with the fresh clone's
``make signoff``, so their times are not those of a quiet machine.

The last window drawn, by seed 458, is the north-east corner of the die
(column 13, row 8, x 123.25 to 132.73 um, y 73.68 to 82.89 um), which holds
2,272 filler cells, 45 tap cells, 2 logic cells and the ``dfe_phase[13]`` pin
by run 24's DEF. It came up in one of the 289 sampled draws. Seed 322 drew
the other rarest one, the south end of the west SRAM (column 0, row 2).
