SRAM corner views, hold repair and the release layout
=====================================================

frozen-4 passed sign-off with the SRAMs timed from their typical view and a 10% derate, and with 13,834 hold buffers, 16% of its placed cells.
These runs give the SRAMs slow and fast views, take the hold buffers down at their causes and end in the layout released as 1.0 (run release-1).
Runs closure-1 to closure-5 were taken through detailed routing under their own names (``VARIANT=c1`` to ``c5``), and release-1 is the same flow as closure-4 under the default variant, through GDS and sign-off.
The two gave the same 3,136 hold buffers in the same classes.

SRAM views
----------

The views are made at build time from the typical one (Chomutov-DPD specification, section SRAM timing views).
The table gives the worst slack of the SRAM paths by macro group, at SS for setup and at FF for hold, on the global-route estimate of each layout.
frozen-4 is timed as it was signed off, with the typical view and 10% derate; closure-1 is the same flow with the new views; release-1 adds the fixes below.

===== ============ ============ ============ ============ ============ ============
group read setup at SS (ps)                  write hold at FF (ps)
----- -------------------------------------- --------------------------------------
..    frozen-4     closure-1    release-1    frozen-4     closure-1    release-1
===== ============ ============ ============ ============ ============ ============
FR    +333.6       +195.2       +167.5       +25.8        +39.7        +13.1
HR    +283.1       +288.2       +292.0       +28.1        +19.2        +19.9
CB    +206.5       +41.8        +102.5       +19.4        +17.5        +17.9
CD    +316.5       +258.0       +248.7       +31.7        +24.5        +15.9
PC    +342.2       +176.4       +206.9       +15.2        +16.6        +14.2
FL    +312.4       +192.8       +182.0       +20.0        +31.4        +21.2
===== ============ ============ ============ ============ ============ ============

The slow view takes 130 ps off every read path (348 ps from clock to output instead of 218 ps).
No SRAM path fails, and the tightest, a coarse box read at SS, keeps 102 ps in release-1.
Write setup at SS and read hold at FF keep at least 80 ps and 68 ps in release-1.
On sign-off's parasitics the SRAM paths of release-1 are no worse than +141.2 ps (CB read setup at SS), +133.4 ps (PC write setup at SS), +78.9 ps (PC read hold at FF) and +11.5 ps (PC write hold at FF).
Every figure through the SRAMs stays an estimate, because the views are scaled from a typical model that was never characterized.

SRAM clocks
-----------

In closure-1 hold repair padded 705 SRAM inputs of the CB and PC macros, and the worst setup path of the layout (+3.5 ps) ran from a coarse box register through ten hold buffers into an SRAM that had 154 ps of hold slack once routed.
The SRAM clock buffer of each macro whose pin faces a channel without rows had been placed 20 to 58 um from the pin.
A BUFx4 drove that wire, and the global-route estimate gave it 176 ps where the routed layout gave 88 ps, so repair saw the SRAM clock 90 ps late.

* closure-2 drives the SRAM clock with a BUFx12f. Hold buffers at SRAM inputs fell from 705 to 18.
* The hook measured each SRAM's delay with its buffer still unplaced beside the pin, and the buffers then moved up to 58 um. closure-3 legalises the buffers before any delay is measured.
* The SRAM taps load the tree nets above the registers. In closure-2 they moved the median register 44 ps later while the SRAM clocks stayed where the hook had aimed them, so the SRAMs ran 80 to 195 ps ahead of the registers instead of 40. closure-4 takes the aim again in every round.

In release-1 the SRAM clocks arrive at 214.7 to 270.8 ps at SS on sign-off's parasitics, 18 to 74 ps ahead of the median register.

Hold buffers
------------

Three causes gave the 13,834 hold buffers of frozen-4, and each was taken in turn.

Scan order.
The chains were stitched by location after the first global placement, before the tree existed, and 9,602 neighbour pairs hung on different leaf nets.
Those inputs were padded with 10,410 hold buffers.
``flow/scan_reorder.tcl`` now runs after the tree is built and the SRAM clocks are hung, and orders each chain's flops by leaf net, keeping its members, length and ends.
Links between leaf groups prefer leaves under one tree buffer or clock gate, and a link of 50 um or more gets a buffer.
Leaf changes fell to 1,415, the scan wire from 60.5 to 52.0 mm, and the hold buffers on scan inputs to 311.
A pair on one leaf needs no padding: SDFHx1 gives 30 to 34 ps from clock to QN at FF, and the SI hold constraint is at most 6.7 ps, which leaves about 15 ps after the 5% derate and the 8 ps uncertainty.
The equivalence proof and the shift simulation of every chain pass on the reordered netlist (sign-off equiv and ``make scan-sim`` on release-1, 16 chains and 1,024 bits with no mismatch).

Hold margin.
The flow repaired hold to 14 ps, because sign-off had read hold 3.3 ps below the flow's own figure on base-5.
We compared the hold slack of every register and SRAM input at FF, as global routing estimated it and as the routed layout extracts (``make hold-estimates``).
On closure-2, the endpoints that repair left below 12 ps lost at most 4.4 ps from the estimate to the extraction (1% of them more than 1.6 ps, median +0.5 ps), and on release-1 at most 0.8 ps.
Other differences between the flow's view and sign-off's were looked for and found small or gone:

* SRAM arcs: both now read the corner views with the same 5% derates.
* Fast-corner RC: ASAP7 has one rule set, which both extractions use with the same cut resistances.
* Extraction: the router's own extraction gives net capacitances about 18% above sign-off's (median over all nets of frozen-4), and it read the worst hold 1.5 ps lower. It is pessimistic, so the flow's post-route figure is a lower bound.
* Uncertainty: one SDC for both, 8 ps.
* Port budgets: in a session with both corners loaded, the mean clock arrival takes one reference register for both, which in closure-2 lay 17 ps from the FF mean. Sign-off takes a register at each corner's mean. Only port paths see this, and the flow's view of them is the stricter one at FF.

The margin is now 9 ps, which leaves 5 ps at sign-off after the largest loss seen.
With the fixes in place the loss shrank to 0.8 ps, so closure-5 tried a margin of 6 ps.
It took 3,272 hold buffers against 3,136 and lost 14 ps of setup, so the buffers that remain pad real shortfalls rather than the margin, and the margin stays at 9 ps.

Clock spread.
Sign-off read 45.5 ps of clock skew on frozen-4, against the tree builder's aim of 20 ps, and insertion delays of 218 to 318 ps.
The late end was the census5 window registers behind their clock gate (319 ps mean at SS, 400 registers) and the free-running registers of the half-resolution line buffers (315 ps mean), both at the far north-west of the root.
The SRAM clock pins set the early end (218 to 296 ps).
In release-1 the registers arrive at 277.6 to 315.1 ps, with the gated registers at 277.6 to 299.5 ps; sign-off reads 35.3 ps of clock skew and 22.0 ps of port skew at SS.
The late end is now a group of free-running registers in the middle of the die, the aggregation's SRAM write data and up-path minimum tree and the fine cost's difference registers at x 142 to 160 um, y 86 to 97 um (314.6 to 315.1 ps), and the gated branches no longer set it.
The spread does drive the functional hold buffers: the 1,674 register inputs that still take one have a capture clock 10 to 47 ps later than their launch clock at FF (median 27 ps, late against early arrival, derates included), and their paths hold one or two cells.

Remaining hold buffers
----------------------

``make closure-reports`` classifies every hold buffer by the pins that its chain pads, on release-1:

============================================ =======
class                                        buffers
============================================ =======
scan inputs (SI)                             311
SRAM inputs (FR 9, CB 17, PC 21, FL 2)       49
pixel and APB port inputs                    213
registers in ``u_sgm``                       1,141
registers in ``u_fine_cost``                 501
registers in ``u_census7``                   262
registers in ``u_select``                    190
registers in ``u_coarse_box``                180
registers in ``u_intake``                    99
registers elsewhere                          190
all                                          3,136
============================================ =======

The register classes are short paths (one or two cells) into flops whose clock arrives later than the launching flop's: shift registers of the census windows and cost history, and the lane operands of the aggregation.
Port inputs are padded because the pixel input registers arrive 20 ps after the mean clock arrival from which the budgets count, with 0 ps of hold outside.

Before and after
----------------

=================================== ============== ==============
figure                              frozen-4       release-1
=================================== ============== ==============
hold buffers                        13,834         3,136
placed cells (no fill, taps)        86,217         75,944
standard-cell area (um2)            13,682         12,820
routed utilisation                  69.3%          67.6%
power at SS (mW)                    66.1           66.1
setup at SS (ps)                    +18.3          +35.5
hold at FF (ps)                     +10.8          +8.7
port skew (ps)                      31.7           22.0
clock skew (ps)                     45.5           35.3
=================================== ============== ==============

frozen-4's timing was with the typical SRAM view and release-1's with the corner views, so the setup figures are not like for like.

Runs
----

=========== ======================================================== ========= ======= ==========
run         change                                                   hold bufs setup   hold
=========== ======================================================== ========= ======= ==========
frozen-4    as signed off (rebuilt at 819c231, the same layout)      13,834    +18.3   +10.8
closure-1   SRAM slow and fast views, no 10% derate                  14,950    +3.5    +10.2
closure-2   BUFx12f SRAM clock buffers, hold margin 9 ps             12,208    +20.9   +0.6
closure-3   SRAM buffers legalised first, taps from propagated times 11,775    -12.2   +3.5
closure-4   aim taken each round, scan order by clock leaf           3,136     +29.2   +8.8
release-1   closure-4 under the default variant, through sign-off    3,136     +35.5   +8.7
closure-5   closure-4 with a hold margin of 6 ps                     3,272     +15.1   +5.5
=========== ======================================================== ========= ======= ==========

Setup and hold of frozen-4 and release-1 are sign-off's.
Those of closure-1 to closure-5 come from the flow's routed slack check (``flow/route_slack.tcl``), which loads both corners in one session and reads the router's own extraction.
Its hold of closure-2 (+0.6 ps) is an output hold of ``out_data[2]`` against the shared reference register; one corner alone with the same extraction gave +6.3 ps at the registers.
closure-3 missed setup by 12.2 ps from ``out_ready`` into the output FIFO count, with the mean clock arrival moved by the SRAM taps; closure-4 met it.
