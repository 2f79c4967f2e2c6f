Leakage recovery: release 1.3
=============================

Release 1.3 is the routed release 1.2 layout (the ECO 1 layout) with threshold-voltage swaps in place: LVT to RVT, and SLVT to LVT or RVT, of the same cell and size (architecture, section Leakage recovery; design review, cases 24 to 27).
No cell is added, removed or moved and no wire changes, so the change is to the cells' implant layers only, and the function is that of release 1.2: the equivalence proof is against the synthesized patched RTL of release 1.2, and the testbench and the ECO 1 patch are locked.
``make leak`` builds it from the routed release 1.2 database, ``make leak-signoff`` signs it off with ``signoff/dpd_engine_leak.toml``, and ``make signoff`` builds and signs off releases 1.1, 1.2 and 1.3 in turn.

Runs
----

============== =========================================================================== ==========================================================
run            what                                                                        result
============== =========================================================================== ==========================================================
leak           ``make leak`` in the main checkout at commit 8e19696: the swap stage, the   66,948 cells swapped, every corner and mode clean, 4 min
               flow's final report and GDS steps
leak-no-rvt    ``make leak-no-rvt``: the swap with ``CELL_VTS="L SL"``, the RVT Liberty    stopped: ``_2596_ is INVx1_ASAP7_75t_R, which has no
               left out                                                                    Liberty cell at SS``
leak-equiv     ``make leak-equiv``: the swapped netlist against the synthesized patched    EQUIVALENT, 34 s
               RTL of release 1.2
leak-report    ``make leak-report``: every cell's leakage and slack at SS, TT and FF,      the tables below
               before and after, one corner a session
leak-record    ``make leak-signoff LEAK_SIGNOFF_FLAGS=--record`` (commit 8e19696 with the  SIGNOFF PASS, 31 passed; own checks pass
               views committed in 00f5ad1)
leak-drc-2,    ``signoff run signoff/dpd_engine_leak.toml --only drc --seed N``            PASS at each seed (114 windows each)
leak-drc-3,
leak-drc-4
release-1.3    ``make signoff`` in a clean checkout of commit 00f5ad1 with an empty        SIGNOFF PASS for ``dpd_engine`` (31), ``dpd_engine_eco1``
               ``build/``: releases 1.1, 1.2 and 1.3 built and signed off in turn          (32) and ``dpd_engine_leak`` (32); own checks pass on all
                                                                                           three layouts; 132 min
release run    ``signoff run signoff/dpd_engine_leak.toml --release`` in that checkout     SIGNOFF PASS, 32 passed, record 17 of 17; 31 min
ci             ``.ci/run`` in a clean clone of commit 655a360 with an empty HOME,          passed in 27.1 min; the swap stage gave the same swap
               beside release-1.3                                                          table and netlist as run leak
               and again at commit 8ef4d3e on an idle machine                              exit 0 in 23.1 min
============== =========================================================================== ==========================================================

The excerpt of the leak-record report is ``runs/leak_signoff.json`` and that of the release run ``runs/release13_signoff.json`` (``scripts/signoff_excerpt.py``); the figures are the ``dpd_engine_leak`` rows of ``runs/signoff.csv``, and run release-1.3 gave the same figures as leak-record but the simulation time.
Figures named "own" come from the project's sessions (``make leak-report``) on the parasitics of ``flow/extract_routed.tcl``, which equal those of sign-off; their leakage uses the timer's default activity, while sign-off's power check uses the bench workload's activity, and it reports SS only.

Starting point: release 1.2
---------------------------

