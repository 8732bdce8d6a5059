Run 27: DRC windows
===================

Sign-off's drc cuts release 4.0's die (132.732 x 82.89 um) into 126 windows
of 9.481 x 9.21 um, 14 columns by 9 rows, and runs the kit's deck on 36 of
them, drawn anew for each ``--seed``. The release run drew 36, and 17
further seeds, each in a run of its own with its own folder, drew 78 more:

.. code-block:: text

   signoff run signoff/pacg_wide.toml --only drc --seed SEED -j 2 --out build/signoff/wide_drc_SEED

To pick seeds, runs with about 160 seeds (501 to 665) were started and
stopped as soon as their window files were written, which shows a seed's
draw; the draws of two counted runs (527 and 535) equalled their probes'.
Those stopped runs checked nothing and are not counted. The 17 seeds below
were picked from their draws, most new windows first. A window's place is
read from the via shapes of its file (``drc/windowN.gds``), which cover the
window and 0.6 um around it, and each counted run's windows were read from
its own files. Column and row count from the die's south-west corner.

Results
-------

114 of the 126 windows were checked, and the deck found no marker outside
the rules that stock blocks break (0 in every run). Every run passed. The
stock markers are the lines of each run's ``violations.txt``.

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
     - 30,376
     - 562 s
   * - seed 527
     - 36
     - 26
     - 62
     - 0
     - 30,143
     - 879 s
   * - seed 535
     - 36
     - 16
     - 78
     - 0
     - 29,496
     - 869 s
   * - seed 541
     - 36
     - 10
     - 88
     - 0
     - 29,302
     - 814 s
   * - seed 503
     - 36
     - 5
     - 93
     - 0
     - 30,244
     - 827 s
   * - seed 622
     - 36
     - 4
     - 97
     - 0
     - 29,533
     - 800 s
   * - seed 522
     - 36
     - 3
     - 100
     - 0
     - 28,894
     - 880 s
   * - seed 532
     - 36
     - 3
     - 103
     - 0
     - 28,715
     - 841 s
   * - seed 504
     - 36
     - 2
     - 105
     - 0
     - 29,360
     - 872 s
   * - seed 502
     - 36
     - 1
     - 106
     - 0
     - 30,555
     - 813 s
   * - seed 507
     - 36
     - 1
     - 107
     - 0
     - 29,969
     - 733 s
   * - seed 515
     - 36
     - 1
     - 108
     - 0
     - 30,902
     - 753 s
   * - seed 530
     - 36
     - 1
     - 109
     - 0
     - 29,086
     - 737 s
   * - seed 536
     - 36
     - 1
     - 110
     - 0
     - 30,259
     - 723 s
   * - seed 563
     - 36
     - 1
     - 111
     - 0
     - 29,999
     - 700 s
   * - seed 586
     - 36
     - 1
     - 112
     - 0
     - 30,013
     - 713 s
   * - seed 597
     - 36
     - 1
     - 113
     - 0
     - 30,466
     - 708 s
   * - seed 660
     - 35
     - 1
     - 114
     - 0
     - 29,416
     - 708 s

The stock markers fall in 15 rules, none on an implant layer: GATE.S.1,
LIG.LISD.S.7, LIG.S.4-5, LIG.SDT.S.8, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5,
V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2. No run
marked ``VT.AUX.2``, the deck's one rule on the implant layers.

Windows not drawn
-----------------

The draw favours windows with more shapes, and none of the 160 seeds drew
these 12, which lie over the SRAMs. The macros have no layout in the kit and
stand in the GDS as empty cells, so these windows hold the SRAM grid's M5
straps, the core grid's M6 to M9 straps and signal wires over the macros, and
at most a few dozen standard cells where a window reaches into a channel.
Places in um, with the share that a macro covers and each layer's share of
the window, from ``build/wide/swap/backend/final.def`` and ``final.gds``:

.. list-table::
   :header-rows: 1

   * - Window (column:row)
     - x, y
     - Macro, cells
     - Layers
   * - 2:2
     - 19.0 to 28.4, 18.4 to 27.6
     - 89%, 13 standard cells
     - M5 16%, M6 23%, M7 5%, M8 61%, M9 27%, M1 to M4 up to 3%
   * - 2:4
     - 19.0 to 28.4, 36.8 to 46.0
     - 100%, no cell
     - M5 14%, M6 23%, M7 4%, M8 56%, M9 27%
   * - 6:2
     - 56.9 to 66.4, 18.4 to 27.6
     - 89%, 12 standard cells
     - M5 12%, M6 26%, M7 4%, M8 61%, M9 27%, M1 to M4 up to 4%
   * - 6:3, 6:4, 6:5
     - 56.9 to 66.4, 27.6 to 55.3
     - 100%, no cell
     - M5 11%, M6 14 to 26%, M7 4%, M8 56 to 64%, M9 27%
   * - 9:2
     - 85.3 to 94.8, 18.4 to 27.6
     - 89%, 11 standard cells
     - M5 10%, M6 21%, M7 2%, M8 61%, M9 34%, M1 to M4 up to 3%
   * - 9:4
     - 85.3 to 94.8, 36.8 to 46.0
     - 100%, no cell
     - M5 10%, M6 21%, M7 2%, M8 56%, M9 34%
   * - 12:3, 12:4, 12:5
     - 113.8 to 123.3, 27.6 to 55.3
     - 88%, 31 to 51 standard cells in the channel's east edge
     - M5 11%, M6 7 to 13%, M7 3%, M8 56 to 64%, M9 34%, M1 to M4 1%
   * - 13:2
     - 123.3 to 132.7, 18.4 to 27.6
     - 79%, no standard cell, 79 fill and tap cells
     - M5 9%, M6 5%, M7 2%, M8 46%, M9 17%

The same straps and vias stand over the macros in the drawn windows that
reach into the band, such as 2:5, 9:3 and 13:3 to 13:6, whose runs passed.
These 12 windows were not checked by the deck.

The release run is the run with ``--release`` on the tree of ``dc9cead``,
whose window files were read for its draw. The seeded runs ran two or three
at a time beside other runs, at 700 to 880 s each.
