1.6 GHz grade (release 2.0)
===========================

The 1.6 GHz grade is a new layout of the release 1.2 function at 625 ps in the slot of the 1.45 GHz product: die 291.60 x 182.52 um, every pin's position, layer and order, and the M7 strap pattern of release 1.2 (architecture, section 1.6 GHz grade; design review, cases 28 to 34).
This record gives what was run for it, with what result, and what was not run.
Timing is at SS in ``func`` with the grade's constraints (``constraints/1g6/func.sdc``: 625 ps, 18.75 ps setup and 8 ps hold uncertainty, the 5% derates, the port budgets of the 1.45 GHz product), hold at FF.
The "placed" and "global route" figures are ``flow/stage_report.tcl`` (``make stage-report``) on the flow's saved stage with the parasitics that the flow used there; the "sign-off" figures are the sign-off command's.
Every figure that crosses an SRAM rests on the SRAM views scaled from a typical-only model and is an estimate.

Sources and constraints
-----------------------

``rtl/`` stays as frozen, because releases 1.1 to 1.3 and the ECO 1 patch are built from it (design review, case 31).
``make 1g6-sources`` copies the ECO 1 copy of the RTL (``build/eco1/src/rtl``: the RTL with ``eco/eco1.patch``) and applies the grade's own patch ``eco/grade_1g6.patch`` to it in ``build/1g6/src``; ``design-1g6.json`` reads the grade's RTL from there, the locked bench and its cases from the ECO 1 copy, and states the 625 ps clock.
The flow runs as the variant ``1g6`` with ``flow/config_1g6.mk``; ``constraints/1g6/func.sdc`` is the one place that sets the grade's period, read by the flow (through ``constraints/flow.sdc``, which takes the functional constraints from ``SDC_DIR``), by sign-off (``signoff/dpd_engine_1g6.toml``) and by the hand-off SDC. ``make sdc-check`` shows that it differs from the product's ``constraints/func.sdc`` only in its core clock section; shift mode is the product's.
After these changes ``make final``, ``make eco1`` and ``make leak`` rebuilt releases 1.1, 1.2 and 1.3 with their DEF and netlist checksums (f14d4ce.../340a98d..., 65827b39.../6f023471..., e1e578c5.../2206ecac...).

The starting point at 625 ps (run g16-grt1)
-------------------------------------------

The release 1.2 function with no RTL change, synthesized and laid out at 625 ps with the product's flow settings.
At placement, before the flow's timing repair and with ideal clocks (``3_placed_timing.rpt``, measured as the product's trial placement was), the worst setup slack was -210.4 ps, TNS -14,068.6 ps, against -302.0 ps at 689.6 ps for release 1.1.
That figure is dominated by unrepaired slews (581 ps on one pin against the 320 ps limit), so the grade was judged at global route, after the tree and the flow's repair:

========================================== ==========
figure                                     g16-grt1
========================================== ==========
worst setup slack                          -55.4 ps (-8.9% of the period)
total negative slack                       -1,181.2 ps
endpoints under -31 ps                     16
endpoints from -31 to 0 ps                 37
endpoints from 0 to 31 ps                  234
endpoints from 31 to 63 ps                 627
standard-cell leakage at SS (own)          1.247 mW
SLVT share                                 4.8% (3,688 of 76,089 cells; 1,110 of them the tree)
========================================== ==========

The failing endpoints by class, with the worst of each:

======================================== ========= ==========
class                                    endpoints worst (ps)
======================================== ========= ==========
``u_intake`` (modulo 6 of the claim)     5         -55.4
``u_census5`` (column flags)             6         -46.6
``u_sgm`` minimum tree (up)              8         -45.6
port (``fr_ready``)                      2         -40.0
``u_regs`` (APB read data)               14        -35.8
``u_select`` (best key)                  11        -33.8
``u_census7``                            2         -25.2
``u_coarse_box``                         5         -9.5
======================================== ========= ==========

The flow's repair judged the target out of reach and took fewer steps (its log: "at the pace of the first steps over 10 % of the period would stay missed").

RTL timing changes
------------------

Each change is in ``eco/grade_1g6.patch`` and keeps the function cycle for cycle; the locked bench passes unchanged on the grade's design file (``bench_cycles_per_pixel`` 4.000), and the 14 unit-bench runs (16 and 8 lanes) pass on the grade's RTL.

