Run 17: DRC windows drawn by further seeds
==========================================

Sign-off's drc cuts the die of 147.852 x 93.15 um into 150 windows of about
10 um (15 columns of 9.857 um by 10 rows of 9.315 um) and runs the deck on 36
of them, drawn anew for each ``--seed``. The release run drew 36. To check
the rest of run 17's GDS, the drc ran again with further seeds, each in a run
of its own:

.. code-block:: text

   signoff run signoff/pacg.toml --only drc --seed SEED -j 4 --out build/signoff/drc_seed_SEED

The windows of each run were read from the window files that it writes
(``drc/windowN.gds``): the shapes of each file lie in one cell of the grid,
with a margin of about 0.6 um. Seeds were picked to add windows that earlier
runs had not drawn. To find them, runs were started and stopped as soon as
their window files were written, which shows a seed's draw in about 90
seconds. Those stopped runs checked nothing, and only the runs in the table
below count.

Results
-------

38 runs drew 148 of the 150 windows, and the deck found no marker outside
the rules that stock blocks break (0 in all). Every run passed. The
stock markers differ from run to run with the windows drawn. Seed 0 draws
the same windows as a run without a seed.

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
     - 18,562
     - 856 s
   * - seed 52
     - 36
     - 20
     - 56
     - 0
     - 18,796
     - 631 s
   * - seed 3
     - 36
     - 14
     - 70
     - 0
     - 20,002
     - 725 s
   * - seed 32
     - 36
     - 11
     - 81
     - 0
     - 20,273
     - 705 s
   * - seed 34
     - 36
     - 11
     - 92
     - 0
     - 18,647
     - 663 s
   * - seed 9
     - 36
     - 8
     - 100
     - 0
     - 19,049
     - 604 s
   * - seed 19
     - 36
     - 4
     - 104
     - 0
     - 19,062
     - 600 s
   * - seed 12
     - 36
     - 4
     - 108
     - 0
     - 18,546
     - 532 s
   * - seed 28
     - 36
     - 5
     - 113
     - 0
     - 18,539
     - 517 s
   * - seed 7
     - 36
     - 3
     - 116
     - 0
     - 18,990
     - 551 s
   * - seed 49
     - 36
     - 2
     - 118
     - 0
     - 19,698
     - 617 s
   * - seed 0
     - 36
     - 0
     - 118
     - 0
     - 18,562
     - 1026 s
   * - seed 46
     - 36
     - 2
     - 120
     - 0
     - 18,849
     - 1038 s
   * - seed 4
     - 36
     - 1
     - 121
     - 0
     - 19,974
     - 744 s
   * - seed 15
     - 36
     - 1
     - 122
     - 0
     - 19,129
     - 722 s
   * - seed 203
     - 36
     - 1
     - 123
     - 0
     - 18,901
     - 735 s
   * - seed 16
     - 36
     - 1
     - 124
     - 0
     - 19,037
     - 722 s
   * - seed 26
     - 36
     - 1
     - 125
     - 0
     - 20,110
     - 782 s
   * - seed 204
     - 36
     - 2
     - 127
     - 0
     - 20,003
     - 778 s
   * - seed 43
     - 36
     - 1
     - 128
     - 0
     - 18,815
     - 765 s
   * - seed 53
     - 36
     - 1
     - 129
     - 0
     - 20,526
     - 828 s
   * - seed 207
     - 36
     - 1
     - 130
     - 0
     - 18,971
     - 708 s
   * - seed 58
     - 36
     - 1
     - 131
     - 0
     - 18,640
     - 706 s
   * - seed 226
     - 36
     - 2
     - 133
     - 0
     - 18,930
     - 718 s
   * - seed 216
     - 36
     - 1
     - 134
     - 0
     - 19,960
     - 686 s
   * - seed 220
     - 36
     - 1
     - 135
     - 0
     - 19,836
     - 665 s
   * - seed 229
     - 36
     - 1
     - 136
     - 0
     - 19,876
     - 693 s
   * - seed 240
     - 36
     - 2
     - 138
     - 0
     - 19,258
     - 660 s
   * - seed 245
     - 36
     - 1
     - 139
     - 0
     - 20,050
     - 718 s
   * - seed 251
     - 36
     - 1
     - 140
     - 0
     - 18,818
     - 662 s
   * - seed 273
     - 36
     - 1
     - 141
     - 0
     - 18,909
     - 679 s
   * - seed 276
     - 36
     - 1
     - 142
     - 0
     - 19,431
     - 699 s
   * - seed 283
     - 36
     - 1
     - 143
     - 0
     - 19,430
     - 686 s
   * - seed 289
     - 36
     - 1
     - 144
     - 0
     - 19,873
     - 654 s
   * - seed 292
     - 36
     - 1
     - 145
     - 0
     - 18,565
     - 769 s
   * - seed 307
     - 36
     - 1
     - 146
     - 0
     - 19,770
     - 750 s
   * - seed 371
     - 36
     - 1
     - 147
     - 0
     - 18,790
     - 620 s
   * - seed 383
     - 36
     - 1
     - 148
     - 0
     - 19,300
     - 625 s

Coverage
--------

The map gives, for each window, the run that drew it first, and a dot for a
window that no run drew. Row 0 is the south edge and column 0 the west edge.

.. code-block:: text

            0  1  2  3  4  5  6  7  8  9 10 11 12 13 14
   row 9   I  b  D  A  E  C  D  D  E  A  B  A  B  A  c
   row 8   B  E  A  A  A  C  A  B  A  C  A  A  C  T  M
   row 7   G  C  A  A  E  A  F  B  B  B  A  A  C  H  Y
   row 6   .  A  F  I  M  A  B  g  B  A  V  b  F  I  P
   row 5   Q  A  H  Z  D  C  D  R  B  C  B  j  B  D  J
   row 4   l  U  E  W  H  H  B  a  E  F  K  S  E  .  S
   row 3   N  X  I  X  J  A  I  f  A  F  J  k  G  A  h
   row 2   O  e  A  A  F  A  B  A  B  B  A  A  B  C  i
   row 1   K  d  G  F  A  D  C  E  F  A  E  C  C  G  E
   row 0   B  A  B  D  C  A  D  E  B  A  D  A  C  A  D

   A release run (no seed), B seed 52, C seed 3, D seed 32, E seed 34, F seed 9, G seed 19, H seed 12, I seed 28, J seed 7, K seed 49, L seed 0, M seed 46, N seed 4, O seed 15, P seed 203, Q seed 16, R seed 26, S seed 204, T seed 43, U seed 53, V seed 207, W seed 58, X seed 226, Y seed 216, Z seed 220, a seed 229, b seed 240, c seed 245, d seed 251, e seed 273, f seed 276, g seed 283, h seed 289, i seed 292, j seed 307, k seed 371, l seed 383

Not drawn
---------

Two windows were never drawn: column 13 of row 4, in the channel of the
easternmost SRAM pair, and column 0 of row 6, over the westernmost AM-AM
macro. Sign-off's draw is not even. Windows along the north and south edges
came up in most draws, while those over the SRAM band came up rarely, and
these two in none of the 491 draws whose windows were looked at (38 of them
whole runs). No run checked them, so the deck's rules there are open until a
seed that draws them has run.
