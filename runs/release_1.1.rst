Release 1.1
===========

Release 1.1 is the 16-lane block built from the RTL in which ``LANES`` also works at 8 (run release-1.1).
At 16 lanes that RTL synthesizes to a netlist byte-identical to the frozen RTL's (484dadc), and the equivalence checker proved the two equal register by register (run record Sixteen lanes against the frozen RTL).
The layout flow therefore rebuilt the layout of release 1.0, and every layout and timing figure of release-1 stands.

Same layout
-----------

The clean checkout of the recording run rebuilt the layout from an empty ``build/``:

======================= ================================== ==================================
file                    release 1.1 (clean checkout)       release 1.0 layout, rebuilt today
======================= ================================== ==================================
``dpd_engine.def``      f14d4ce40afe5265e69374277bcd3cfc   f14d4ce40afe5265e69374277bcd3cfc
``dpd_engine.v``        340a98d072cc1f32d438f63e44d04b84   340a98d072cc1f32d438f63e44d04b84
``dpd_engine.gds``      305fcc679a103e5653735f7cfc764600   e6b9c206810b56ecac694849131b0d2e
======================= ================================== ==================================

The two GDS files have the same size and the same records; only the date stamps of the library header (one ``BGNLIB`` record) and of the 199 structures (``BGNSTR``) differ, which a record-by-record comparison of the two streams showed.
Sign-off's rebuilt check found the five committed views equal to the new build, so ``views/`` is unchanged, and ``make closure-reports`` on the new sign-off parasitics gave the same twenty worst paths with the same slacks (run record Worst paths of release-1).
The integration notes, whose port clock table, drop and power split were measured on release-1, hold for release 1.1 unchanged.

What was run
------------

========================================================== ==================================================================
command                                                    result
========================================================== ==================================================================
``make frozen-equiv``                                      netlists byte-identical; proved equal register by register (exit 0)
``make signoff SIGNOFF_FLAGS=--record``, clean checkout    at bdf070c: SIGNOFF PASS, 30 passed, frozen, antenna, levels and record not applicable; own checks passed; wrote a ``runs/signoff.csv`` equal to the committed one; 76 minutes beside other runs
``signoff run signoff/dpd_engine.toml --release``          at bdf070c, in the same checkout after the recording run: SIGNOFF PASS, 31 passed, record among them, frozen, antenna and levels not applicable; nothing open in either pending list; 36 minutes
``make signoff``, clean checkout, ``build/`` empty         at 281341a (the testbench at both lane counts, the records so far): SIGNOFF PASS, 31 passed, lock and record among them; own checks passed; the same DEF and netlist as above; 55 minutes beside two DRC runs
``.ci/run``, clean checkout, empty HOME                    passed (exit 0) at 281341a in 24 minutes: function checks at 16 lanes, the bench at 8 lanes, the unit benches at both, the flow through detailed routing, the early sign-off, the equivalence proof and the scan shift
``make closure-reports``                                   same worst paths as release-1; clock arrivals for the README
DRC with further seeds (2 to 11)                           every run PASS; see below
========================================================== ==================================================================

A few lines of the recording run (``build/so/full`` of the clean checkout):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 968 s
   PASS  lvs          7 of 7 items passed, 1173 s
   PASS  clocks       16 of 16 items passed, 2667 s
   PASS  ir           2 of 2 items passed, 3698 s
   PASS  mutants      2 of 2 items passed, 3739 s
   PASS  drc          3 of 3 items passed, 3794 s
           note: 372272 markers lie in 16 rules that stock blocks break too, and are not judged
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_engine: 30 passed; not applicable: frozen, antenna, levels, record

The figures are those of release-1 (``runs/release11_signoff.json``): setup +35.5 ps at SS, hold +8.7 ps at FF, clock skew 35.3 ps, port skew 22.0 ps, drop 2.64% on VDD and 2.87% on VSS, power 66.1 mW, 75,944 placed cells.
Only the coverage figures moved with the RTL's text, from 99.840% to 99.841% of lines and from 99.502% to 99.504% of branches.
The own checks printed the lines of release 1.0 again (SLVT 4.6%, M7 straps 24.7%, M6 13.0%, insertion 216.9 to 319.9 ps, utilisation 66.6%, 16 chains shifted with no mismatch).

DRC coverage
------------

