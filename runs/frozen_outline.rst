Frozen outline, supply grid, SRAM clocks and hold
=================================================

Runs frozen-1 to frozen-4 took the frozen RTL (synthesis unchanged since base-2: 66,781 cells, 9,869 um2 of cells and 22,823 um2 of macros) onto the outline fixed at RTL freeze.
Each run took about three minutes from the synthesized netlist to GDS on eight cores, and a second run of frozen-4 from the floorplan gave the same DEF.

Outline
-------

At 62% of cells and macros over the core, the 32,692 um2 ask for 52,729 um2.
At 1.6:1 that is 290.5 x 181.5 um, which we round to whole sites and rows.

=========================== =============================== ===========================================
item                        value                           derivation
=========================== =============================== ===========================================
core                        290.52 x 181.44 um              5,380 sites of 0.054 um, 672 rows of 0.27 um
core area                   52,712 um2                      62.0% taken by synthesized cells and macros
die                         291.60 x 182.52 um (1.598:1)    core plus 0.54 um on every side
macro channels              13.50 um                        12 um of flops plus two 0.54 um halos, on the site grid
fine cost area              29.48 um                        south row width less macros (175.56 um), five channels and the 18 um output stage
north row                   ends at x = 161.34 um           HR column, 20 um census area, CB pairs
centre band                 12.34 um (85.10 to 97.44 um)    core height less two stacked 84.54 um columns
pixel pins                  west edge, y = 85.64 to 96.90   band less the halos
north pins                  x = 161.88 um to the east end   clock at the first free track east of the north row
=========================== =============================== ===========================================

The channels shrank from 15.12 to 13.50 um so that the fine cost unit keeps a strip of almost 30 um under the south row.
The placement check now takes the band limit from ``CENTRE_BAND_MIN`` (12 um) in ``flow/config.mk``.
Utilisation at placement is 66.5%, above the 62.0% of the synthesized netlist, because the scan flops are larger than the plain ones and placement adds port and repair buffers.
The check keeps its range of 58 to 70%.

Congestion on M6 and M7
~~~~~~~~~~~~~~~~~~~~~~~

The trial route on the placed cells of frozen-4 (``make congestion``) used 32.1% of M6 and 25.1% of M7 and left 293 tracks of overflow, 235 of them on M3, 16 on M6 and 5 on M7.
The floorplan report counts the M6 tracks that nets inside a macro row need to cross a macro against those the straps leave:

======= ========== ======== ========
layer   row        needed   left
======= ========== ======== ========
M6      south      401      1,148
M6      north      560      1,149
M7      south      225      3,207
M7      north      13       1,895
======= ========== ======== ========

The narrower band moved east-west traffic onto M6 over the north row, as expected, but every row keeps half of its M6 tracks free.
The congestion map of the trial route is ``runs/frozen_congestion.png``.

Static drop
-----------

The chip top feeds the block only at the north and south ends of the M7 straps, so the current of the whole height runs north and south to the die edges.
With the base grid the drop in sign-off was 4.55% on base-3, worst in the macro-free north-east.

We estimate the drop in the layout tool on the routed database (``make ir-estimate``, ``flow/ir_estimate.tcl``) with the same end feed, a toggle rate of 5% and the SRAM powers of the specification.
This gives about 80 mW against the 67 mW of the sign-off workload, and reads 1.4 times the sign-off figure away from local faults (frozen-2: 3.99% against 2.85% on VSS).

=========== =============================================== ============ ============ ===================
run         grid (core M5, macro M5, M7 pitch)              estimate     sign-off     note
=========== =============================================== ============ ============ ===================
base-5      0.12 um / 5.4, 0.504 um / 2.4, 6.4 um           6.61%        4.55%        sign-off of base-3
frozen-1    0.504 um / 5.4, 0.504 um / 2.4, 6.0 um          5.06%        not run
frozen-2    0.984 um / 5.4, 0.792 um / 2.4, 5.8 um          10.42%       4.72%        one rail without via
frozen-3    as frozen-2, rows cut 0.81 um from macros       4.04%        not run
frozen-4    0.6 um / 2.7, 0.792 um / 2.4, 5.8 um            3.76%        2.61%
=========== =============================================== ============ ============ ===================

