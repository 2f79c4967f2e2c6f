Queue drop at fine idle
=======================

Releases 1.4, 2.1 and 3.1 as signed off before (runs r14-record, r21-record and r31-record, commit 9962fd9) dropped a queued stripe before its ``fr_sos`` had arrived when two neighbouring stripes had lost a start upstream.
We mended the intake in the RTL (and through it in the ECO 1 copy and the grade's sources) and laid out each product again from an empty build folder.
This record gives the fault, the runs that failed before and pass after, the layouts and their ECOs, and the sign-offs.

The fault
---------

The drop of a queue head whose ``fr_sos`` was lost (specification, section Stripe pairing) took the ring-room flag ``room_ok``, which is two registers behind the inputs of the ring's low row: ``low_row`` takes ``idle_low`` (the base of the pending stripe, else of the queue head) while the fine pass is idle, and ``room_ok`` is computed from ``next_box_row - low_row`` a cycle later.
In the cycle in which the fine pass went idle after the last flush slot of a stripe, ``room_ok`` still came from that slot's low row, so it could read "no room" for rows that the new queue head did not hold.
With the full-resolution stream dropping a stripe body at that time, the head was popped with HR_DROPPED although its ``fr_sos`` was still to come.
That ``fr_sos`` then found the queue empty and was held, and a reader that sends the half-resolution stream only as the full-resolution one moves stopped both streams until a core reset.
The two-cycle wait after a pop or a pairing (``pop_settle``) covered a change of the head by a pop, but not the fine pass going idle.

The input that shows it: H = 16, ENABLE set, ``out_ready`` at 1, seven stripes numbered 0, 1, 2, 3, 0, 1, 2; the third stripe 100 full-resolution beats short, so the fourth's ``fr_sos`` is taken as its pixel (SOS_MISPLACED) and the full-resolution stream drops the fourth's body; the fifth's first half-resolution beat without ``hr_sos``.
Stripe 4's ``fr_sos`` pops stripe 3's entry (HR_DROPPED) and, with the queue empty while the half-resolution stream drops stripe 4's body, is dropped (FR_DROPPED), as specified; stripe 5's entry was then popped at the fine pass's idle edge, before its ``fr_sos``.

The mend
--------

``dpd_intake`` keeps a two-bit history, ``orphan_ready``, of the fine pass being idle with no stripe pending while the queue holds an entry.
The drop now needs that state on the two cycles before as well as in its own, besides ``pop_settle`` at 0, so ``room_ok`` has been computed from ``idle_low`` of the current head.
The specification's Stripe pairing states the rule.

Tests
-----

Two bench runs in ``make bench-ports`` (testbench notes, section Runs), both with settings programmed once (HEIGHT 16, the rest at reset values) and scenes h16_reset and h16_reset_tail (the third stripe as the engine takes it, from ``model/make_cases.py``):

* ``lost_starts``: the input above, the half-resolution stream waiting for the full-resolution one;
* ``lost_starts_both``: the fourth stripe's ``fr_sos`` lost in place of the short third stripe, with a reader that keeps the lead from both sides.

Both expect stripes 0, 1, 2, 5 and 6 whole and the error bits above, in Verilator:

==================== ======================================================================== ========================================================
run                  RTL before the mend (16 / 8 lanes)                                       mended RTL (16 / 8 lanes)
==================== ======================================================================== ========================================================
``lost_starts``      watchdog, waiting for stripe 5 pixel 0 (fr beat 1, hr beat 1,280) / PASS PASS, 197,584 / 374,787 cycles
``lost_starts_both`` watchdog, waiting for stripe 5 pixel 0 (fr beat 1, hr beat 1,536) / same PASS, 202,787 / 391,149 cycles
==================== ======================================================================== ========================================================

On the grade's sources with the intake as it was (625 ps, the ECO 1 copy's bench), the two runs gave what they give on the RTL: both stopped at the watchdog at 16 lanes, and at 8 lanes ``lost_starts`` passed and ``lost_starts_both`` stopped.
Probes with the same plan and other readers (not kept as runs): with the fourth stripe's ``fr_sos`` lost and a reader that waits on the full-resolution stream, and with either fault and a reader in beat lockstep, the RTL before the mend stopped at 16 lanes or at 8 (lockstep at 8 only), and the mended RTL passed at both.
A mutant of the mend that waits one cycle instead of two (``orphan_ready[0]`` in place of both bits) stops both runs at the watchdog at 16 lanes, as the unmended RTL does; ``lost_fr_start`` passes on it.
The sixteen earlier bench runs give their earlier cycle counts at both lane counts, ``make unit`` passes 14 of 14, and ``make bench-ports`` 48 of 48 (eight runs at two lane counts on the RTL, the ECO 1 copy and the grade's sources).
The ECO 1 patch gains the end flag of the new scene's last beat.

Layouts
-------

The build folder was empty at the start, so every layout below was built from the committed files: synthesis, the flow, the leakage stage and the views, one release at a time on eight threads.

Release 1.4 (``make r14-release-views``) needed no ECO.

Release 2.1's routed layout started 8.84 ps under setup at SS on sign-off's parasitics, and the leakage stage, which leaves a path that starts under its guard at its figure, ended at -3.71 ps.
The one path under 1 ps ran from ``out_ready`` through the hold buffer ``hold15468`` (BUFx4, LVT, 30.8 ps) and the output FIFO's next-state logic into ``u_output.store_count[4]``: launched from the budgets' reference register's late clock (290.0 ps, derates included) and captured on the FIFO register's early one (238.9 ps); the port clock report puts the output registers at 260.2 to 266.4 ps against the reference's 267.4 ps at SS, without derates.
The out_ready hold paths through ``hold15468`` had 31.4 ps at FF.
``flow/eco_setup_vt.tcl`` (``make 1g6-setup-eco``, inside ``make 1g6-leak``) swaps, round by round, the slowest logic cell or hold buffer on the worst path of each path end under 1 ps to the next faster flavour, registers, clock-tree cells and port buffers kept, and then checks in one session each at FF and TT, in func and shift, that every hold path through a swapped cell keeps 9.7 ps; the target and the floor are the leakage stage's timer margin and hold floor.
It swapped one cell, ``hold15468`` to SLVT, and took worst setup at SS to +1.56 ps in its own session; every hold path through it stayed at 9.7 ps or more at FF and TT.
A target of 5 ps was tried in a trial session: 14 swaps took the worst path to +3.05 ps, and it then stopped, since that path has no cell left but registers and port buffers.

Release 3.1 (``make compact-release-views``) had no pin over its slew limit after the leakage stage, so the slew ECO is no longer part of its build (its script and target stay for the layout at 9962fd9).
The clock-buffer ECO swapped 6 buffers in four rounds (latest ``clk`` pin 384.1 to 374.9 ps on the flow's extraction, 363.8 ps on sign-off's parasitics); worst setup at SS stayed at +8.98 ps and hold at SS went from +27.91 to +22.46 ps in its session.

Release 2.1's drop
------------------

Run r21-drop, the sign-off of that layout, failed the drop check alone: 2.92% on VSS (18.4 mV at ``clkbuf_leaf_176_clk``, x 280.9 um, y 103.7 um) against the grade's 2.85%, where run r21-record had read 2.76%.
Sign-off's drop map peaks at 17 to 18.4 mV over x 245 to 291 um in the centre band, east of the SGM, beside the selection and the output stage; the layout's clock power is 11.4 mW against 10.4 mW in r21-record, and it places 78,328 cells against 75,063.
To judge changes of the grid, the drop was analysed again on the routed layout with sign-off's power of every instance (its ``power/instances.tsv``, the SRAMs at the grade's figures), the signal wires removed and the grid built again by the flow's grid commands.
That analysis reads 21.5 mV on VSS for the grid as it is, the same before and after the rebuild, so it stands about 1.17 times over sign-off:

