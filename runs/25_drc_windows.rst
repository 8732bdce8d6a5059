Run 25: DRC windows
===================

Sign-off's drc cuts release 3.1's die (132.732 x 82.89 um) into 126 windows
of 9.481 x 9.21 um, 14 columns by 9 rows, and runs the kit's deck on 36 of
them, drawn anew for each ``--seed``. Release 3.1 puts cells of different
flavors side by side in every row, so every window was checked: the release
run drew 36, and 24 further seeds, each in a run of its own with its own
folder, drew the rest:

.. code-block:: text

   signoff run signoff/pacg_leakage.toml --only drc --seed SEED -j 3 --out build/signoff/leakage_drc_SEED

The draw favours windows with more shapes, and release 3.1's GDS has fewer
implant shapes than release 3.0's, so release 3.0's seeds do not draw the
same windows. To pick seeds, runs with 109 seeds (103 to 186, 191 to 200, and
release 3.0's seeds from 217 to 458) were started and stopped as soon as their window
files were written, which shows a seed's draw. Those stopped runs checked
nothing and are not counted. The 24 seeds below were picked from those draws
to reach every window that the release run leaves, most new windows first. A
window's place is read from the via shapes of its file
(``drc/windowN.gds``), which cover the window and 0.6 um around it, and each
counted run's windows were read from its own files.

Results
-------

The release run and 24 seeds drew all 126 windows, and the deck found no
marker outside the rules that stock blocks break (0 in every run). Every run
passed. The stock markers are the lines of each run's ``violations.txt``, or
the release run's note.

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
     - 1179 s (in the release run)
   * - seed 132
     - 36
     - 29
     - 65
     - 0
     - 29,242
     - 549 s
   * - seed 179
     - 36
     - 15
     - 80
     - 0
     - 29,733
     - 524 s
   * - seed 322
     - 36
     - 9
     - 89
     - 0
     - 29,218
     - 520 s
   * - seed 113
     - 36
     - 7
     - 96
     - 0
     - 28,979
     - 504 s
   * - seed 173
     - 36
     - 5
     - 101
     - 0
     - 27,556
     - 498 s
   * - seed 246
     - 36
     - 3
     - 104
     - 0
     - 29,071
     - 499 s
   * - seed 268
     - 36
     - 3
     - 107
     - 0
     - 29,304
     - 482 s
   * - seed 103
     - 36
     - 2
     - 109
     - 0
     - 30,167
     - 521 s
   * - seed 105
     - 36
     - 2
     - 111
     - 0
     - 28,481
     - 457 s
   * - seed 112
     - 36
     - 1
     - 112
     - 0
     - 29,572
     - 498 s
   * - seed 117
     - 36
     - 1
     - 113
     - 0
     - 28,927
     - 508 s
   * - seed 118
     - 36
     - 1
     - 114
     - 0
     - 30,497
     - 516 s
   * - seed 120
     - 36
     - 1
     - 115
     - 0
     - 27,607
     - 468 s
   * - seed 138
     - 36
     - 1
     - 116
     - 0
     - 29,607
     - 510 s
   * - seed 140
     - 36
     - 1
     - 117
     - 0
     - 29,362
     - 494 s
   * - seed 191
     - 36
     - 1
     - 118
     - 0
     - 29,189
     - 492 s
   * - seed 217
     - 36
     - 1
     - 119
     - 0
     - 30,001
     - 513 s
   * - seed 230
     - 36
     - 1
     - 120
     - 0
     - 29,689
     - 472 s
   * - seed 233
     - 36
     - 1
     - 121
     - 0
     - 30,395
     - 497 s
   * - seed 252
     - 36
     - 1
     - 122
     - 0
     - 29,902
     - 485 s
   * - seed 274
     - 36
     - 1
     - 123
     - 0
     - 28,992
     - 470 s
   * - seed 276
     - 36
     - 1
     - 124
     - 0
     - 28,903
     - 474 s
   * - seed 301
     - 36
     - 1
     - 125
     - 0
     - 28,706
     - 508 s
   * - seed 458
     - 36
     - 1
     - 126
     - 0
     - 29,341
     - 476 s

The stock markers fall in the same 15 rules in every run, none of them on an
implant layer. Over the 24 seeded runs they count:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
   * - ``V7.M8.AUX.2``
     - 199,024
   * - ``V4.M5.AUX.2``
     - 194,991
   * - ``V5.M6.AUX.2``
     - 119,946
   * - ``V2.M3.AUX.2``
     - 89,681
   * - ``LIG.S.4-5``
     - 39,116
   * - ``M1.S.2``
     - 39,085
   * - ``M4.S.5``
     - 13,664
   * - ``M5.S.5``
     - 3,458
   * - ``LIG.LISD.S.7``
     - 906
   * - ``GATE.S.1``
     - 686
   * - ``V1.S.4``
     - 584
   * - ``V0.S.1``
     - 546
   * - ``M4.S.3``
     - 438
   * - ``M4.S.4``
     - 264
   * - ``LIG.SDT.S.8``
     - 52

The kit's deck has one rule on the implant layers, ``VT.AUX.2`` (the LVT and
SLVT layers never overlap), and no width or space rule for them, so an LVT
or SLVT cell alone between RVT cells is legal. No run marked ``VT.AUX.2``.

The release run is the run with ``--release`` on the tree of ``b04015b``,
whose window files were read for its draw. An earlier release run on the
same layout drew the same 36 windows with the same figures. The seeded runs
ran four at a time beside other runs, at 457 to 549 s each.
