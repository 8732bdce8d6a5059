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

Windows not drawn by these seeds
--------------------------------

23 windows came up in no run and in none of the 77 draws seen. The seeds past
84 below checked all of them:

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

Seeds past 84
-------------

The five windows of standard cells left undrawn (1.1, 1.2, 1.3, 13.3 and
14.9) and the 18 mostly over SRAMs were sought among 200 more seeds, 85 to
284, each started and stopped once its window files were written, as above.
A window's place was read from its file: the grid cell that holds the shapes
smaller than 2 um, within 0.7 um of its edges. Read so from seed 28's files,
the draw held all 27 windows that map B credits to it. The 200 draws reached
all 23 windows. A search over every combination of the draws that reach them
found none of fewer than 16 seeds that covers all 23, and these 16 were run
in full, each with its own folder
(``build/signoff/grade_drc_SEED``), the five standard-cell windows first:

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
   * - a
     - seed 121
     - 36
     - 1.1, 3.4
     - 129
     - 0
     - 30,379
     - 654 s
   * - b
     - seed 89
     - 36
     - 1.2
     - 130
     - 0
     - 30,641
     - 682 s
   * - c
     - seed 143
     - 36
     - 0.2, 1.3
     - 132
     - 0
     - 30,488
     - 645 s
   * - d
     - seed 97
     - 36
     - 13.3
     - 133
     - 0
     - 31,057
     - 663 s
   * - e
     - seed 245
     - 36
     - 14.9
     - 134
     - 0
     - 30,356
     - 662 s
   * - f
     - seed 91
     - 36
     - 3.3, 7.3
     - 136
     - 0
     - 29,867
     - 566 s
   * - g
     - seed 203
     - 36
     - 4.6, 14.6
     - 138
     - 0
     - 28,697
     - 549 s
   * - h
     - seed 255
     - 36
     - 14.4, 14.7
     - 140
     - 0
     - 30,676
     - 612 s
   * - i
     - seed 177
     - 36
     - 3.5, 11.4
     - 142
     - 0
     - 29,033
     - 606 s
   * - j
     - seed 102
     - 36
     - 11.3
     - 143
     - 0
     - 30,462
     - 561 s
   * - k
     - seed 128
     - 36
     - 7.5
     - 144
     - 0
     - 29,881
     - 554 s
   * - l
     - seed 110
     - 36
     - 0.4, 0.6
     - 146
     - 0
     - 30,147
     - 548 s
   * - m
     - seed 135
     - 36
     - 11.5
     - 147
     - 0
     - 30,014
     - 569 s
   * - n
     - seed 265
     - 36
     - 7.4
     - 148
     - 0
     - 29,596
     - 465 s
   * - o
     - seed 156
     - 36
     - 11.6
     - 149
     - 0
     - 28,943
     - 463 s
   * - p
     - seed 207
     - 36
     - 0.5
     - 150
     - 0
     - 29,672
     - 592 s

Each counted run's windows were read from its own window files, and equalled
the sampled draw of its seed. Every run passed, and the deck found no marker
outside the rules that stock blocks break.

With these runs all 150 windows of run 22's GDS have been checked. Over the
23 windows above, map letters in lower case give the seed that drew each
first:

.. code-block:: text

            0  1  2  3  4  5  6  7  8  9 10 11 12 13 14
   row 9  B  C  C  A  B  B  B  G  C  A  A  A  E  A  e
   row 8  E  F  A  A  A  C  A  B  A  B  A  A  C  E  O
   row 7  I  C  A  A  C  A  B  G  C  B  A  A  E  D  h
   row 6  l  C  C  B  g  A  B  E  C  A  H  o  G  B  g
   row 5  p  Q  D  i  A  B  D  k  D  B  E  m  D  S  C
   row 4  l  L  F  a  D  B  F  n  B  G  F  i  E  M  h
   row 3  K  c  B  f  C  A  B  f  A  E  C  j  B  d  P
   row 2  c  b  I  A  D  A  B  A  A  E  A  A  B  B  R
   row 1  N  a  I  J  A  D  A  C  G  A  C  B  C  B  H
   row 0  B  A  C  D  B  A  B  C  D  A  C  A  D  A  B