1. ``u_intake.u_fine/u_coarse.pend_mod6`` (run g16-grt1: ``u_regs.entry0[7]`` through the claim multiplexer and the base-4 digit sum to ``pend_mod6[2]``, -55.4 ps; coarse -52.9 ps). The modulo is taken from ``pend_base``, which holds the claim's base from the claim on; ``pend_mod6`` was only ever read at a start or join after the claim.
2. ``fr_ready`` and ``hr_ready`` (``in_ready_q`` through 13 buffers to ``fr_ready``, -40.0 ps): one register served the pin and the acceptance logic. A kept twin (``in_ready_int``, same next state) serves the logic, and ``in_ready_q`` drives the port alone, from beside its pin.
3. ``u_census5`` column flags (``column_low[1]`` through three inverters with a fanout of 48 to the census compares, -46.6 ps): each of the four flags has ten kept copies, one a side and window row.
4. ``u_output`` (after the tree change below, run g16-grt3: ``out_ready`` to ``store_empty`` and ``head_from_push``, -5.2 ps): ``out_ready`` ran through the FIFO count's adder and zero compare. The next count and empty flag are formed for both outcomes of the read, and ``out_ready`` only picks one.
5. ``u_fine_lines.read_done`` (after the pins were fixed to release 1.2's, run g16-pins: ``read_done`` through a chain of 50 inverters and buffers to ``lines_rows[11]``, -70.3 ps, the flow's repair then judging the target out of reach): ``read_done`` enables all 120 capture registers of the read rows; each quarter of them now has a kept copy of its own.
6. ``u_intake.u_coarse/u_fine`` input registers (run g16-pins: ``hr_sos`` through the acceptance logic and a fanout of 42 to ``ibuf_right[1]``, -38.9 ps, 23 such endpoints): the beat's data registers load in every cycle that the stage is ready (``in_ready_int``, a register) instead of on the acceptance, so no port lies on their enable. While ready the stage holds no beat, so only data that nothing reads is written over; the locked bench, the unit benches and the four-state reset check pass with it.

