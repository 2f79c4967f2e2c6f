Compact derivative (release 3.0)
================================

The compact derivative is a new layout of the release 1.2 function at 1.45 GHz in the 266.06 x 182.52 um slot of the cost-down chip (architecture, section Compact derivative; Chomutov-DPD specification, section Compact derivative; design review, cases 35 to 39).
This record gives what was run for it, with what result, and what was not run.
Timing is at SS in ``func`` with the product's constraints (``constraints/func.sdc``: 689.6 ps, 20.7 ps setup and 8 ps hold uncertainty, the 5% derates and the port budgets), hold at FF.
"Global route" figures are the flow's own at that stage, "stage report" figures are ``flow/stage_report.tcl`` on a saved stage with the router's extraction, "own estimate" is ``flow/ir_estimate.tcl``, and "sign-off" figures are the sign-off command's.
Every figure that crosses an SRAM, and every power and drop figure, rests on the SRAM views scaled from a typical-only model and is an estimate.

Sources and constraints
-----------------------

The derivative builds from the grade's sources: ``make 1g6-sources`` makes the ECO 1 copy of the RTL with ``eco/grade_1g6.patch`` applied in ``build/1g6/src``, which holds the release 1.2 function cycle for cycle.
``rtl/``, ``eco/eco1.patch`` and the grade's patch are unchanged, and the derivative needed no patch of its own, because its layouts met setup at global route without an RTL change.
``design-compact.json`` reads those sources at the 689.6 ps clock, the flow runs as the variant ``compact`` with ``flow/config_compact.mk`` (make targets in ``mk/compact.mk``), and the product's ``constraints/func.sdc`` is the one place that sets the period for the flow, for sign-off (``signoff/dpd_engine_compact.toml``) and for the hand-off SDC.
Sign-off counts 67,081 synthesized cells, 20,421 of them registers.
``make compact-equiv`` proved release 3.0's routed netlist equal to its synthesized sources (EQUIVALENT, exit 0).

Floorplan
---------

Release 1.2's south row (175.6 um of macros, five 13.5 um channels, the fine cost area and the output stage) does not fit a 264.98 um core (design review, case 35).
``flow/macro_place_compact.tcl`` finds every macro by its master and wrapper path and places:

* South row, from the west: FR even (MY), a channel, FR odd (R0), the fine cost area (30.24 um), the three PC pairs (MY, channel, R0), and the FL stacks (MY, channel, R0), which end at the east core edge (265.48 um).
* North row: the HR stack, the coarse census (20 um), the CB pairs as in release 1.2, then CD (MY) against the last CB, so that its pin edge faces east, then 77.28 um of free area and the output stage's 18 um at the east core edge.