===================================================================== ==================
grid                                                                  worst VSS drop
===================================================================== ==================
as built (core M6 pairs of 0.288 um at a 6.48 um pitch)               21.5 mV
core M6 straps of 0.416 um                                            20.8 mV
core M6 pairs at a 5.4 um pitch                                       19.9 mV
extra pairs halfway between the M6 pairs, x 180 um to the east edge,  21.2 mV
y 88 to 160 um (on the tree's database, 21.4 mV without them)
the same from x 150 um, y 60 to 170 um                                20.7 mV
the same from x 150 um, y 45 to 178 um; from x 120 um or 100 um       20.6 mV
===================================================================== ==================

Two layouts with the 5.4 um pitch were built:

* From the floorplan on (commit 496152a): placement and tree drew anew, and the routed layout started 37.3 ps under setup at SS on sign-off's parasitics. The worst paths run from the pixel inputs into the intake's input registers through chains of up to ten hold buffers, their clock 39 ps after the reference's in the timer's path; the setup ECO stopped on a path end with no cell left to swap (``u_intake.err_sos_misplaced``, -3.37 ps). A fault of the ECO's make target let the build go on to the views of the unswapped layout; it has been mended so that a failing session stops the target.
* With the grid built again just before global route (commit 3a0b4d1), so that placement and tree were those of r21-drop (the same -30.6 ps after the tree): global route took 30 iterations to clear 1,116 overflowing tracks, the routed layout read -10.78 ps on the flow's extraction and -18.86 ps at SS on sign-off's parasitics (r21-drop: -8.84 ps), and the leakage stage stopped on a limit broken at ``u_filter.sum_left1/D`` with no swapped cell on its net.

* With extra M6 pairs of each rail halfway between the core pairs over x 150 um to the east edge and y 45 to 178 um, added just before global route (``flow/pdn_east_m6.tcl``, commit 6ba7465): global route cleared 1,366 overflowing tracks, and the routed layout read +8.24 ps on the flow's extraction and -1.92 ps at SS on sign-off's parasitics at the start of the leakage stage (+12.45 ps after it, hold +9.86 ps at FF). The leakage stage first stopped on the same limit as the layout before; it now gives back the swaps on the nets into the driver of such a pin, since they change the driver's input slew. The layout kept six pins of one net at 383 ps against the 320 ps slew limit at SS: ``rebuffer10274``, a BUFx2 inserted after global route, drives seven loads 53 um away (23.4 fF of wire). Its SLVT flavour left them over the limit, so the slew ECO stopped.

Commit 64ba4a3 took the grade back to the grid of r21-drop; its rebuild in the standing build folder gave the same figures in the leakage stage and the same setup ECO (one swap, -3.71 to +1.56 ps); r21-drop's own views had been written over by the first 5.4 um layout, so the two sets of views were not compared.

The fourth layout, release 2.1 as signed off (commit c5cc636), is the third with a routing ECO after the flow's final stage (``flow/eco_slew_route.tcl``, ``make 1g6-route-eco``): a buffer that drives a pin over its slew limit at SS on sign-off's parasitics takes the next size of at least twice its drive and the same flavour, every other cell is locked while it is legalised, the nets on a changed or moved cell are routed again, the fill goes back in, and the flow's final report and GDS follow.
It changed ``rebuffer10274`` from BUFx2 to BUFx4 (LVT) and rerouted two nets, with no router violation left.
The leakage stage then started at -1.92 ps and ended at +12.45 ps at SS with no limit broken, and the setup ECO found no path end under 1 ps.
A first sign-off of it (at c624543) found nothing failing under the ``tb/pending`` row of release 2.1's drop and failed on the row itself, so the row went (commit 22dee35), and run r21-eco signed it off: 2.67% on VSS (16.8 mV) and 2.61% on VDD against 2.85%.

Run r21-eco failed release 2.1's own layout check: its M6 straps took 636 of 2,852 tracks (22.3%) against the plan's 20%, since a strap takes every track that it crosses, however short, and each extra pair added about 13 tracks.
The two straps of an extra pair stand 0.384 um apart, so their bands of taken tracks overlap, and one strap alone takes about 7 tracks.
The track counts of trimmed copies of r21-eco's DEF (``scripts/check_layout.tcl``), with VSS's 20 extra straps kept and VDD's kept over a y range: none 516 (18.1%), y 85 to 115 um 546 (19.1%), y 80 to 125 um 558 (19.6%), y 75 to 130 um 570 (20.0%), y 70 to 135 um 576 (20.2%).
Sign-off's power and drop checks alone (``--only power,ir``, a scratch configuration naming the trimmed DEF) on r21-eco's routing with VDD's extra straps kept over y 80 to 125 um, their vias removed with them, read 2.69% on VDD (16.9 mV at ``clkbuf_leaf_39_u_sgm__03901_``) and 2.67% on VSS, against 2.85%.
The fifth layout (commit edc4816) therefore takes a range for each rail (``EAST_M6_VDD_Y`` and ``EAST_M6_VSS_Y`` in ``flow/config_1g6.mk``): 7 VDD straps over y 80 to 125 um and 20 VSS straps over y 45 to 178 um, from x 150 um to the east edge, from global route on (placement and tree unchanged).
Global route cleared its overflow with every edge keeping a free track, and detailed routing ended with no violation.
The routing ECO then found 8 pins over the slew limit behind two drivers, one of them an inverter (``u_filter._6910_``, INVx2), which the ECO refused, since it sized buffers only; it now sizes inverters in the same way, and took ``u_filter._6910_`` to INVx4 and ``rebuffer10274`` to BUFx4 (LVT), with 4 nets routed again and no router violation.
After the leakage stage the flow's timer read +6.37 ps of setup at SS and +9.20 ps of hold at FF, and the setup ECO found no path end under 1 ps.
Run r21-rails signed it off; the own layout check reads 558 of 2,852 M6 tracks (19.6%).
A build of commit edc4816 in a new clone with an empty build folder gave the same routed and swapped DEF and netlist (MD5 6ca6c973 and 8ada4bc2).

Release 1.4 was built again in the standing build folder after the M6 pitch became a setting (``CORE_M6_PITCH``, 6.48 um for the product) and after the leakage stage's change: its routed and swapped DEF and netlist kept their MD5 sums (d7828ee8 and b24c7a3a for the swapped layout).

Sign-off
--------

Each by ``make`` with ``--record`` (``runs/release14_drop_signoff.json``, ``runs/release21_rails_signoff.json``, ``runs/release31_drop_signoff.json``; check lines in ``runs/r14_drop_signoff.txt``, ``runs/r21_rails_signoff.txt``, ``runs/r31_drop_signoff.txt``; runs r21-drop and r21-eco in ``runs/release21_drop_signoff.json``, ``runs/r21_drop_signoff.txt``, ``runs/release21_eco_signoff.json`` and ``runs/r21_eco_signoff.txt``), with the own checks in the same run:

================================ ============== ============== ==============
figure                           1.4            2.1            3.1
================================ ============== ============== ==============
run                              r14-drop       r21-rails         r31-drop
commit                           2939d51        edc4816        9690ec9
verdict                          PASS, 31       PASS, 31       PASS, 31
setup at SS                      +27.9 ps       +4.7 ps        +9.3 ps
hold at FF                       +9.5 ps        +9.2 ps        +9.3 ps
port skew                        34.1 ps        19.8 ps        23.2 ps
insertion at SS (own)            223.2–341.2    218.1–317.4    233.8–374.9
leakage at SS                    0.529 mW       0.784 mW       0.448 mW
power at SS                      63.14 mW       71.23 mW       62.87 mW
static drop, worse rail          2.61%          2.68%          2.36%
drop limit                       3%             2.85%          2.87%
cells placed                     76,884         77,577         77,934
SLVT share (own)                 1.9%           3.5%           1.4%
router violations                0              0              0
================================ ============== ============== ==============

Every own check passed on each layout: scan shift of the 16 chains, SLVT share, layout (M7 and M6 shares), insertion, placement, the M7 straps and LEF pins of 1.4 and 2.1 against release 1.2's, the derivative's placement, grid, pin and port-spread checks, and the feed points.
The record check wrote its figures and compared none (``--record``); the rows of 1.4, 2.1 (r21-rails) and 3.1 are in ``runs/signoff.csv``.
DRC ran on sign-off's default draw only: 114 of the 570 windows of 1.4 and 2.1 and 103 of the 513 of 3.1 (``scripts/drc_windows.py``), all passing.
Release 1.4's port skew stands 0.4 ps under its 34.5 ps limit: at SS its pixel interface's registers take the clock from 2.6 ps before to 34.3 ps after the budgets' reference (``make r14-port-clocks``).
The figures through the SRAMs are estimates, since the SRAM views are scaled from a typical-only model.
In a new clone of commit b0bb247 with an empty build folder (run clean-rails), the three layouts were built by ``make r14-views 1g6-views compact-views`` at commit edc4816, whose code b0bb247 keeps, in 61 minutes beside the sign-off of r21-rails and CI: their routed and swapped DEF and netlist equal the main build's (1.4 d7828ee8 and b24c7a3a, 2.1 6ca6c973 and 8ada4bc2, 3.1 3cd9a934 and 57836d10), and so do all fifteen committed views.
``make signoff`` in that clone, without ``--record``, then gave SIGNOFF PASS for ``dpd_engine_r14``, ``dpd_engine_1g6`` and ``dpd_engine_compact``, 31 checks each, the record check comparing 17 of 17 figures with ``runs/signoff.csv`` in each, and every own check passing (102 minutes; check lines in ``runs/clean_rails_signoff.txt``).
The lock check had nothing to compare in that clone, which has no locked copy of the specification's limits beside it (N/A); it passed in each sign-off of the main checkout.
The release runs (``--release``) of the three configurations on the main build at commit 2c8d67c, one at a time (runs rel-14, rel-21 and rel-31, ``runs/release14_release.json``, ``runs/release21_release.json``, ``runs/release31_release.json``), gave SIGNOFF PASS with 32 checks each, the lock check and the record check (17 of 17 figures) among them, antenna and levels not applicable.
CI (``.ci/run`` in a clean clone with an empty HOME) passed at commit 5a35067 in 55 minutes, beside the sign-off of r21-drop and the layout runs, at commit edc4816 in 56 minutes, beside the sign-off of r21-rails and the clean-checkout builds, and at commit b0bb247 in 53 minutes, beside the clean-checkout sign-off.

Release 2.1 as signed off by r21-rails holds setup at SS by 4.7 ps, against 9.8 ps in r21-eco, with the same placement and tree: the routing differs from global route on.
Its drop is 2.68% on both rails (VDD 16.9 mV at ``clkbuf_6_22__f_clk``, VSS 16.9 mV at ``clkbuf_leaf_176_clk``).