The drc check runs the flow's KLayout deck on a sample of the die's 570 windows of about 10 um (30 columns by 19 rows of 9.72 x 9.61 um), 114 a run, drawn by ``--seed``.
Each run's ``drc`` folder holds one clip a window, and ``scripts/drc_windows.py`` names the window of each clip from the extents of its layers (it fails on a clip it cannot place, and was seen to fail on an empty run folder and on a clip with a single shape).
We ran the drc check alone (``--only drc``, each with its own ``--out``) with further seeds, one or two at a time beside the other runs, and counted the windows of the whole runs too:

============ ======== =========== ======= ============= ========= ==========
run          seed     windows     new     covered       verdict   time (s)
============ ======== =========== ======= ============= ========= ==========
drc-2        2        114         114     114 (20.0%)   PASS      1,705
drc-3        3        114         63      177 (31.1%)   PASS      1,680
drc-4        4        114         36      213 (37.4%)   PASS      2,022
drc-6        6        114         28      241 (42.3%)   PASS      1,801
release-1.1  default  114         16      257 (45.1%)   PASS      3,794
drc-5        5        114         8       265 (46.5%)   PASS      1,463
drc-7        7        114         8       273 (47.9%)   PASS      1,321
clean        default  114         0       273 (47.9%)   PASS      in the whole run
drc-8        8        114         17      290 (50.9%)   PASS      1,436
drc-9        9        114         5       295 (51.8%)   PASS      1,439
drc-10       10       114         9       304 (53.3%)   PASS      1,507
drc-11       11       114         6       310 (54.4%)   PASS      1,490
============ ======== =========== ======= ============= ========= ==========

Every run passed: the GDS held to the database (no wire, via, pin or cell missing or different), 258 rules ran, and no marker fell outside the classes that stock blocks break too.
No marker had to be fixed.

Eleven draws (seeds 2 to 11 and the default one of the whole runs) ran on 310 distinct windows, 54.4% of the die's 570, so the target of 95% was not reached, and more seeds would not reach it soon.
The draw favours windows with standard cells: 273 windows hold the origin of a logic cell and 297 lie over the macros with only routing and straps above them (``scripts/drc_windows.py`` counts both from the DEF).
The eleven draws covered 250 of the 273 and 60 of the 297, and the last six seeds added 8, 8, 17, 5, 9 and 6 windows.
Seeds 4 to 7 had also been started once before, only to read their draws, and stopped before the deck ran; their full runs above drew the same windows.
The windows over the macros, where the M5 to M7 routing and the strap vias cross the SRAMs, are therefore the least sampled part of the die, and the coverage that the sign-off command reaches there is not known to be enough.
A window is named from its clip's geometry, not from a list that the command writes, so each run's 114 clips were checked to name 114 distinct windows; a first version of the script, which weighed the two edges of a tile apart, named two clips of drc-9 as one window and placed a few clips of earlier runs one tile off (270 windows after drc-7 instead of 273), and the counts above are from the corrected one.
The map of the windows covered (north up, ``#`` covered):

.. code-block:: text

   .######.......#.##############
   ..##..#.......################
   .###....#....#.###############
   ..##..#.......################
   ..##..#...#.....#.############
   .###......#.....##############
   .###.....#......##############
   ..###..#...##...##############
   #.##.###.#.###################
   ..#.##########################
   .....#####.###.######....##.##
   ....#####....#..#.....#....###
   .#.######.....#...........#.##
   ....#####..##......#........##
   .....#####.....##....#.#..#.##
   ..#.####..##........##.....###
   .#.#####..#..#......#......###
   ....####..#.#.......##.....###
   ......##..#...#......#.....###

What stays unchecked
--------------------

* DRC ran on 310 of the die's 570 windows over eleven draws, 250 of the 273 windows with logic cells and 60 of the 297 over the macros; the other 260 windows were not checked.
* LVS compares each pin of each instance; the insides of cells and macros are not traced.
* The SRAMs are the kit's fakeram models, typical only. Their slow and fast views are scaled by this project, so every timing and power figure through them is an estimate.
* The block was timed alone, not flat in a chip top.
* The eight-lane variant has no layout; it was placed once as a trial and checked at function and logic level (run record Eight-lane variant).
* Five mutants survive at both lane counts that no port can observe, argued in the testbench notes.
