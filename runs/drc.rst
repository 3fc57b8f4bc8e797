DRC over every window
=====================

Sign-off's DRC splits the die's bounding box into a grid of 19 by 25
windows of about 10 um (9.686 by 9.806 um) and runs the deck on a fifth of
them, 95, drawn by the seed. 367 of the 475 windows hold part of the L; the
other 108 lie inside the notch and are never drawn. The whole sign-off runs
use the default draw. Further draws ran as ``signoff run signoff/ccu.toml
--only drc --seed N -j 4``, each with its own ``--out``, two or three at a
time, on the GDS of the closure run, which KLayout's
layout comparison finds equal to the release 1.0.1 GDS (the two differ only
in their time stamps).

Which windows a draw checked is read from the clips it writes:
``scripts/drc_windows.py locate`` places each ``windowN.gds`` in the grid
cell that meets the most of its shapes, and where the clip is gone, places
the window by its markers. On the 285 windows of the first five draws, which
kept both, the two ways agreed on every window. A count of small shapes
alone, tried first, put clips inside the SRAMs into the window beside the
macro. Six windows of seeds 14, 26 and 44 had neither clip nor marker
left, and a second start of the same draw, stopped once its clips were
written, placed them.

Choice of seeds
---------------

Each seed from 6 to 45 was started once and stopped once its 95 clips were
written, about 3 minutes each, to read its draw. Seeds were then run whole
in the order that added the most windows not yet checked, until every window
that some draw reached had been checked: 26 seeds besides the default draw
and seeds 2 to 5, 30 whole draws in all. The draws kept returning to the
same windows. The default draw and seeds 2 to 45, 45 draws, together reach
322 of the 367 windows of the L, and the other 45 were drawn by none of
them.

Runs
----

.. list-table::
   :header-rows: 1

   * - seed
     - run
     - seconds (-j 4)
     - markers judged
     - windows of the L first checked
     - windows of the L checked so far
   * - default
     - whole sign-off run of 1395a3a
     - 1065
     - 0
     - 95
     - 95
   * - 2
     - before this issue
     - 1382
     - 0
     - 54
     - 149
   * - 3
     - before this issue
     - 1340
     - 0
     - 34
     - 183
   * - 4
     - before this issue
     - 1374
     - 0
     - 22
     - 205
   * - 5
     - before this issue
     - 1361
     - 0
     - 20
     - 225
   * - 44
     - this issue
     - 1073
     - 0
     - 19
     - 244
   * - 40
     - this issue
     - 1077
     - 0
     - 13
     - 257
   * - 14
     - this issue
     - 1535
     - 0
     - 11
     - 268
   * - 26
     - this issue
     - 1623
     - 0
     - 8
     - 276
   * - 16
     - this issue
     - 1032
     - 0
     - 5
     - 281
   * - 6
     - this issue
     - 1032
     - 0
     - 4
     - 285
   * - 19
     - this issue
     - 1067
     - 0
     - 4
     - 289
   * - 10
     - this issue
     - 1126
     - 0
     - 3
     - 292
   * - 15
     - this issue
     - 1208
     - 0
     - 3
     - 295
   * - 22
     - this issue
     - 1239
     - 0
     - 2
     - 297
   * - 9
     - this issue
     - 1218
     - 0
     - 2
     - 299
   * - 11
     - this issue
     - 1279
     - 0
     - 2
     - 301
   * - 41
     - this issue
     - 1250
     - 0
     - 3
     - 304
   * - 25
     - this issue
     - 1271
     - 0
     - 2
     - 306
   * - 27
     - this issue
     - 1279
     - 0
     - 3
     - 309
   * - 35
     - this issue
     - 1244
     - 0
     - 2
     - 311
   * - 34
     - this issue
     - 1291
     - 0
     - 2
     - 313
   * - 13
     - this issue
     - 1264
     - 0
     - 1
     - 314
   * - 24
     - this issue
     - 1199
     - 0
     - 1
     - 315
   * - 28
     - this issue
     - 1251
     - 0
     - 1
     - 316
   * - 31
     - this issue
     - 1155
     - 0
     - 1
     - 317
   * - 32
     - this issue
     - 1175
     - 0
     - 1
     - 318
   * - 33
     - this issue
     - 1156
     - 0
     - 1
     - 319
   * - 36
     - this issue
     - 1135
     - 0
     - 1
     - 320
   * - 39
     - this issue
     - 1116
     - 0
     - 1
     - 321
   * - 45
     - this issue
     - 1125
     - 0
     - 1
     - 322

The 26 further draws took 1,032 to 1,623 s each at four threads, two or
three at a time, several of them beside the release run. Every one of the 30
draws passed, with 0 markers in the rules that are judged. The markers in
the rules that stock blocks break too, 53,907 to 58,606 a draw, are counted
by sign-off and not judged.

No draw found a marker beyond the rules that stock blocks break too, so
nothing was changed in the layout and the GDS stands as released.

Windows never checked
---------------------

The 45 windows of the L that none of the 45 draws reached are listed by
column and row of the grid (column 0 at the west edge, row 0 at the south
edge), as ``scripts/drc_windows.py cover`` prints them:

.. code-block:: text

   2,0 3,1 3,2 3,3 3,4 3,5 4,0 4,3 5,0 5,1 5,3 5,4 5,5 5,6 5,8 6,3 6,7 7,3
   7,6 8,4 8,24 13,4 13,6 13,9 14,4 14,5 14,7 14,8 14,10 15,3 16,7 17,0 17,2
   17,8 17,9 17,10 18,0 18,1 18,2 18,4 18,5 18,6 18,7 18,9 18,10

26 of them lie mostly inside an SRAM (the in-flight SRAMs in columns 2 to 7,
the tile banks in columns 13 to 18), and most of the rest in the channels
between the SRAMs and below the tile banks. By the routed DEF they hold
19,988 fill, tap and decap cells and 85 logic cells in all, the logic in
six of them, so the draws appear to pass over windows without logic. Their
metal is checked only where a drawn window's clip reaches into them.

Not checked
-----------

- The windows above.
- Markers in the rules that stock blocks also break are counted by sign-off
  and not judged. They were not read.
- The window of a draw is located from its contents, not read from the
  sign-off tool, whose placement of clips is not documented.