Doubling the width of the core M5 straps gained less than the figures of the layers suggest, because most of the south half is macros, where only the macro grid carries current north and south.
Wider macro straps and a denser core M5 both paid.
M7 takes 24.7% of its tracks at a 5.8 um pitch and is already at its widest width, so it could not grow.
We left M6 at 13% of its tracks, because it carries the east-west traffic across the macro rows, and a wider M6 gained only 0.1 point in the estimate.

In frozen-2 the last row below the north CB macros had a rail with no via up to the straps, which the core grid stops at the macro halo.
Sign-off read 4.72% on VDD there, at ``clkbuf_leaf_2_clk`` (80.78, 97.47).
The rows now stop 0.81 um from the macros, and the estimate of frozen-3 has no such point.

The denser core M5 costs signal tracks: the trial route of frozen-4 found 16% less M5 capacity than that of frozen-3, and its M3 overflow rose from 159 to 235 tracks.
Global route after the tree still left every gcell edge with free tracks.

Pixel input registers
---------------------

frozen-2 missed setup by 79.8 ps from ``hr_stripe[1]`` to ``u_intake.u_coarse.ibuf_stripe[1]``.
The placer had put that register at (248.8, 175.8), next to the intake logic that reads it and 250 um from its pin, and the wire took 160 ps.
A hook before the first global placement (``flow/port_regions.tcl``) now holds the 48 first registers of both pixel streams to the west 40 um of the centre band.
frozen-3 and frozen-4 met setup.

SRAM clocks
-----------

The SRAM clock pins arrived 20 to 100 ps after the registers in base-5, because the tap of each SRAM buffer was chosen by its own arrival with a flat 20 ps for the wire and buffer.
The wire from a far tap added 50 to 100 ps.
The tap is now chosen again after the first choice, with the delay from tap to pin that the timer measured for that SRAM, for up to four rounds.

In frozen-4 the 23 SRAM clock pins arrive at 234 to 268 ps at SS against an aim of 248 ps, 40 ps ahead of the median register (288 ps).
After the tree, hold buffers fed 22 SRAM pins, against 461 in base-5.
Most hold buffers now pad the scan paths into ``SI`` (5,388 pins, against 3,383 in base-5 at the lower margin), because neighbours in a chain often hang on different leaves of the tree.

Hold
----

Sign-off read hold 1.3 ps on base-5, 3.3 ps below the flow's own figure.
We raised the hold margin of the flow from 10 to 18 ps in frozen-1, which took 17,400 hold buffers, and settled on 14 ps (13,800 buffers in frozen-4).

The slack runs of the CI session and the ECO script used to time the routed database without its extraction, because the timer sees an extraction only when asked for it.
They now extract for the timer, and the hand-off views read their own SPEF back before the timing models are written.

Figures
-------

====================================== ============ ============ ============ ============
figure                                 frozen-1     frozen-2     frozen-3     frozen-4
====================================== ============ ============ ============ ============
setup WNS at SS, flow (ps)             +38.6        -79.8        +12.1        +10.8
hold WNS at FF, flow (ps)              +14.7        -1.7         +8.7         +9.4
hold margin of the flow (ps)           18           12           12           14
hold buffers                           17,362       13,144       10,565       13,834
gcell edges over adjusted capacity     145          457          432          275
router violations                      0            2            0            0
standard-cell area (um2)               13,937       13,624       13,387       13,682
drop estimate, worst rail              5.06%        10.42%       4.04%        3.76%
====================================== ============ ============ ============ ============

Sign-off of slack and electrical on frozen-4 (``--only``) gave setup +18.3 ps at SS and hold +10.8 ps at FF.
The whole sign-off of frozen-4 is in ``frozen_signoff.rst``.