With changes 1 to 3 the same flow ended global route at +11.3 ps with no failing endpoint (run g16-grt2): the repair no longer judged the target out of reach, and the other classes (the ``u_sgm`` up tree, ``u_regs``, ``u_select``, ``u_census7``, ``u_coarse_box``) closed without an RTL change.
A copy of ``up_word`` for the up minimum tree was written and left out, since the report no longer gave a reason for it.
The previous-row minimum trees keep their two stages; the left-to-right recurrence was not touched (design review, case 33: the worst tree path at 625 ps was the up word's first level, a feed-forward path).

Grid
----

M7 keeps release 1.2's pattern (``make m7-check``: all 100 M7 stripes equal release 1.2's) and M6 its 13% share (design review, case 30).
The first routed layout (run g16-route2: 0.6 um core M5 straps, an LVT tree) read 2.929% on VSS at sign-off at 71.5 mW, worst at (288.4, 95.0) um, the centre band's east end, farthest from the north and south feeds, against the grade's 2.85%.
The own drop estimate (``make ir-estimate``, 5% activity, the grade's SRAM power) reads more than sign-off; on release 1.2's routed layout it reads 3.54% (VDD) and 3.78% (VSS) where sign-off read 2.87% on VSS.

=========================================== ============ ============ =================
grid at global route                        VDD (own)    VSS (own)    sign-off (VSS)
=========================================== ============ ============ =================
0.6 um core M5, 2.7 um pitch (g16-grt2)     3.76%        3.98%        2.929% (g16-route2)
0.792 um core M5, 2.7 um pitch (g16-m5)     3.50%        3.61%        see below
=========================================== ============ ============ =================

The widths that the rules allow on M5 go in steps of 0.096 um (0.696, 0.792, ...); 0.792 um takes the core straps from 44% to 59% of M5, with no overflow at global route and the same slack (+11.9 ps, run g16-m5).
The macro rows' M5 straps (0.792 um at 2.4 um, in pairs) were not changed.

Clock tree
----------

======================== ===================== ========================= ================ ======================= ==========
run                      buffers               insertion at global route insertion routed skew (routed)           SLVT cells
======================== ===================== ========================= ================ ======================= ==========
g16-route2               LVT, builder's choice 285.7-388.6 ps            264.0-392.6 ps   128.7 ps                0 of 1,163
g16-tree                 every SLVT buffer     255.5-375.0 ps            not routed       119.5 ps (global route) 1,119
g16-grt3, g16-route4     SLVT x8 and up        238.4-332.0 ps            230.4-345.7 ps   115.4 ps                the tree
release 2.0 (g16-record) SLVT x8 and up        259.6-354.5 ps            230.4-346.0 ps   115.6 ps                the tree
======================== ===================== ========================= ================ ======================= ==========

Left to choose, the tree builder took LVT buffers at 625 ps (SLVT at 689.6 ps in release 1.1), and 325 clock pins came over the 380 ps limit.
Offered every SLVT buffer, the latest pin came through twelve stages, five of them BUFx2 to BUFx5 at 26 to 48 ps each; with SLVT buffers of x8 and up only, the latest pin is at 345.7 ps on the routed layout.
The spread counts the SRAM clock pins, which the flow aims ahead of the registers.
The scan chains are ordered again after the tree, as in 1.x.

Closure steps
-------------

========== ================================ ========= ========= ======= ============= ========== ======
run        change                           stage     WNS (ps)  failing leakage (own) SLVT share router
========== ================================ ========= ========= ======= ============= ========== ======
g16-grt1   none (release 1.2 function)      global rt -55.4     53      1.247 mW      4.8%       n/a
g16-grt2   RTL changes 1 to 3               global rt +11.3     0       1.081 mW      4.8%       n/a
g16-route2 as g16-grt2                      routed    +26.5 (s) 0       1.175 mW (s)  n/a        0
g16-m5     core M5 0.792 um                 global rt +11.9     0       1.095 mW      5.0%       n/a
g16-tree   SLVT tree, every buffer          global rt +7.1      0       1.281 mW      6.4%       n/a
g16-grt3   M5 0.792 and SLVT tree x8 and up global rt -5.2      4       1.280 mW      6.7%       n/a
g16-route4 RTL change 4                     global rt +4.0      0       1.295 mW      6.9%       0
g16-route4 the same, routed                 routed    +13.6 (s) 0       1.472 mW (s)  n/a        0
g16-leak1  leakage stage on g16-route4      routed    +13.6 (s) 0       0.699 mW (s)  n/a        0
g16-pins   pins of release 1.2              global rt -70.3     82      not kept      not kept   n/a
g16-grt6   RTL changes 5 and 6              global rt -13.8     3       1.185 mW      5.6%       0
g16-record leakage stage, release 2.0       routed    +8.2 (s)  0       0.702 mW (s)  3.2%       0
========== ================================ ========= ========= ======= ============= ========== ======

(s) sign-off's figure (g16-record: the whole sign-off; the others ``--only parasitics,slack,clocks,electrical,power,ir``): run g16-route2 had setup +26.5 ps at SS, hold +7.8 ps, power 71.5 mW, port skew 15.8 ps, and failed only the drop (2.929% on VSS).
The own leakage is the timer's default activity at SS over the standard cells; sign-off's ``leakage_power_mw`` is the same quantity on its own parasitics.
The SLVT tree costs about 0.2 mW of leakage against the LVT one (g16-grt2 against g16-grt3), which takes the layout near the 1.347 mW goal: the leakage stage runs on the routed layout (below).

The drop against 2.85%
----------------------

Sign-off's drop on the routed layouts (``--only parasitics,slack,clocks,electrical,power,ir``):

=========== ============================================ ========== ========= ========= ======================
run         layout                                       power (mW) VDD       VSS       worst (VSS)
=========== ============================================ ========== ========= ========= ======================
g16-route2  0.6 um core M5, LVT tree                     71.50      2.74%     2.93%     (288.4, 95.0) um
g16-route4  0.792 um core M5, SLVT tree x8 and up        74.24      2.84%     2.94%     (283.0, 107.5) um
=========== ============================================ ========== ========= ========= ======================

In g16-route4 the SRAMs take 31.0 mW, the clock tree 11.1 mW (11.7 mW in sign-off's own split), the flow's repair buffers 2.3 mW, ``u_sgm`` 9.4 mW and ``u_fine_cost`` 5.2 mW (sign-off's per-instance power, summed by unit).
The drop is global, not local: the worst VSS point is 0.4 mV above the median within a micron, and the column maxima lie between 18.1 and 18.5 mV over the whole east third of the centre band (x from 258 to 291 um), falling to 16.9 mV at x = 232 um and toward the feeds at the north and south edges.
VSS reads 0.1 point more than VDD: its last M7 strap stands 4.7 um from the east core edge, VDD's 1.8 um.
The wider core straps took copper but the SLVT tree took 2.7 mW more power, so the two layouts read nearly the same.

Attempts on the grid and the placement, each judged at global route with the own estimate (``make ir-estimate``, which reads above sign-off; g16-route4's global route reads 3.61% and 3.77%):

======= ============================================== ============================================= ==================
run     change against g16-route4                      global route                                  own drop VDD / VSS
======= ============================================== ============================================= ==================
g16-e1  core M5 0.984 um                               overflow (GRT-0116)                           not run
g16-e3  core and macro M5 0.984 um                     overflow (GRT-0116)                           not run
g16-e4  macro M5 0.984 um                              no overflow; 1,922 edges over their adjusted  3.51% / 3.82%
                                                       capacity
g16-e5  core 0.888 um, macro 0.984 um                  overflow (GRT-0116)                           not run
g16-e6  core M5 0.888 um                               no overflow; setup -64.9 ps (minimum trees),  3.44% / 3.60%
                                                       insertion 381.5 ps
g16-e7  every SLVT buffer for the tree                 setup -56.5 ps (``hr_ready``: its register    3.50% / 3.71%
                                                       clocked at 414.9 ps)
g16-e8  placement density 0.55                         overflow (GRT-0116)                           not run
g16-e9  placement density 0.60                         no overflow                                   3.54% / 3.92%
======= ============================================== ============================================= ==================

The core M5 straps cannot grow past 0.792 um without overflow or a worse layout, and wider macro straps or a looser placement gained nothing in the estimate.
Every flow run that changes the grid or the tree also draws a new placement and tree, and the tree's latency and the port registers' clocks moved by up to 80 ps between such runs (g16-e6, g16-e7), so each change was judged on its own run.

The pins of release 1.2
-----------------------

The first grade layouts let the pin placer place the pins inside the product's pin regions, so they stood in the same regions but not at the same places as release 1.2's: the LEF of the first views of release 2.0 differed from release 1.2's in 185 of its 205 pins (``scripts/compare_lef_pins.py``), and the sign-off's frozen check would have failed on them.
The grade's flow now places every signal pin by the ``place_pin`` commands that the pin placer wrote for release 1.1, whose pins release 1.2 keeps (``PIN_PLACEMENT``, read at the end of ``flow/pins.tcl``); the placed DEF then had all 203 signal pins equal to release 1.2's in layer, shape, place and orientation.
With the pins fixed, global route fell to -70.3 ps on 82 endpoints (run g16-pins): the input registers could no longer draw their pins near, and the repair built a 50-stage chain on ``read_done`` and then judged the target out of reach.
RTL changes 5 and 6 took it to -13.8 ps on 3 endpoints (run g16-grt6: ``hr_ready`` -13.8 ps, whose register is clocked 68 ps after the port budgets' reference, and two ``u_census5`` paths at -3.0 and -1.5 ps), with insertion 259.6 to 354.5 ps; detailed routing ended with no violation.
The three layouts before the pins were fixed (g16-route2, g16-route4, g16-x2) are therefore not releases; their figures stand as measurements of the grid, the tree and the power.

Leakage stage
-------------

The release 1.3 stage (``flow/leakage_swap.tcl``) ran on the routed grade (``make 1g6-leak``, variant ``1g6leak``) with its guards taken from its start (design review, case 28): 30 ps of setup at SS (90 ps at an SRAM pin) and hold at +8.7 ps or more, each held with 1 ps for the timer's difference.
On the grade's first routed layout 78 path ends started under their guard; the release 1.3 version of the stage was not run on it (by its code it stops on a broken guard that no swap of its own caused, design review case 28). The first runs of the new rule stopped on paths that moved with no swapped cell on them, and each stop named the mechanism that the rule then took in (commit messages of the stage): a clock gate above an SRAM path's capture register, the port budgets' reference register, and a swapped driver of a path cell's other input, whose slower slew the timer gives the cell's output. The runs below show the stage running through such a start.
On release 2.0's layout:

* 74,976 candidates; 105 path ends under their guard at the start (96 setup, 9 at SRAM pins), none a stop, and the 9,471 candidates on or beside their paths kept;
* the swap session ranked 68,130 steps (720.5 uW of leakage at SS if all had stood) and left 55,954 swaps; the settle rounds over ``func`` and ``shift`` at FF, TT and SS gave back 1,018, 32 and 30 swaps in the first three rounds (at SS in ``func``, where the port budgets' reference register of the swapped layout differs from the unswapped one's), and the fourth gave back nothing: 54,856 swaps stand;
* 218 moves of a path under its guard by less than 0.5 ps with no swapped cell on or beside it were left and logged, the largest 0.159 ps.

The grade's earlier layout (run g16-route4, pins placed anew) shows what the stage gives: leakage 1.472 mW and total power 74.2 mW before it, 0.699 mW and 71.3 mW after it (run g16-leak1), and the drop from 2.94% to 2.77% on VSS.

Sign-off of release 2.0 (run g16-record)
----------------------------------------

``make 1g6-signoff G16_SIGNOFF_FLAGS=--record`` on the layout of commit 9a9fff9: SIGNOFF PASS, 31 checks passed, antenna (no rules in the kit), levels (no hardened block) and record (written, not compared) not applicable (``runs/release20_signoff.json``).

============================ ============================================
figure                       release 2.0
============================ ============================================
setup at SS (func)           +8.2 ps
hold at FF                   +9.0 ps (func and shift)
standard-cell leakage at SS  0.702 mW (goal at most 1.347 mW)
power at SS                  70.0 mW: 30.9 mW SRAMs, 10.6 mW clock
static drop                  2.54% VDD, 2.69% VSS (16.9 mV), limit 2.85%
port skew                    25.1 ps (limit 31.25 ps)
clock skew                   37.5 ps
cells                        67,054 synthesized, 76,175 placed
utilization                  67.6%
frozen                       ports, pins, pin order, outline: no change
function                     lines 99.8%, branches 99.5%, mutants 96.7% (85% in control)
============================ ============================================

Worst paths after (``make closure-reports`` on release 2.0 with run g16-record's parasitics, one corner a session):

========= ========= ======================================================================== ==========================
check     slack     path                                                                     class
========= ========= ======================================================================== ==========================
setup SS  +8.2 ps   ``u_select.gain_slice[12]`` to ``u_select.gain_low[13]``                   register, ``u_select``
setup SS  +9.2 ps   ``u_census5.row_high[0]`` to ``u_census5.c5_census_right[23]``             register, ``u_census5``
setup SS  +10.6 ps  ``u_intake.u_coarse.pend_base[5]`` to ``cur_mod6[1]``                      register, ``u_intake``
setup SS  +14.2 ps  ``fr_valid`` to ``u_intake.u_fine.in_ready_q``                             port
setup SS  +16.0 ps  ``out_ready`` to ``u_output.stripe_done`` (147 ps in hold buffers)         port
hold FF   +9.0 ps   ``u_select.late_x[7]`` to ``u_select.late_x[1]/SI``                        scan shift
hold FF   +9.2 ps   ``u_sgm.step_ul[5]`` to ``u_sgm.step_up[7]/SI``                            scan shift
========= ========= ======================================================================== ==========================

The ten worst hold paths at FF are all scan-shift paths into SI pins, between +9.0 and +10.4 ps.
SRAM paths at SS (worst of each group): reads from 60.0 ps (coarse band, CB) to 163.6 ps (path costs, PC), writes from 92.0 ps (CB) to 216.1 ps; the CB reads keep less than the 90 ps that design review case 25 sets for the leakage stage, because they started under that guard, which the stage then holds at their figure rather than raising. Hold at FF on SRAM inputs from 18.0 ps (PC writes). 2,956 hold buffers, 1,210 of them in ``u_sgm`` and 318 on scan SI paths.

Clean checkout (run release-2.0): ``make signoff`` in a clone of commit 46f8655 with an empty ``build/`` took 75 minutes; ``md5sum -c runs/release_checksums.md5`` passed for the DEF and netlist of releases 1.1, 1.2 and 1.3; the grade's routed DEF and netlist before the leakage stage and release 2.0's DEF (b783d585...) and netlist (138f4202...) equal the main build's; sign-off gave SIGNOFF PASS with 32 checks passed, the record check comparing 17 figures with ``runs/signoff.csv`` (setup +8.2 ps, hold +9.0 ps, power 70.04 mW as in g16-record), and the own checks passed.

Second clean build and release run: in a new checkout of commit 24fb6c5 with an empty ``build/``, ``make signoff`` (run release-2.0b) took 67 minutes, passed ``md5sum -c runs/release_checksums.md5`` for releases 1.1 to 1.3, gave release 2.0's DEF (b783d585...) and netlist (138f4202...) again, SIGNOFF PASS with 32 checks passed and the own checks passing. ``signoff run signoff/dpd_engine_1g6.toml --release --out build/so/1g6-release`` on that build (run release-2.0-release) took 38 minutes and gave SIGNOFF PASS with 32 checks passed, antenna (the kit has no antenna rules) and levels (no hardened block) not applicable, the record check comparing 17 of 17 figures, setup +8.2 ps at SS, hold +9.0 ps at FF, leakage 0.702 mW, drop 2.69% (``runs/release20_release.json``, made by ``scripts/signoff_excerpt.py``).

No ECO stage ran on the routed database: the routed layout with the leakage stage met every check of the sign-off and every own check, so there was no last violation to fix (the project's ECO script, ``flow/eco.tcl``, stays as written for 1.x).

Own checks on the same layout (``make 1g6-own-checks``): scan shift through the 16 chains (longest 1,357) with no mismatch; insertion 230.4 to 346.0 ps at SS over the 20,398 clock pins of ``clk``, pclk 58.5 to 60.1 ps; SLVT 3.2% (R 70.5%); M6 straps 13.0% and M7 24.7% of their tracks, nothing above M7; all 100 M7 stripes equal release 1.2's; the LEF's 205 pins equal release 1.2's; placement check (203 signal pins on their sides; the check had passed on 0 pins before it read the pins that the grade fixes, and now fails where it finds none).
The routed netlist of release 2.0 is EQUIVALENT to the grade's sources (``make 1g6-equiv``).
Port registers at SS (``make 1g6-port-clocks``): the pixel inputs' 56 registers see 290.2 to 323.2 ps (mean 319.6 ps), the output's 56 registers 291.1 to 294.4 ps (mean 292.4 ps), against the budgets' reference at 298.7 ps.

DRC draws
---------

The sign-off's drc check draws windows of the die; each draw on release 2.0's GDS passed with 0 judged markers (``scripts/drc_windows.py`` counts the windows):

=========== =================== =========== =========================
run         draw                new windows windows covered (of 570)
=========== =================== =========== =========================
g16-record  default             114         114 (20.0%)
g16-drc-2   ``--seed 2``        71          185 (32.5%)
g16-drc-3   ``--seed 3``        42          227 (39.8%)
g16-drc-4   ``--seed 4``        22          249 (43.7%)
g16-drc-5   ``--seed 5``        9           258 (45.3%)
=========== =================== =========== =========================

Runs g16-drc-4 and g16-drc-5 drew on the build of run release-2.0b (the same DEF, b783d585...); seeds 2 and 3 drawn again on that build and the default draw of run release-2.0-release gave the same windows as before (71 and 42 new). 231 of the 272 windows that hold a standard cell's origin are covered, and 27 of the 298 others (most over the SRAMs); seeds 2 to 5 added 71, 42, 22 and 9 windows, so further draws of the sampler add few.

Views
-----

``views/release-2.0/`` holds the LEF, the Liberty at SS, TT and FF and the scan chains of release 2.0 (``make 1g6-release-views``, one corner a session, from the grade's constraints without driving cells); the sign-off's rebuilt check compares them with a fresh build, and ``make lef-check`` compares the LEF's pins with release 1.2's.

What was not done
-----------------

* No power-saving RTL change: the focus table's 1,024 registers and the output FIFO's store have no clock gate, but a gate needs the scan enable in ``dpd_regs`` and ``dpd_output``, whose unit benches are locked and connect their ports by name.
* The grade's hand-off views and sign-off use the layout tool's extraction for the views and sign-off's own for the checks, as for 1.x.
