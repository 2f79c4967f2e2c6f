Mends at the ports
==================

Five faults seen at the ports were in every release up to 3.0, at 16 and 8 lanes and at both clock rates.
We mended them in the RTL (and through it in the ECO 1 copy and the grade's sources) and laid out each product again: release 1.4 (the 1.45 GHz product in release 1.2's slot), release 2.1 (the 1.6 GHz grade) and release 3.1 (the compact derivative).
Releases 1.1 to 3.0 stay buildable at commit ecb4ddc.

Faults and mends
----------------

* An access acknowledged before a core reset ended normally with read data 0, or without ``apb_pslverr`` for an access in error, because the core cleared its answer under the reset while the bridge still saw the acknowledge. ``dpd_regs`` now holds ``ack_rdata`` and ``ack_err`` without a reset.
* A stale request could execute after a short core reset, because the request synchroniser was cleared by the reset and the core armed itself on that cleared sample. The synchroniser now has no reset, and ``core_active`` rises only once the core has seen the request low, so the bridge always ends a stale request with ``apb_pslverr`` first.
* A queued half-resolution stripe whose ``fr_sos`` was lost was popped only by a later ``fr_sos``, which a reader keeping the lead from both sides never sends once the ring is full. ``dpd_intake`` now pops the queue head (``HR_DROPPED``) when the coarse pass waits for ring rows that it holds, the fine pass is outside a stripe with no start held, and the full-resolution stream is dropping a stripe body. A two-cycle wait after every pop keeps a stale ``room_ok`` from popping a second entry.
* A fine slot's low ring row was applied only when the next fine slot started, which a reader in exact lockstep holds back until the coarse pass moves. The row is now applied one slot spacing after its own slot starts, which is when the next slot starts at full rate, so a read in flight keeps the same margin (the intake unit bench measures at least 2·64/``LANES``\ +3 cycles from the last reader's slot strobe to a coarse slot of the same field: 11 at 16 lanes, 19 at 8).
* With ENABLE at 0, a stripe whose first start had been taken never paired, because each stream's ``ready`` outside a stripe followed ENABLE alone. The full-resolution stream now also takes beats while the settings queue holds an entry, and the half-resolution stream while a full-resolution start is held with the queue empty.

Tests
-----

Every new run failed on the unmended RTL and passes on the mended one, in Verilator at 16 and 8 lanes.

========================= =============================================================================== ======================================================================================================
run                       un                                                                              mended RTL                                                                   mended RTL (16 / 8 lanes)
========================= =============================================================================== ======================================================================================================
``ack_reset_cut``         read of CAPABILITY cut 14.4 ns after its setup edge ended normally with 0       PASS, 31,540 cycles
``stale_request``         pclk 7 ns: 74 of 82 cut HEIGHT writes took effect; 625 ps and 5.814 ns: 2 of 75 PASS at all three clock pairs
``lost_fr_start``         watchdog, fr stripe 1 beat 6,144, hr stripe 2 beat 261                          PASS, 135,207 / 259,055
``lockstep_late``         watchdog, stripe 0 pixel 1,535, fr beat 4,100, hr stripe 1 beat 1               PASS, 129,765 / 249,287
``enable_between_starts`` ``fr_sos`` of stripe 1 not taken 4,001 cycles after it was offered              PASS, 171,823 / 335,461
``enable_held_start``     ``hr_sos`` of stripe 1 not taken 4,001 cycles after it was offered              PASS, 171,823 / 335,461
========================= =============================================================================== ======================================================================================================

The register and intake unit benches gained cases for each change and failed on the unmended RTL (``dpd_regs_tb`` 373 errors at each lane count, ``dpd_intake_tb`` stopped or failed on each of its three new checks); ``make unit`` passes 14 of 14.
The ten earlier bench runs give the cycle counts they gave before at both lane counts.
The grade's sources ran the two ENABLE runs at 625 ps (172,632 cycles, PASS).
``make bench-ports`` runs the six port runs outside sign-off on the RTL, on the ECO 1 copy (release 1.4) and on the grade's sources at 625 ps (releases 2.1 and 3.1), at 16 and 8 lanes: 36 runs, all ``BENCH PASS``.
On the grade's sources as they were before the mends (the RTL of commit ecb4ddc with that commit's ECO 1 and grade patches, built with the current ECO 1 bench at 625 ps), every new run failed at 16 and 8 lanes, with the same symptoms as on the RTL: ``lost_fr_start`` and ``lockstep_late`` by the watchdog, ``enable_between_starts`` and ``enable_held_start`` with the start not taken, ``ack_reset_cut`` with a read cut 14.0 ns after its setup edge ending normally with 0, and ``stale_request`` at pclk 7 ns and at 5.814 ns with a cut HEIGHT write taking effect after the core reset; ``stale_request`` at pclk 5 ns passes there, as it does on the unmended RTL, since no cut write lands at that clock pair.

The bench printed ``BENCH PASS`` after a failure reported from its main thread, which runs on in Verilator; it now prints it only without one.