Leakage of the standard cells by flavour and class, in uW. The SRAM Liberty has no power groups, so the SRAMs leak nothing in these figures.
Sign-off's figures are its per-instance power tables at SS of runs eco1-record (release 1.2) and leak-record (release 1.3), split by the project's classes (``flow/cell_classes.tcl``: clock-tree cells are the clock gates and every cell that drives a clock net; hold buffers are the flow's ``hold*`` cells).

========== ============ ============= ============= ============= ============= ============= =============
flavour    class        SS sign-off   SS own        TT own        FF own        SS sign-off   SS own
                        release 1.2   release 1.2   release 1.2   release 1.2   release 1.3   release 1.3
========== ============ ============= ============= ============= ============= ============= =============
L          register     507.89        514.05        53.47         29.19         23.36         24.54
L          clock        1.45          1.38          0.14          0.08          1.45          1.38
L          hold         33.29         28.97         2.87          1.52          0.66          0.69
L          logic        361.91        296.66        30.05         16.20         63.04         56.00
SL         register     28.69         31.47         5.26          3.41          2.14          2.26
SL         clock        268.43        182.37        29.58         18.89         268.43        182.37
SL         hold         0.16          0.13          0.02          0.01          0.11          0.09
SL         logic        145.19        128.21        20.83         13.28         26.47         24.01
R          register     0             0             0             0             70.24         72.18
R          hold         0             0             0             0             4.86          4.19
R          logic        0             0             0             0             47.14         37.84
all                     1347.01       1183.22       142.22        82.58         507.91        405.54
========== ============ ============= ============= ============= ============= ============= =============

After the swap the own figures at TT and FF are 50.89 uW (64.2% less) and 32.17 uW (61.0% less).
By class at SS (sign-off): registers 536.58 to 95.74 uW, hold buffers 33.45 to 5.63, other logic 507.10 to 136.66, and the clock tree 269.88 unchanged, which is now 53% of what is left.
Ties leak nothing in the kit's Liberty.

Worst setup slack through each cell at SS in ``func`` (the worst of its pins, clock pins aside), cells by class, before / after:

========== ========== ========== ========== ========== ========== ========== ========== ========== ========== ========== ========== ==========
class      < 30 ps    30-40      40-50      50-60      60-70      70-90      90-120     120-150    150-200    200-300    300-500    >= 500
========== ========== ========== ========== ========== ========== ========== ========== ========== ========== ========== ========== ==========
register   0 / 0      5 / 2242   26 / 1568  79 / 954   144 / 762  506 / 1584 1200/1764  1599/1284  3298/1763  5835/3662  6633/4129  1060/673
hold       0 / 0      1 / 163    34 / 133   46 / 109   14 / 104   5 / 156    250 / 133  88 / 157   174 / 209  549 / 544  1434/1389  541 / 39
logic      0 / 0      29 / 8995  90 / 4259  306 / 2189 590 / 1525 2254/3136  4352/4166  4499/2963  7287/3881  11744/6199 11051/9199 8536/4226
========== ========== ========== ========== ========== ========== ========== ========== ========== ========== ========== ========== ==========

415 logic cells (ties' loads and constant logic) have no timed path before or after.

Estimate before the swap.
The LVT and SLVT registers, hold buffers and logic whose worst slack at SS was at least a threshold, with the saving if each went to RVT at the kit's ratios (LVT leaks about 6.8 times its RVT twin, SLVT about 6.4 times LVT), own figures at SS:

============== ======== ================== ================= ===============
slack at least cells    their leakage (uW) saved at RVT (uW) leakage left
============== ======== ================== ================= ===============
40 ps          74,224   988.2              862.7             27.1%
90 ps          70,130   901.5              782.5             33.9%
150 ps         58,142   693.6              596.0             49.6%
200 ps         47,383   546.5              469.0             60.4%
============== ======== ================== ================= ===============

The target leaves 66.7% (0.898 of 1.347 mW).
Swapping only the cells with 200 ps or more, enough for a whole path of them to slow by a third, already leaves 60.4%, so the target was in reach before the swap ran; the clock tree's 20% (SL, not swapped) sets the floor.

RVT in the flow
---------------

Releases 1.1 and 1.2 load only the L and SL kit views, and still do: the rebuild before the swap and run release-1.3 both gave the DEF and netlist checksums (md5) of those releases (release 1.1 DEF ``f14d4ce4...``, netlist ``340a98d0...``; release 1.2 DEF ``65827b39...``, netlist ``6f023471...``), and release 1.3 came out the same in runs leak and release-1.3 (DEF ``e1e578c5...``, netlist ``2206ecac...``).
The steps of release 1.3 set ``CELL_VTS="L SL R"``, which ``flow/cell_libs.tcl`` turns into the RVT Liberty beside L and SL, and the flow's final report and GDS steps get the RVT LEF, Liberty and GDS through the platform's flavour list.
Every script that reads cell Liberty or models takes R cells there: the swap and its checks (``flow/leakage_swap.tcl``), the record figures (``flow/leakage_report.tcl``), the hand-off views and SDC (``flow/views.tcl``, ``flow/handoff_sdc.tcl``), the insertion check (``scripts/check_insertion.tcl``), the scan-shift simulation (``scripts/scan_shift.py``, the kit's RVT models as they are), the equivalence proof (``EQUIV_VTS``) and the GDS merge.
The database of release 1.2 holds no R master, so the swap reads the RVT LEF into it.

The swap stops on any instance whose master has no Liberty cell at the corner that it times.
With the RVT Liberty left out (``make leak-no-rvt``) it stopped as soon as the cells went to RVT for the cost estimate::

    leakage: swap func SS: 74499 candidates; kept: clock 1102, sram 23, tie 168, physical 80046, {dont_touch logic} 175
    Error: leakage_swap.tcl, 538 leakage: _2596_ is INVx1_ASAP7_75t_R, which has no Liberty cell at SS

Parasitics.
The layout tool's extractor gave 12% more capacitance on the release 1.2 layout than sign-off's (131.08 against 116.94 pF over the same nets), with the same rules and cut resistances.
The swap takes its slack from sign-off's parasitics, so ``flow/extract_routed.tcl`` extracts the routed release 1.2 DEF in OpenROAD, as sign-off does, and its SPEF equals that of run eco1-record below the header.
On it the swap session read release 1.2's worst setup at SS as 35.41 ps (sign-off 35.46 ps) and the worst hold at FF as 8.8 ps (sign-off 8.74 ps); its hold at SS read 22.0 ps against sign-off's 23.9 ps.
Wires do not change, so one SPEF serves every session of the stage.

The swap
--------

``flow/leakage_swap.tcl`` runs one corner and one mode a session, as sign-off times them, because the port budgets take their reference register at each corner on its own.

* Candidates (74,499): every LVT or SLVT cell but the clock-tree cells (1,102: clock gates and every buffer and inverter that drives a clock net), ties (168), taps, fill and decap, the SRAMs (23) and the port buffers that the flow holds (175, dont_touch).
  The 2,310 SRAM input pins and the cells between an SRAM pin and the registers on either side (2,551 gates, 1,012 launching and 1,824 capturing registers, on the side facing the SRAM) carry the SRAM guard.
* Cost: every candidate went to RVT at once (and the SLVT ones to LVT), and each cell's own delay change was measured there: for a gate its output arrival less its input arrival, for a register its clock-to-output change plus its setup change, launch and capture together (case 27). The slower neighbours make this pessimistic.
* Ranking: 76,948 steps (an SLVT cell has two, to LVT and then to RVT) by leakage saved at SS per picosecond of cost, with no class first.
* Batches of 2,000 steps in that order: each step goes in when its cost fits its cell's room (worst slack less the guard, at the time of the batch), then timing is updated, and wherever a path breaks a guard the swap with the least saving per picosecond that the path sees (on its nets, the batch's own swaps first) is given back, until none breaks.
* Guards in the session at SS in ``func``: 31 ps of setup slack on every path and 91 ps on paths that start or end at an SRAM pin, hold at 9.7 ps or more, and no slew, capacitance or fanout limit broken. The extra 1 ps above the targets' 30 ps, 90 ps and 8.7 ps covers the difference between this timer and sign-off's measured above.
* Then each of the six corners and modes in a session of its own (``func`` and ``shift`` at FF, TT and SS) gives back what breaks a guard there, until a whole round gives back nothing. Here the first round gave back nothing: ``shift`` keeps 1 ps of setup slack as its guard, and every session kept hold at 12.1 ps or more and broke no limit.
* Checks: the script stops if any cell is added, removed or changed other than in flavour, moved, reoriented or changed in status, or if any net's wire changes, and it writes the swaps in ``leakage_swaps.tsv`` beside the database.
* Supplies: a swap keeps each cell's supply pins on their nets, since the twins have the same pins, so no supply connection is made again; the sign-off run's LVS, grid and drop checks pass on the result. The flow's final report and GDS steps then run on the database as a flow variant of their own, with the RVT views in the platform's flavour list, as for ECO 1.

The first pass of 39 batches left 67,575 steps standing, and three more passes over the 7,641 steps that had waited for room added 65: over all batches 69,035 steps went in and 1,395 were given back. The session took about 45 s, loading included.

========== ======== ======== ======== ========
class      L to R   SL to L  SL to R  of
========== ======== ======== ======== ========
register   19,373   64       66       20,385
hold       3,061    1        0        3,136
logic      42,544   1,213    626      51,153
========== ======== ======== ======== ========

66,948 cells were swapped, 88.2% of the 75,944 placed cells; the SLVT share fell from 4.6% to 2.0% (own SLVT check), and RVT is 86.5% of the cells.
882 registers, 74 hold buffers and 6,770 gates keep their flavour: the 175 held port buffers, and cells on the paths that the guard holds.

SRAM and port paths
-------------------

Worst slack of each SRAM path class and each port group, own sessions on sign-off's parasitics (``make leak-report``), before / after, in ps.
SRAM reads start at the SRAM clock pin, writes end at an SRAM input; the groups are the SRAM pairs of the specification's memory table.

======================== ================= ================= ================= =================
path class               setup, SS         hold, FF          setup, SS         hold, FF
                         read              read              write             write
======================== ================= ================= ================= =================
FR (fine lines)          172.3 / 110.6     93.0 / 93.1       255.4 / 197.7     14.0 / 24.3
HR (half lines)          288.7 / 268.6     89.7 / 92.4       289.8 / 236.1     20.3 / 29.4
CB (coarse box)          141.2 / 119.8     89.9 / 93.0       178.0 / 98.6      27.6 / 38.1
CD (coarse rows)         246.4 / 214.3     102.7 / 102.7     312.8 / 255.9     13.4 / 22.8
PC (path costs)          211.5 / 203.6     78.9 / 79.6       133.4 / 96.8      11.5 / 21.7
FL (filter)              165.6 / 156.1     105.0 / 107.4     259.5 / 170.8     17.6 / 20.6
======================== ================= ================= ================= =================

Every SRAM class keeps more than the 90 ps guard at SS; the least are the path-cost writes (96.8 ps) and the coarse-box writes (98.6 ps).

======================== ================= ================= ================= =================
port group               input setup, SS   input hold, FF    output setup, SS  output hold, FF
======================== ================= ================= ================= =================
``fr_*``                 48.7 / 31.4       32.2 / 44.9       67.8 / 32.8       123.9 / 134.0
``hr_*``                 40.9 / 31.2       31.9 / 40.6       82.9 / 35.1       92.9 / 104.3
``out_*``                52.2 / 31.3       18.8 / 25.7       118.2 / 63.1      30.9 / 32.4
``apb_*``                2008.9 / 1893.7   8.8 / 14.1        2207.2 / 2142.1   35.6 / 48.4
``scan_*``               178.7 / 130.9     17.3 / 20.2       97.1 / 49.5       20.7 / 28.4
======================== ================= ================= ================= =================

The pixel inputs and the output stream keep the 30 ps guard inside the block; their budgets outside (280 and 310 ps) are unchanged.

Worst paths after the swap, sign-off run leak-record, ``func``:

=========== ========= ================================================ ================================================
check       slack     from                                             to
=========== ========= ================================================ ================================================
setup, SS   +31.0 ps  ``fr_valid``                                     ``u_intake.err_sos_misplaced``
setup, SS   +31.0 ps  ``hr_valid``                                     ``u_intake.u_coarse.ibuf_right[3]``
setup, SS   +31.1 ps  ``u_sgm.u_ur_tree.quarter[4]``                   ``u_sgm.u_ur_tree.minimum[0]``
setup, SS   +31.2 ps  ``out_ready``                                    ``u_output.store_count[3]``
hold, FF    +12.2 ps  ``u_regs.entry1[42]``                            ``u_regs.commit_pending``
hold, FF    +12.3 ps  ``u_intake.hs_right[2]``                         ``u_half_lines.ram_wdata_lo[18]``
hold, FF    +12.3 ps  ``scan_in[15]`` (``pclk``)                       ``u_apb_bridge.req_addr[4]``
=========== ========= ================================================ ================================================

Before the swap the worst setup path at SS was the coarse intake's modulo counter at +35.5 ps and the worst hold at FF +8.7 ps; hold gained where data paths slowed.

Sign-off of release 1.3
-----------------------

``signoff/dpd_engine_leak.toml`` includes the locked limits and the common settings, takes the patched design of release 1.2 (``design-eco1.json``) with its synthesized netlist as the reference, and holds a [frozen] table from the release 1.2 DEF that keeps ports, pins, pin order, outline, clock tree, placement, logic and the wiring of M1 to M7 and V1 to V6.
Its goals are the targets of the architecture.

==================================== ================== ================== ===============================
figure (sign-off)                    release 1.2        release 1.3        goal
                                     (eco1-record)      (leak-record)
==================================== ================== ================== ===============================
``leakage_power_mw`` (SS)            1.347              0.508 (-62.3%)     at most 0.898
``power_mw`` (SS)                    66.07              63.02              at most 66.07
internal, switching, clock (mW)      26.01, 11.71,      23.98, 11.53,
                                     10.02              9.93
``setup_slack_func_SS_ns``           0.0355             0.0310             at least 0.030
``setup_slack_func_TT_ns``, FF       0.1385, 0.1836     0.1260, 0.1779
``setup_slack_shift_SS_ns``          3.308              3.244
``hold_slack_ns`` (FF)               0.0087             0.0121             at least 0.0087
``hold_slack_func_SS_ns``, TT        0.0239, 0.0150     0.0241, 0.0193
``cells_added``, ``cells_moved``     n/a                0, 0               at most 0, 0
``nets_rerouted``                    n/a                0                  at most 0
``cells_removed``, ``cells_resized`` n/a                0, 66,948
``port_skew_ns``                     0.0220             0.0220
``clock_skew_ns``                    0.0353             0.0353
static drop (``ir_drop_pct``)        2.87% (18.1 mV)    2.67% (16.8 mV)    at most 3% (limit)
placed cells, wire length            75,944, 716,207 um 75,944, 716,207 um
==================================== ================== ================== ===============================

The sign-off command counts each swap as a resized cell; the frozen check's ``logic`` item allows sizes, and found 0 changes.
Frozen check lines (leak-record): ports, pins, pin_order, outline, clock_tree, placement, logic, and layer/M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7, each "0 changes".
Goal lines: ``leakage_power_mw`` 0.50791 (at most 0.898), ``power_mw`` 63.019 (at most 66.07), ``setup_slack_func_SS_ns`` 0.030994 (at least 0.03), ``hold_slack_ns`` 0.012144 (at least 0.0087), ``cells_added`` 0, ``cells_moved`` 0, ``nets_rerouted`` 0 (each at most 0).
The own checks on the swapped layout pass: scan shift through all 16 chains (1,024 bits, no mismatch), insertion delay 216.9 to 319.7 ps at SS (at most 380), SLVT share 2.0% (release 1.2: 4.6%; limit 28%), M7 and M6 straps 24.7% and 13.0%, and the placement check.

DRC draws windows of the die.
On the release 1.3 GDS the default draw (in leak-record) took 114 windows, seed 2 114 with 67 new and seed 3 114 with 41 new: 222 of the 570 windows (38.9%), every one passing, among them 205 of the 273 windows that hold standard cells, where the swaps are (``scripts/drc_windows.py``). A fourth draw, seed 4 (run leak-drc-4), added 21 windows: 243 of 570 (42.6%), 222 of the 273 with standard cells, again all passing.
The decks' only rule on the threshold layers forbids LVT, SLVT and SRAM implants overlapping; R cells draw none.

What was not done
-----------------

* The target was met with the first swap, so no second or third attempt was made.
* The leakage at TT and FF is the project's own figure with the timer's default activity; sign-off reports power at SS only.
* Every figure through the SRAMs rests on the scaled SRAM views and is an estimate; the 90 ps guard is there for that.
* The clock tree (270 uW at SS, SLVT) was not swapped, as the plan requires; it is now the largest part of the leakage.
* DRC was drawn on windows, not on the whole die (run record Release 1.1 for the coverage of earlier releases).