CD is written by the coarse pass and read by the fine cost, so it sits at the west end of the north row's free area, where both reach it over the band, rather than at the east edge.
The channels have no rows, as in the product, so the cells fill the fine cost area, the band and the north row's free areas.
Placed area by region on the placed layout (``scripts/region_density.py``, run cmp-2; the product's release 2.0 layout beside it):

=========================== ========== =========== ======= ====================
region                      area (um2) cells (um2) density release 2.0 density
=========================== ========== =========== ======= ====================
fine cost area (south)      2,557      2,000       0.78    0.62
centre band                 3,269      2,141       0.65    0.52
coarse census (north)       1,689      1,291       0.76    0.57
north free area             6,579      5,337       0.81    0.63
output stage (north-east)   1,522      1,232       0.81    0.58
=========================== ========== =========== ======= ====================

Every region is over the placement density of 0.68, which the placer can only reach where the rows hold less than 68% of cells; the core as a whole is 73.0% placed (cells and macros over the core), against 67% in the product.
The floorplan report (``3_placed_floorplan.rpt``, run cmp-1) gives the signal tracks needed across each macro row against those that the straps leave:

===== ====== ====== ====
layer row    needed left
===== ====== ====== ====
M6    south  359    1,148
M7    south  251    3,110
M6    north  629    1,149
M7    north  14     1,992
===== ====== ====== ====

Global routing read no edge without a free track in any run. Edges over the adjusted capacity (the router's margin) were 1,335 in run cmp-1 and 5,488 in run cmp-2, against 554 in release 2.0, most of them where the band meets the west end of the north free area beside CD (x 150 to 210 um, y 90 to 120 um): horizontal in cmp-1, and as many vertical in cmp-2, whose denser M5 straps leave fewer vertical tracks.
Detailed routing ended with 0 violations in both runs.
The placed and routed pictures and the global-route usage of M6 and M7 are ``runs/release30_placed.png``, ``runs/release30_routed.png`` and ``runs/release30_congestion.png``.

Pins
----

``flow/pins_compact.tcl`` places release 1.2's 203 signal pins (the pin placer's commands for release 1.1): 50 west pins where they were, 34 east pins at their heights on the new east edge, and 119 north pins in their order and on their layers from 170.304 to 265.164 um, east of CD, with the gaps above two M5 tracks scaled by 0.711.
The clock pin lands at 173.724 um and the tree is built from there.
``make compact-pin-check`` compares every pin with release 1.2's DEF by side, height, layer and order.

The starting point (run cmp-1)
------------------------------

The first layout had the grade's M5 core straps (0.792 um at 2.7 um), the tree builder's own buffers at 689.6 ps (it kept to the SLVT family of BUFx10) and the leakage stage of release 1.3 on the routed layout.
Global route met setup (+2.2 ps after repair), and detailed routing ended clean.
The leakage stage first stopped on ``u_sgm.luma_step_u[1]``, whose path moved from 31.420 to 30.952 ps, under the 31 ps guard, with no swapped cell on it; the stage now takes such an end, less than its 0.5 ps of timer noise above its guard at the start, as a start end (``flow/leakage_swap.tcl``), and releases 1.3 and 2.0 rerun with the changed stage gave their released DEF and netlist.
Sign-off on the swapped layout (``--only power,ir``, run c1-ir; ``--only slack,electrical,clocks``, run c1-slack):

==================================== ===================================================
figure                               run cmp-1
==================================== ===================================================
drop VDD                             2.8852% (18.2 mV at 264.6, 128.79), limit 2.87%
drop VSS                             2.9708% (18.7 mV at 258.876, 121.5), limit 2.87%
power at SS                          65.49 mW, clock 12.33 mW, SRAMs 27.84 mW
standard-cell leakage at SS          0.600 mW, goal 0.55 mW; the tree 0.292 mW (0.223 mW in its leaf buffers)
setup at SS                          +10.7 ps
hold                                 -2.3 ps in ``shift`` at FF, ``rst_n`` to ``u_core_reset.hold_count[0]`` and ``[1]``
==================================== ===================================================

The drop was worst at the east end of the band and in the north free area above it, where the logic is densest and farthest from both feeds.

Changes and their gains
-----------------------

================================= ========================================================= ==================================================================
change                            reason                                                    gain
================================= ========================================================= ==================================================================
M5 core straps at 2.16 um         the drop at the east end of the band (run cmp-1)          own estimate at global route VSS 4.19% to 3.63%, VDD 4.02% to 3.49% (trial cmp-m5a); routed clean after 30 router passes
M5 core straps at 2.4 um (trial)  a smaller step for M5's signal tracks                     own estimate VSS 4.16%, VDD 4.13% (trial cmp-m5b): not taken
LVT tree from the builder (trial) the tree's 0.292 mW of leakage (run cmp-1)                tree leakage 0.036 mW on the stage report, but insertion 272.2 to 394.8 ps at SS, 1,912 pins over 380 ps (trial cmp-lvt): not taken
LVT leaf buffers, SLVT trunk      the same, within the insertion limit                      835 leaf buffers swapped (``flow/cts_compact.tcl``); tree leakage 0.215 to 0.059 mW on the stage report, clock power 12.33 to 8.70 mW at sign-off
leakage stage rounds 60 to 300    the stage stopped with violations left after 60 rounds    the stage completes (``LEAK_REPAIR_ROUNDS``)
================================= ========================================================= ==================================================================

Run cmp-2 is the layout with the 2.16 um M5 straps and the LVT leaves; it is release 3.0.

Grid and drop
-------------

The M7 pattern has 46 straps a rail at a 5.784 um pitch, each VDD strap 1.5 um east of its VSS strap, the outer straps 1.6 um inside the core edges (24.9% of the M7 tracks); M6 keeps the product's straps (13.1%).
Sign-off feeds both ends of each M7 strap from ``signoff/feed/dpd_engine_compact.toml``, generated from the layout's own straps (``make feed-points``), 92 points a rail (design review, case 37).
The own estimate was calibrated on the first routed and swapped layout and held on the second:

=============== ============== =============== ================ ==================
layout          own, routed    own, swapped    sign-off         own over sign-off
=============== ============== =============== ================ ==================
cmp-1 VDD/VSS   4.02 / 4.19%   3.84 / 4.00%    2.885 / 2.971%   1.33 / 1.35
cmp-2 VDD/VSS   3.33 / 3.47%   3.14 / 3.26%    2.323 / 2.393%   1.35 / 1.36
=============== ============== =============== ================ ==================

From cmp-1 to cmp-2 the drop fell by 0.58 points on VSS: the M5 straps account for about 13% of the drop on the own estimate, and the rest comes from the lower power (65.49 to 61.94 mW, most of it in the clock's 3.63 mW).

Clock tree
----------

The tree builder chose the SLVT family at 689.6 ps.
Its leaf buffers are swapped to LVT after the tree is built and before the SRAM taps are chosen and timing is repaired (``flow/cts_compact.tcl``), which the derivative's leakage goal asks for (design review, case 39); the trunk stays SLVT, because an LVT tree from the builder was 14.8 ps over the insertion limit.
On release 3.0 the own insertion check reads the 20,398 ``clk`` pins at SS between 247.3 and 353.5 ps (limit 380 ps) and the 69 ``pclk`` pins between 59.5 and 60.6 ps, the port registers lie within 24.5 ps of the budgets' mean at SS (``make compact-port-spread-check``, limit 34.5 ps), sign-off's port skew is 20.6 ps and its clock skew 47.9 ps.
The SRAM clocks are hung on the register tree about 40 ps ahead of the registers, as in the product, and the scan chains are ordered again by clock leaf after the tree.

Hold buffers and SRAM paths
---------------------------

``make compact-closure-reports`` on release 3.0 with the parasitics of run cmp-record counts 3,535 hold buffers (release 1.2: 3,136): 1,325 in ``u_sgm``, 379 in ``u_fine_cost``, 312 on SRAM inputs (FR 100, PC 81, FL 70, CB 56, HR 5), 286 on scan SI pins, 256 in ``u_coarse_box``, 255 in ``u_census7``, 32 on port inputs and 690 on the other units' registers.
At SS the tightest SRAM paths are the coarse-band writes and reads (CB, 91.1 and 95.3 ps of setup); CD, now in the north row, is read with 211.6 ps of setup and written with 244.1 ps.

Closure steps, leakage and SLVT share
-------------------------------------

======================================= ============================ ============================== ==========
step                                    leakage at SS (stage report) of it the tree                  SLVT share
======================================= ============================ ============================== ==========
cmp-2 routed, before the leakage stage  1.093 mW                     0.059 mW                       4.2% (3,205 of 77,050)
cmp-2 after the leakage stage           0.302 mW                     0.059 mW                       1.1% (876)
======================================= ============================ ============================== ==========

67,254 swaps stand after the stage (its swap phase counted 42,318 logic, 19,217 register and 3,483 hold cells LVT to RVT and 2,332 SLVT cells to LVT or RVT, and its settle rounds gave back 162), and its start held one path end under its guard (27.88 ps).
Sign-off reads release 3.0's standard-cell leakage at SS as 0.347 mW against the 0.55 mW goal (run c2-ir), and total power at SS as 61.94 mW against release 1.3's 63.0 mW.

Worst paths after closure
-------------------------

Sign-off's reports on release 3.0 (run c2-slack):

============ ========= ========================================================================
check        slack     path
============ ========= ========================================================================
setup, SS    +27.7 ps  ``hr_valid`` to ``u_intake.u_coarse.ibuf_valid`` (pixel input budget)
setup, SS    +30.9 ps  ``u_core_reset.core_rst`` to ``u_sgm.u_lane[0].u_path.left_keep``
hold, FF     +10.1 ps  ``u_select.quarter_key[1]`` to ``u_fine_cost.beyond_edge[0]``
hold, FF     +11.1 ps  ``u_regs.tab_lo[1]`` to ``u_regs.focus0[34][1]``
============ ========= ========================================================================

The hold miss of run cmp-1 in ``shift`` at FF is gone in cmp-2 (+13.3 ps), so no ECO was needed.

Sign-off
--------

``make compact-signoff CMP_SIGNOFF_FLAGS=--record`` at commit fdf8bc1 (run cmp-record) gave SIGNOFF PASS for ``dpd_engine_compact`` with 31 checks passed, antenna (the kit has no antenna rules) and levels (no hardened block) not applicable, and wrote its 15 figures to ``runs/signoff.csv``; the own checks passed (scan shift through 16 chains with 0 mismatches, SLVT 1.1%, layout, insertion, placement, grid, pins and feed points), and so did ``make compact-port-spread-check``.
Excerpts are in ``runs/release30_signoff.json`` (``scripts/signoff_excerpt.py``).

Clean checkout (run release-3.0): ``make signoff`` in a new clone of commit e24e285 with an empty ``build/`` took 88 minutes and exited 0.
It passed ``md5sum -c runs/release_checksums.md5`` for the DEF and netlist of releases 1.1, 1.2, 1.3 and 2.0, rebuilt release 3.0 with the same DEF (31310846...) and netlist (94d8eddf...) as the main build, and gave SIGNOFF PASS for ``dpd_engine_compact`` with 32 checks passed, the record check comparing 17 of 17 figures with ``runs/signoff.csv`` among them, with the own checks, the port-spread check and the feed-point check passing.
Release run (run release-3.0-release): ``signoff run signoff/dpd_engine_compact.toml --release`` on that build took 36 minutes and gave SIGNOFF PASS with 32 checks passed, antenna and levels not applicable, and the same figures (``runs/release30_release.json``).

============================== ================================ =====================
figure                         limit or goal                    run cmp-record
============================== ================================ =====================
setup, ``func`` at SS          0                                +27.7 ps
hold, FF                       0                                +10.1 ps
port skew                      34.5 ps                          20.6 ps
drop VDD / VSS                 2.87%                            2.32% / 2.39% (15.1 mV)
standard-cell leakage at SS    0.55 mW                          0.347 mW
power at SS                    none (release 1.3: 63.0 mW)      61.94 mW, clock 8.70 mW
die area, aspect               48,450 to 48,650 um2, 1.44-1.47  48,561 um2, 1.4577
utilisation (routed)           about 73%                        74.2%
throughput                     4.0 cycles a pixel               4.000
DRC                            no judged marker                 0 on 103 of 513 windows (default draw)
============================== ================================ =====================

DRC windows
-----------

The sign-off command's DRC draws 103 of the die's 513 windows (27 x 19 windows of 9.854 x 9.606 um) a run.
The default draw (run cmp-record) and seeds 2 and 3 (``signoff run signoff/dpd_engine_compact.toml --only drc --seed N --out build/so/cmp-drc-N``, runs cmp-drc-2 and cmp-drc-3, on the same layout) each passed with no judged marker, and together covered 186 windows (36.3%), 170 of the 216 that hold a standard cell's origin and 16 of the 297 others (``scripts/drc_windows.py``); the seeds added 55 and 28 windows.

What was not done
-----------------

* No patch of the derivative's own: no RTL change was needed.
* The placement density could not be held at 0.68 in any region, because the channels hold no rows; the layout routed clean at 0.78 to 0.81.
* DRC covered 186 of the 513 windows over three draws, short of the whole die (``tb/pending``, ``drc_window_coverage``).
* No ECO stage was run: release 3.0 left no violation to fix, and the hold miss of run cmp-1 was not carried into the next layout.