Sign-off takes at most twelve bench runs, so the design files list the ten earlier runs, ``lost_fr_start`` and ``enable_between_starts``, and ``make bench-ports`` runs the other six at both lane counts in CI.

Layouts
-------

Every layout now reads release 1.2's slot from committed files: ``views/release-1.2/dpd_engine_frame.def``, written by ``scripts/def_frame.py`` from the routed release 1.2 DEF (rebuilt at ecb4ddc with its released checksum 65827b39), holds its outline, rows, macros, pins and M7 straps, and ``views/release-1.2/dpd_engine_pins.tcl`` its pin placement.
Release 1.4 lays out the ECO 1 copy with the product's flow settings and those pins, then runs the leakage stage, as the grade and the derivative do.
ECO 1's layout stage (``mk/eco1_layout.mk``, ``flow/eco1.tcl``) is no longer needed and stays in the tree outside the build.

Releases 1.4 and 3.1 were then rebuilt from the committed files in a new, empty build folder, and their views came out equal to the committed ones (those of 3.1 before the clock-buffer ECO below); release 2.1 was not rebuilt.

Release 3.1 needed two scripted ECOs after its leakage stage, both in ``make compact-leak`` and both flavour swaps of the same footprint that move no cell and change no wire, so that the layout needs only its final report and GDS again:

* Slew (``flow/eco_slew.tcl``, ``make compact-slew-eco``): its first sign-off found one pin, ``u_coarse_box._10032_/A``, at 324.85 ps against its 320 ps limit at SS. Its driver ``rebuffer7750`` (BUFx8) went from LVT to SLVT.
* Clock buffers (``flow/eco_clock_vt.tcl``, ``make compact-clock-eco``): run r31-insertion gave SIGNOFF PASS (setup +21.0 ps at SS, hold +10.8 ps at FF), but the own insertion check found 1,512 of the 20,401 ``clk`` pins over 380 ps at SS, the latest 391.0 ps at ``u_sgm.stage_word[67]`` on the flow's extraction (379.4 ps on the parasitics that sign-off extracts). Its path from the port ran through ten buffers, three of them LVT: the tree step swaps every buffer that the tree builder names as a leaf to LVT (``flow/cts_compact.tcl``), and two of those drive other buffers. The pclk tree is also later than release 3.0's (76.7 against 59.5 ps); its cause was not traced. The ECO swaps, in each round, the LVT buffer nearest the root on each late pin's path to SLVT, until every ``clk`` pin is 4 ps under the limit on the flow's extraction: 38 buffers in three rounds (35 BUFx8, two BUFx12f, one BUFx24), after which ``clk`` arrives between 273.2 and 375.0 ps (368.3 ps on sign-off's parasitics). In the ECO's own session worst setup at SS fell from +21.0 to +15.2 ps; a session at FF found hold +10.8 ps in mode ``func``, as before, and +10.8 ps in mode ``shift`` (+10.7 ps before). Swapping only the nine mid-tree LVT buffers would have left the latest pin at 381.8 ps.

Sign-off of the three layouts, each by ``make`` with ``--record`` (``runs/release14_signoff.json``, ``runs/release21_signoff.json``, ``runs/release31_signoff.json``), with the own checks in the same run:

================================ ============== ============== ==============
figure                           1.4            2.1            3.1
================================ ============== ============== ==============
run                              r14-record     r21-record     r31-record
verdict                          PASS, 31       PASS, 31       PASS, 31
clock period                     689.6 ps       625 ps         689.6 ps
setup at SS                      +29.3 ps       +5.8 ps        +17.7 ps
hold at FF                       +10.4 ps       +7.3 ps        +10.8 ps
port skew                        28.0 ps        21.1 ps        21.4 ps
insertion at SS (own)            205.6–327.1    193.8–283.4    273.2–375.0
leakage at SS                    0.438 mW       0.702 mW       0.367 mW
power at SS                      62.13 mW       70.13 mW       62.02 mW
static drop                      2.55%          2.76%          2.31%
cells placed                     76,134         75,063         76,177
utilisation                      67.7%          67.5%          74.1%
SLVT share (own)                 1.1%           2.7%           1.0%
router violations                0              0              0
================================ ============== ============== ==============

Run clean-mends, ``make signoff`` in a clean checkout of commit 4322204 with an empty build folder, rebuilt the three layouts from committed files and gave SIGNOFF PASS for each with 32 checks, the record check finding every recorded figure again; every own check passed (98 minutes).
CI (``.ci/run`` in a clean clone with an empty HOME) passed at the same commit in 24.5 minutes beside it.
Release 1.4's first sign-off, run r14-full at commit 459cff1, passed its 31 other checks with the same figures and failed only its record check, because ``runs/signoff.csv`` had no row for it yet.
The figures through the SRAMs are estimates, since the SRAM views are scaled from a typical-only model.
DRC ran on sign-off's default draw of windows only for these layouts: 114 of the 570 windows of releases 1.4 and 2.1 and 103 of the 513 of release 3.1 (``scripts/drc_windows.py`` on run clean-mends), all passing.
