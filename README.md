# Chomutov-DPD

Chomutov-DPD is the dual-pixel depth and bokeh-mask engine of the camera ISP.
It takes one stereo stripe (left and right 10-bit luma, 512 pixels wide) at full and half resolution, matches census codes over 32 coarse and 16 fine disparities, aggregates the fine costs semi-globally along four paths, smooths the disparity with an edge-aware filter and maps it through a focus-plane table to a blur radius, one pixel every 64/`LANES` cycles.
It is one flat hardened block, `dpd_engine`, in ASAP7 on a seven-layer stack (M1 to M7) at 1.45 GHz, with 23 SRAM macros. The current releases, with the mends at the ports and of the queue drop, are 1.4 (the 1.45 GHz product in release 1.2's slot), 2.1 (its 1.6 GHz grade, a new layout of the same function in the same slot) and 3.1 (its compact derivative, a new layout of the same function at 1.45 GHz in a slot 8.8% smaller); releases 1.0 to 3.0 came before them.
The released block has 16 disparity lanes (a pixel every four cycles); `LANES` = 8 is a variant built and checked at function and logic level (a pixel every eight cycles).

![Routed layout of release 1.1](runs/dpd_engine_routed.png)

The picture shows the routed release layout: SRAM macros in dark grey, standard cells coloured by unit, and pins as marks on their edge (pixel inputs green on the west, output red on the east, APB blue, clocks and resets orange and scan purple on the north).

| unit | colour | unit | colour |
|---|---|---|---|
| `u_intake` | olive | `u_fine_cost` | orange |
| `u_half_lines` | teal | `u_sgm` | blue |
| `u_fine_lines` | gold | `u_select` | cyan |
| `u_census5` | light green | `u_filter` | brown |
| `u_census7` | pink | `u_output` | red |
| `u_coarse_cost` | purple | `u_regs` | lavender |
| `u_coarse_box` | green | `u_apb_bridge` | navy |
| `u_coarse_rows` | maroon | flow buffers, top level | grey |

**Releases 1.4, 2.1 and 3.1: the mends at the ports.** Five faults seen at the ports were in every release up to 3.0: an access acknowledged before a core reset ended with a cleared answer, a stale request could execute after a short core reset, a queued stripe whose `fr_sos` was lost stopped a reader that keeps the lead from both sides, a reader in exact lockstep stopped when a stripe started late, and a stripe whose first start was taken before ENABLE fell never paired (run record Mends at the ports). A sixth came with the mend of the third and was in releases 1.4, 2.1 and 3.1 as first signed off: in the cycle in which the fine pass went idle, the drop of a queued stripe whose `fr_sos` was lost read ring room computed for the last flush slot, so after lost starts in two neighbouring stripes it dropped the next stripe before its `fr_sos`, and a reader that sends the half-resolution stream only as the full-resolution one moves then stopped both streams (run record Queue drop at fine idle). The RTL mends all six, and through it the ECO 1 copy and the grade's sources; each fault has a bench run that failed on the unmended RTL and passes now (the sixth's `lost_starts` failed at 16 lanes and `lost_starts_both` at 16 and 8), and the register and intake unit benches have cases of their own for the first five. Each product was laid out again from the mended sources: release 1.4 is the release 1.2 function in release 1.2's slot at 1.45 GHz (`mk/release14.mk`, `signoff/dpd_engine_r14.toml`), laid out anew with release 1.2's pins and then taken through the leakage stage, release 2.1 the 1.6 GHz grade and release 3.1 the compact derivative, built as releases 2.0 and 3.0 were. Every layout reads release 1.2's slot from committed files (`views/release-1.2/dpd_engine_frame.def`, written by `scripts/def_frame.py` from the release 1.2 DEF, and `views/release-1.2/dpd_engine_pins.tcl`), so no build depends on releases 1.1 and 1.2 any more. ECO 1's layout stage (`mk/eco1_layout.mk`, `flow/eco1.tcl`) is not needed by the new layouts and stays in the tree outside the build and CI; releases 1.1 to 3.0, with ECO 1 and the release checksums, build at commit ecb4ddc, and the layouts of 1.4, 2.1 and 3.1 before the sixth mend (runs r14-record, r21-record, r31-record, clean-mends and r14-frame) at commit 9962fd9. Release 2.1's first layout from the mended sources (run r21-drop) read 2.92% of static drop on VSS against the grade's 2.85%; its layout now adds extra M6 straps halfway between the core M6 pairs over the east of the centre band just before global route (`flow/pdn_east_m6.tcl`), so that placement and tree stay as they were: 20 on VSS, the worse rail, and 7 on VDD around its worst point, within the plan's 20% of M6 tracks. A scripted routing ECO then gives the buffer and the inverter that drove pins over the slew limit twice their size and routes their nets again (`flow/eco_slew_route.tcl`). Its leakage stage is followed by the setup ECO (`flow/eco_setup_vt.tcl`), which swaps the cells of path ends under 1 ps at SS to faster flavours and found none on this layout. Release 3.1 needed the clock-buffer ECO (`flow/eco_clock_vt.tcl`) on 6 buffers for the insertion limit, a flavour swap that moves no cell and changes no wire. Release 3.1's slew ECO (`flow/eco_slew.tcl`) is not needed by its new layout, which has no pin over its slew limit, and stays in the tree outside the build and CI; it runs at commit 9962fd9. `make r14-signoff`, `make 1g6-signoff` and `make compact-signoff`, each with `--record`, gave SIGNOFF PASS with 31 checks passed (runs r14-drop, r21-rails and r31-drop), and the own checks pass on all three; release 2.1's drop is 2.68% on both rails and its M6 straps take 19.6% of the M6 tracks (run record Queue drop at fine idle). The table below gives their figures. In a new clone of commit b0bb247 with an empty `build/` (run clean-rails), the three layouts came out with the main build's DEF, netlists and views, and `make signoff` without `--record` gave SIGNOFF PASS for all three (31 checks each, the record check comparing 17 of 17 figures in each; the lock check N/A, since that clone has no locked limits beside it), with every own check passing (`runs/clean_rails_signoff.txt`). The release runs `signoff run signoff/dpd_engine_r14.toml --release`, `signoff/dpd_engine_1g6.toml --release` and `signoff/dpd_engine_compact.toml --release` on the main build at commit 2c8d67c (runs rel-14, rel-21 and rel-31) gave SIGNOFF PASS with 32 checks each, the lock and the record check comparing 17 figures among them, antenna and levels not applicable (`runs/release14_release.json`, `runs/release21_release.json`, `runs/release31_release.json`).

![Routed layout of release 1.4](runs/release14_routed.png)

Release 1.4 by unit, in the colours of the first picture: release 1.2's macros, pins and straps, the logic placed anew; release 3.1 in the same colours ([by unit](runs/release31_routed.png), [by flavour](runs/release31_flavour.png)).

**Release 3.0: the compact derivative.** Release 3.0 is a new layout of the release 1.2 function at 1.45 GHz in the 266.06 x 182.52 um slot of a cost-down application processor: 48,561 um2 against 53,223, the product's height, so the pixel inputs still enter the west edge and the output stream leaves the east one (architecture, section Compact derivative; Chomutov-DPD specification, section Compact derivative; run record Compact derivative; design review, cases 35 to 39). It builds from the grade's sources (`make 1g6-sources`: the RTL, the ECO 1 patch and the grade's patch, which hold the release 1.2 function cycle for cycle) with the product's constraints, its design file `design-compact.json`, its flow settings `flow/config_compact.mk` and its make targets (`mk/compact.mk`); it needed no patch of its own. CD and the output stage move to the north row, so the south row keeps a 30.24 um fine cost area; the pins keep release 1.2's edges, layers and order (west and east pins at its heights, north pins spread over the free part of the shorter north edge); the grid has 46 M7 straps a rail (24.9% of the tracks) fed at both ends from the derivative's own feed points, and 0.792 um core M5 straps at 2.16 um. The first routed and swapped layout (run cmp-1) dropped 2.89% and 2.97% against the 2.87% limit and leaked 0.600 mW against the 0.55 mW goal; the denser M5 straps and LVT leaf buffers on the tree builder's SLVT tree took release 3.0 to 2.32% and 2.39% and 0.347 mW. `make compact-signoff CMP_SIGNOFF_FLAGS=--record` at commit fdf8bc1 (run cmp-record) gave SIGNOFF PASS for `dpd_engine_compact` with 31 checks passed: setup +27.7 ps at SS, hold +10.1 ps at FF, total power 61.94 mW against release 1.3's 63.0 mW (`runs/release30_signoff.json`); the routed netlist is proved equal to its sources (`make compact-equiv`), and the own checks written for this outline pass. In a new clone of commit e24e285 with an empty `build/`, `make signoff` (run release-3.0, 88 minutes) passed the DEF and netlist checksums of releases 1.1, 1.2, 1.3 and 2.0, rebuilt release 3.0 with the same DEF (31310846...) and netlist (94d8eddf...) as the main build, and gave SIGNOFF PASS for `dpd_engine_compact` with 32 checks passed, the record check comparing 17 of 17 figures among them, and the own checks passing. The release run `signoff run signoff/dpd_engine_compact.toml --release` on that build (run release-3.0-release, 36 minutes) gave SIGNOFF PASS with 32 checks passed, antenna and levels not applicable (`runs/release30_release.json`). Release 3.0 is signed off.

![Routed layout of release 3.0](runs/release30_routed.png)

Release 3.0 by unit, in the colours of the first picture: CD (maroon) and the output stage (red) now stand at the north row, the FL stacks end at the east core edge ([placed](runs/release30_placed.png), [by flavour](runs/release30_flavour.png), [global-route usage of M6 and M7](runs/release30_congestion.png)).

**Release 2.0: the 1.6 GHz grade.** Release 2.0 is a new layout of the release 1.2 function at 625 ps (1.6 GHz, 400 Mpixel/s at four cycles a pixel) in the slot of the 1.45 GHz product: the same die, every pin at the place, on the layer and in the order of release 1.2, and the same M7 straps (architecture, section 1.6 GHz grade; Chomutov-DPD specification, section 1.6 GHz grade; run record 1.6 GHz grade). `rtl/` stays frozen for releases 1.1 to 1.3: the grade builds from the ECO 1 copy of the RTL with its own patch `eco/grade_1g6.patch` (`make 1g6-sources`), its design file `design-1g6.json`, its constraints `constraints/1g6/func.sdc` (the one place that sets its period), its flow settings `flow/config_1g6.mk` and its make targets (`mk/grade_1g6.mk`). Six RTL changes, each from a timing report and each keeping the function cycle for cycle, took global route from -55.4 ps on 53 endpoints (no RTL change) to -13.8 ps on 3 with the pins fixed; the locked bench passes unchanged on the grade's design file (4.000 cycles a pixel). The grid has 0.792 um core M5 straps (0.6 um in 1.x), the tree SLVT buffers of x8 and up, and the pins are placed by release 1.1's pin placement. The leakage stage of release 1.3, now with its guards taken from its start (design review, case 28), swapped 54,856 cells of the routed layout with 105 path ends under their guard at its start and no stop; it took the drop under the grade's 2.85%. `signoff run signoff/dpd_engine_1g6.toml --record` gave SIGNOFF PASS with 31 checks passed (run g16-record, commit 9a9fff9): setup +8.2 ps at SS, hold +9.0 ps at FF, standard-cell leakage 0.702 mW against the 1.347 mW goal, total power 70.0 mW, drop 2.54% (VDD) and 2.69% (VSS) against 2.85%, and the frozen table found the ports, pins, pin order and outline of release 1.2 unchanged (`runs/release20_signoff.json`). The routed netlist is proved equal to the grade's sources, and the own checks pass (scan shift through 16 chains, insertion 230.4 to 346.0 ps at SS, SLVT 3.2%, M6 13.0% and M7 24.7% of tracks, the M7 stripes and the LEF's pins equal to release 1.2's, placement). In a clean checkout of commit 46f8655 with an empty `build/`, `make signoff` (run release-2.0, 75 minutes) rebuilt releases 1.1, 1.2 and 1.3 with their released DEF and netlist checksums and release 2.0 with the same DEF (b783d585...) and netlist (138f4202...) as the main build, and gave SIGNOFF PASS for `dpd_engine_1g6` with 32 checks passed, the record check comparing 17 figures with `runs/signoff.csv` among them, and the own checks passing. In a new checkout of commit 24fb6c5 with an empty `build/`, `make signoff` (run release-2.0b, 67 minutes) gave the same checksums, DEF and netlist and SIGNOFF PASS again, and the release run `signoff run signoff/dpd_engine_1g6.toml --release` on that build (run release-2.0-release, 38 minutes) gave SIGNOFF PASS with 32 checks passed, antenna and levels not applicable, and the same figures (`runs/release20_release.json`). Release 2.0 is signed off.

![Routed layout of release 2.0](runs/release20_routed.png)

Release 2.0 by unit, in the colours of the first picture: the macro rows and the pins are those of release 1.2, the logic is placed anew ([by flavour](runs/release20_flavour.png), [global-route usage of M6 and M7](runs/release20_congestion.png)).

**Release 1.3.** Release 1.3 is the release 1.2 layout with its leakage recovered by threshold-voltage swaps in place (architecture, section Leakage recovery; run record Leakage recovery). `flow/leakage_swap.tcl` ranks every LVT and SLVT cell outside the clock tree by the leakage that it saves at SS per picosecond of slack that it takes, a register charged with its launch and capture sides together, and swaps LVT to RVT and SLVT to LVT or RVT of the same cell and size while every path keeps 30 ps of setup slack at SS (90 ps where it starts or ends at an SRAM pin), hold stays at +8.7 ps or more and no slew, capacitance or fanout limit breaks, at every corner and in both modes. 66,948 of the 75,944 placed cells changed flavour, and none was added, removed or moved, nor any wire. Standard-cell leakage at SS fell from 1.347 to 0.508 mW (62.3% less, target at most 0.898 mW) and total power from 66.07 to 63.02 mW; setup at SS is +31.0 ps and hold at FF +12.1 ps. The swapped netlist is proved equal to the synthesized patched RTL of release 1.2, and `signoff run signoff/dpd_engine_leak.toml` passed with 31 checks (run leak-record), its frozen table finding 0 changes in ports, pins, pin order, outline, clock tree, placement, logic and every layer from M1 to M7. The testbench and the ECO 1 patch were locked before the work, so release 1.3 runs the function checks of release 1.2. In a clean checkout of commit 00f5ad1 with an empty `build/`, `make signoff` (run release-1.3, 132 minutes) rebuilt release 1.1 and release 1.2 with the DEF and netlist checksums of those releases and release 1.3 with the same DEF and netlist as run leak-record, and gave SIGNOFF PASS for all three configurations (`dpd_engine` 31 checks, `dpd_engine_eco1` 32, `dpd_engine_leak` 32, the record check among them), with the project's own checks passing on each layout. The release run of release 1.3 in the same checkout (`signoff run signoff/dpd_engine_leak.toml --release`) passed with 32 checks, the record check comparing 17 figures with `runs/signoff.csv` among them (`runs/release13_signoff.json`). CI (`.ci/run` in a clean clone with an empty HOME) passed at commit 655a360 in 27.1 minutes beside that sign-off, its swap stage giving the same swaps and netlist, and at commit 8ef4d3e in 23.1 minutes (exit 0) on an idle machine.

![Cell flavours of release 1.3](runs/release13_flavour.png)

The picture shows release 1.3 by flavour: RVT green, LVT blue, SLVT red, SRAMs dark grey; the LVT and SLVT cells left are the clock tree and the paths that the guard holds ([release 1.2 for comparison](runs/release12_flavour.png)).

**Release 1.2.** Release 1.2 is the layout of ECO 1, which puts the end-of-stripe flag on `out_data[26]`: 1 on the beat of pixel (511, `H`-1), the beat that `STRIPES_DONE` counts, and 0 on every other beat (Chomutov-DPD specification, section Focus table and output beat). The change was made the way a released block is changed. `rtl/`, `tb/` and the layout scripts stay as release 1.1 has them, the RTL and test change is a patch in `eco/` that `make eco1-sources` applies to a copy, and `flow/eco1.tcl` makes the change on the routed release 1.1 database. It is metal-only: the port joins the inverter that already gives the head register's last-of-stripe bit, no cell is added or moved, two nets are rerouted, and the port path meets its 310 ps budget with 192.3 ps to spare at SS and holds with 66.1 ps at FF. In a clean checkout of commit 1b4b4c4 with an empty `build/`, `make signoff` rebuilt the release 1.1 layout with the same DEF and netlist (SIGNOFF PASS, 31 checks passed, record among them) and then the ECO on it (run release-1.2): SIGNOFF PASS for `dpd_engine_eco1` with 32 checks passed, frozen, goals and record among them, and the project's own checks passing on both layouts. The release run of the ECO in the same checkout (`signoff run signoff/dpd_engine_eco1.toml --release`) passed with 32 checks, nothing open in `signoff/pending` and only the project's own rows in `tb/pending`. CI (`.ci/run` in a clean clone with an empty HOME) passed at 1b4b4c4 in 24.5 minutes, beside that sign-off. The first picture of this page is that of release 1.1, because the ECO's 60 um wire on the east edge does not show at its scale (run record ECO 1).

**Release 1.1.** Release 1.1 is the 16-lane block built from the RTL in which `LANES` also works at 8. That RTL at 16 lanes synthesizes to a netlist byte-identical to the frozen RTL's (484dadc), proved equal by the equivalence checker (run record Sixteen lanes against the frozen RTL), so the layout flow rebuilt the layout of release 1.0: identical DEF and routed netlist, and a GDS that differs only in its date stamps. The figures below come from run release-1.1: `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of commit bdf070c with an empty `build/` ended in SIGNOFF PASS (30 checks passed) with the project's own checks passing, and wrote a `runs/signoff.csv` equal to the committed one. The release run of the same checkout (`signoff run signoff/dpd_engine.toml --release`) passed with 31 checks, the record check among them, and nothing open in either pending list at that commit. Two rows of the project's own were added to `tb/pending` later, for the two items below that fall short of a goal without failing a check: the DRC window coverage and the eight-lane saving. CI (`.ci/run` in a clean clone with an empty HOME) passed at commit 281341a in 24 minutes. A second clean checkout, of commit 281341a with the testbench at both lane counts, ran `make signoff` from an empty `build/`: SIGNOFF PASS with 31 checks passed, the record check among them, the project's own checks passing, and the same DEF and netlist again. Timing and power through the SRAMs rest on slow and fast views scaled from the kit's typical-only models and are estimates.

Release 1.4 is built by `make r14-leak` (the ECO 1 copy laid out in release 1.2's slot, then the leakage stage) and signed off by `make r14-signoff` (views, `signoff run signoff/dpd_engine_r14.toml`, the own checks, the M7 strap, LEF pin and feed-point checks). Release 2.1 is built by `make 1g6-leak` (the grade's flow through routing with the extra M6 straps, the routing ECO for the slew limit, the leakage stage, the setup ECO, the flow's final report and GDS) and signed off by `make 1g6-signoff`. Release 3.1 is built by `make compact-leak` (the derivative's flow to GDS, the leakage stage and the clock-buffer ECO) and signed off by `make compact-signoff` (views, `signoff run signoff/dpd_engine_compact.toml`, the own checks, the port-spread check and the feed-point check). `make signoff` runs the three, one sign-off at a time.
The earlier releases build at their own commits: clone the repository beside the locked limits, check out the commit and run the target with an empty `build/`. Release 1.0 is `make signoff` at 3366a66 and release 1.1 the same at bdf070c. At ecb4ddc, `make final` rebuilds the release 1.1 layout from the frozen sources, `make eco1` the release 1.2 layout on it, `make leak` the release 1.3 layout on that and `make 1g6-leak` release 2.0, each with the DEF and netlist of its release, and `make signoff` compares those four with their released checksums (`runs/release_checksums.md5`) and signs off release 3.0 (run release-3.0); `make signoff-1x` there signs off releases 1.1 to 1.3 (run release-1x-check at 3c5111b: SIGNOFF PASS for all three, the record check comparing 17 of 17 figures for each).

## Targets and measured results

Every figure comes from run release-1.3, the sign-off of release 1.3 (`signoff/dpd_engine_leak.toml`) by `make signoff` in a clean checkout of commit 00f5ad1, whose figures equal those of run leak-record (run record Leakage recovery, `runs/leak_signoff.json`, `runs/signoff.csv`), or a script of this project on the same layout where marked "own" (the own checks ran in run release-1.3 too). Rows that the swap does not change carry the figures of release 1.2 (run release-1.2, commit 1b4b4c4), which equal those of release 1.1 apart from ECO 1. Every row is met, the DRC row on the windows that were drawn; what stays open (DRC coverage of the whole die, the eight-lane saving, thin setup margin, the untouched clock-tree leakage and the estimates) is listed under Open items and, where it misses a figure, in `tb/pending`.

| target | limit | measured | state |
|---|---|---|---|
| core clock | 1.45 GHz (689.6 ps) at SS, 5% OCV | setup +31.0 ps (func, SS); release 1.2 +35.5 ps | met (estimate through SRAMs) |
| hold | SS, TT and FF, 8 ps uncertainty | +12.1 ps (FF); release 1.2 +8.7 ps | met (estimate through SRAMs) |
| APB clock | 200 MHz, asynchronous | all paths met; crossings bounded and checked | met |
| scan shift | 100 MHz, 16 chains, full scan with clock gating | setup +3.24 ns (SS); 16 chains shift 64 bits each with no mismatch (own) | met |
| uncertainty and I/O budgets | 3% setup, 8 ps hold; pixel 280 ps, output 310 ps, APB 2.5 ns | sdc, constrained and exceptions checks pass | met |
| insertion delay | at most 380 ps at SS | 216.9 to 319.7 ps at every register and SRAM clock pin (own) | met |
| port skew | registers on port paths within 5% of the period | 22.0 ps (limit 34.5 ps) | met |
| SLVT share | at most 28% of cells; release 1.3 at most release 1.2's 4.6% | 2.0% (own); release 1.2 4.6% | met |
| leakage | standard cells at most 0.898 mW at SS, a third below release 1.2; total power not above 66.07 mW | 0.508 mW (release 1.2: 1.347 mW, 62.3% less); total 63.02 mW | met |
| size | about 80,000 cells estimated | 66,863 cells synthesized (66,781 logic cells) at `LANES` = 16 for release 1.1 (run release-1.1, commit bdf070c), 66,856 for the patched RTL of releases 1.2 and 1.3 (run release-1.3), the top of its range; 75,944 placed with scan, repair, tree and 3,136 hold buffers | met |
| outline | 1.6:1, 62% starting utilization, fixed at RTL freeze | die 291.6 x 182.5 um (53,223 um2, 1.598:1), core 290.52 x 181.44 um; 62.0% from the synthesized area at the freeze (commit 484dadc), 66.6% at placement, 67.6% routed (run release-1.1) | met |
| pins | pixel west, output east, APB, clocks and scan north | placement check passes (own) | met |
| layers and straps | M1 to M7; straps at most 25% of M7 and 20% of M6 | nothing above M7; M7 24.7%, M6 13.0% (own) | met |
| static IR drop | 3% per rail, fed at both ends of every M7 strap | 2.47% VDD, 2.67% VSS (16.8 mV); release 1.2 2.64% and 2.87% | met (estimate: SRAM power from the specification) |
| throughput | at most 64/`LANES` cycles per pixel | 4.000 at 16 lanes (`bench_cycles_per_pixel`); 8.000 at 8 lanes (run lanes8, commit ed161f9) | met |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers on every window drawn: 243 of the die's 570 windows over four draws of release 1.3 (default in run leak-record at 8e19696, seeds 2 to 4 in runs leak-drc-2 to 4 on the same layout), 222 of them among the 273 that hold standard cells; 310 windows over eleven draws of release 1.1 (run record Release 1.1, commit bdf070c) and the 6 windows of ECO 1's wiring (run release-1.2); LVS clean (run release-1.3) | met on the windows drawn |
| leakage recovery | threshold-voltage swaps only; ports, pins, pin order, outline, clock tree, placement, logic and the wiring of M1 to M7 kept | 66,948 cells swapped; 0 added, 0 moved, 0 nets rerouted (goals at most 0); every frozen item 0 changes | met |
| ECO 1 (release 1.2) | metal-only where timing allows; pins, pin order, outline, clock tree, placement and base layers kept | metal-only: 0 cells added, 0 moved, 2 nets rerouted (own goals at most 0, 0 and 5); every frozen item 0 changes; `out_data[26]` setup +192.3 ps at SS against the 310 ps budget, hold +66.1 ps at FF (run release-1.2) | met |
| function | bench, coverage, mutants, equivalence, gate-level, crossings | all pass in run release-1.3; lines 99.8%, branches 99.5%, mutants 29 of 30 and 16 of 20; the swapped netlist proved equal to the synthesized patched RTL | met |
| hand-off views | LEF and Liberty at SS, TT and FF equal to a fresh build | rebuilt check passes for release 1.1 (5 views in `views/`), release 1.2 (`views/release-1.2/`) and release 1.3 (`views/release-1.3/`) | met |
| power | no limit | 63.0 mW at SS: 27.8 mW SRAMs, 9.9 mW clock, 25.3 mW the rest (release 1.2: 66.1 mW) | estimate |

Two clock figures count different things. The clock skew of sign-off, 35.3 ps at SS (`clock_skew_ns`), is taken over the block's own registers, without the SRAM clock pins. The 103.0 ps that the insertion check prints is the spread of clock arrival over all 20,362 clock pins of `clk`, the 23 SRAM clock pins included, on the router's own extraction. The SRAM clocks are aimed ahead of the registers on purpose, and they make the early end: on sign-off's parasitics at SS the SRAM clock pins see 214.7 to 270.8 ps and the registers 277.6 to 315.1 ps (`make closure-reports`, run release-1.1).

## Releases 1.4, 2.1 and 3.1 targets and measured results

The limits are those of each release's line (`signoff/dpd_engine.limits.toml`, `signoff/dpd_engine_1g6.limits.toml`, `signoff/dpd_engine_compact.limits.toml`), with the figures of the sign-off runs named in the header (`runs/release14_drop_signoff.json`, `runs/release21_rails_signoff.json`, `runs/release31_drop_signoff.json`, `runs/signoff.csv`), or a script of this project on the same layout where marked "own"; the own checks ran in the same `make` runs. The three runs judged the layouts with the queue-drop mend, built from committed files in a build folder that was empty at the start (run record Queue drop at fine idle): r14-drop at commit 2939d51, r31-drop at 9690ec9 and r21-rails at edc4816; their views are the committed ones. Releases 1.4, 2.1 and 3.1 are closed; the open items below list what the three leave. Figures through the SRAMs are estimates.

| target | limit | release 1.4 (r14-drop) | release 2.1 (r21-rails) | release 3.1 (r31-drop) | state |
|---|---|---|---|---|---|
| core clock | 689.6 ps (1.4, 3.1), 625 ps (2.1) at SS | setup +27.9 ps | setup +4.7 ps | setup +9.3 ps | met (estimate through SRAMs) |
| hold | SS, TT and FF, 8 ps uncertainty | +9.5 ps (FF) | +9.2 ps (FF) | +9.3 ps (FF) | met |
| insertion delay | at most 380 ps at SS | 223.2 to 341.2 ps at every `clk` pin (own) | 218.1 to 317.4 ps (own) | 233.8 to 374.9 ps (own), after the clock-buffer ECO; 384.1 ps before it | met |
| port skew | within 5% of the period | 34.1 ps (limit 34.5 ps) | 19.8 ps (limit 31.25 ps) | 23.2 ps (limit 34.5 ps); port registers within 25.3 ps of the budgets' mean at SS (own) | met |
| leakage | 1.4: at most 0.898 mW (release 1.3's goal); 2.1: at most 1.347 mW; 3.1: at most 0.55 mW (the plan's goals) | 0.529 mW | 0.784 mW | 0.448 mW | met |
| power | 1.4: at most 66.07 mW; otherwise no limit | 63.14 mW at SS | 71.23 mW | 62.87 mW (27.93 mW SRAMs, 8.98 mW clock) | 1.4 met; estimate |
| static IR drop | 3% (1.4), 2.85% (2.1), 2.87% (3.1) per rail | 2.44% VDD, 2.61% VSS | 2.68% VDD, 2.68% VSS (16.9 mV each); 2.92% on VSS in r21-drop, before the extra M6 straps | 2.35% VDD, 2.36% VSS (14.9 mV) | met (estimate) |
| SLVT share | at most 28% | 1.9% (own) | 3.5% (own) | 1.4% (own) | met |
| layers and straps | M7 at most 25%, M6 at most 20% | M7 24.7%, M6 13.0% (own); M7 straps and LEF pins equal release 1.2's (own) | M7 24.7%, M6 19.6% (own); M7 straps and LEF pins equal release 1.2's (own) | M7 24.9%, M6 13.0% (own); every feed point on its own strap (own) | met |
| slot | release 1.2's ports, pins, pin order, outline (3.1: ports and order, release 3.0's outline) | frozen table: 0 changes | frozen table: 0 changes | frozen table: 0 changes; pin and placement checks pass (own) | met |
| function | bench (12 runs), coverage, mutants, gate-level, equivalence; `make bench-ports` | all pass; lines 99.9%, branches 99.6%, mutants 96.7% and 80% in control | all pass; lines 99.9%, branches 99.6%, mutants 96.7% and 85% in control | all pass; lines 99.9%, branches 99.6%, mutants 96.7% and 85% in control | met |
| scan | 16 chains | 16 chains shift with no mismatch, longest 1,355 (own) | 16 chains shift with no mismatch, longest 1,357 (own) | 16 chains shift with no mismatch, longest 1,357 (own) | met |
| DRC, LVS | no class of error beyond a stock block's | default draw passes, 114 of 570 windows (20.0%); LVS passes | default draw passes, 114 of 570 windows (20.0%); LVS passes | default draw passes, 103 of 513 windows (20.1%); LVS passes | met on the windows drawn; coverage open (`tb/pending`) |
| sign-off | SIGNOFF PASS and the release run | SIGNOFF PASS, 31 checks (r14-drop); clean checkout: SIGNOFF PASS (clean-rails); `--release`: SIGNOFF PASS, 32 checks (rel-14) | SIGNOFF PASS, 31 checks (r21-rails); clean checkout: SIGNOFF PASS (clean-rails); `--release`: SIGNOFF PASS, 32 checks (rel-21); r21-drop: SIGNOFF FAIL on the drop alone | SIGNOFF PASS, 31 checks (r31-drop); clean checkout: SIGNOFF PASS (clean-rails); `--release`: SIGNOFF PASS, 32 checks (rel-31) | signed off |

## Release 3.0 targets and measured results

The derivative's locked limits (`signoff/dpd_engine_compact.limits.toml`) and the plan's targets for it, against run cmp-record, the sign-off of release 3.0 at commit fdf8bc1 (`runs/release30_signoff.json`, `runs/signoff.csv`), or a script of this project on the same layout where marked "own"; release 1.3's figures from run release-1.3 beside them.

| target | limit (release 3.0) | release 3.0 (cmp-record) | release 1.3 (release-1.3) | state |
|---|---|---|---|---|
| core clock | 1.45 GHz (689.6 ps) at SS, 20.7 ps setup uncertainty, 5% OCV | setup +27.7 ps (func, SS) | +31.0 ps | met (estimate through SRAMs) |
| hold | SS, TT and FF, 8 ps uncertainty | +10.1 ps (FF) | +12.1 ps | met (estimate through SRAMs) |
| I/O budgets | pixel 280 ps, output 310 ps, APB 2.5 ns outside | sdc, constrained and exceptions checks pass | same budgets | met |
| insertion delay | at most 380 ps at SS | 247.3 to 353.5 ps at every `clk` pin (own) | 216.9 to 319.7 ps | met |
| port skew | port registers within 34.5 ps (5%) of their mean | 20.6 ps; 24.5 ps from the budgets' mean at SS (own) | 22.0 ps | met |
| leakage | standard cells at most 0.55 mW at SS (goal) | 0.347 mW; 0.600 mW in run cmp-1 (SLVT tree) | 0.508 mW | met |
| SLVT share | at most 28% | 1.1% (own) | 2.0% | met |
| static IR drop | 2.87% per rail (the top keeps 0.12% of 3% at 63 mW), SRAMs at 1.5, 1.0 and 0.6 mW | 2.32% VDD, 2.39% VSS (15.1 mV); 2.89% and 2.97% in run cmp-1 | 2.47% and 2.67% | met (estimate: SRAM power from the specification) |
| power | no limit; against release 1.3 | 61.94 mW at SS: 27.9 mW SRAMs, 8.7 mW clock | 63.0 mW | estimate |
| outline | die area 48,450 to 48,650 um2, aspect 1.44 to 1.47 | 266.06 x 182.52 um, 48,561 um2, 1.4577; 73.0% placed, 74.2% routed | 291.60 x 182.52 um | met |
| pins | release 1.2's edges, layers and order; west and east at its heights | frozen table: ports and pin order unchanged; pin check passes (own) | release 1.2's | met |
| straps | M7 top layer, M7 at most 25%, M6 at most 20% | M7 24.9%, M6 13.1% (own); every feed point on its own strap (own) | 24.7%, 13.0% | met |
| throughput | at most 4.0 cycles per pixel | 4.000 (`bench_cycles_per_pixel`) | 4.000 | met |
| function | locked bench unchanged; netlist proved equal to its sources | bench, coverage, mutants, gate-level, equivalence and rtl checks pass; equivalence proof EQUIVALENT (own) | all pass | met |
| DRC, LVS | no class of error beyond a stock block's | LVS passes; 0 judged markers on every window drawn: 186 of the die's 513 windows over three draws (default in run cmp-record, seeds 2 and 3 in runs cmp-drc-2 and cmp-drc-3), 170 of the 216 that hold standard cells | 243 windows over four draws | met on the windows drawn |
| hand-off views | LEF, Liberty at SS, TT and FF and scan chains equal to a fresh build | rebuilt check passes for `views/release-3.0/` | passes | met |
| scan | 16 chains, full scan | 16 chains shift with no mismatch, longest 1,357 (own) | 16 chains | met |
| sign-off | SIGNOFF PASS and the release run | SIGNOFF PASS, 31 checks (cmp-record); clean checkout: SIGNOFF PASS, 32 checks (release-3.0, commit e24e285); `--release`: SIGNOFF PASS, 32 checks (release-3.0-release) | SIGNOFF PASS and `--release` | met |

## Release 2.0 targets and measured results

The 1.6 GHz grade's locked limits (`signoff/dpd_engine_1g6.limits.toml`) and the plan's targets for it, against run g16-record, the sign-off of release 2.0 at commit 9a9fff9 (`runs/release20_signoff.json`, `runs/signoff.csv`), whose figures runs release-2.0 (clean checkout of 46f8655), release-2.0b and release-2.0-release (`--release`, new checkout of 24fb6c5) gave again, or a script of this project on the same layout where marked "own"; release 1.3's figures from run release-1.3 beside them.

| target | limit (release 2.0) | release 2.0 (g16-record) | release 1.3 (release-1.3) | state |
|---|---|---|---|---|
| core clock | 1.6 GHz (625 ps) at SS, 18.75 ps setup uncertainty, 5% OCV | setup +8.2 ps (func, SS) | +31.0 ps at 689.6 ps | met (estimate through SRAMs) |
| hold | SS, TT and FF, 8 ps uncertainty | +9.0 ps (FF) | +12.1 ps | met (estimate through SRAMs) |
| I/O budgets | pixel 280 ps, output 310 ps, APB 2.5 ns outside, as for 1.x | sdc, constrained and exceptions checks pass | same budgets | met |
| insertion delay | at most 380 ps at SS | 230.4 to 346.0 ps at every register and SRAM clock pin (own) | 216.9 to 319.7 ps | met |
| port skew | port registers within 31.25 ps (5%) of their mean | 25.1 ps | 22.0 ps (limit 34.5 ps) | met |
| leakage | standard cells at most release 1.2's 1.347 mW at SS (goal) | 0.702 mW; 1.472 mW on the grade's layout before the leakage stage (run g16-route4, an earlier layout) | 0.508 mW | met |
| SLVT share | at most 28%; the leakage goal bounds it | 3.2% (own) | 2.0% | met |
| static IR drop | 2.85% per rail (the top keeps 0.15% of 3%), SRAMs at 1.66, 1.11 and 0.67 mW | 2.54% VDD, 2.69% VSS (16.9 mV) | 2.47% and 2.67% against 3% | met (estimate: SRAM power from the limits) |
| power | no limit | 70.0 mW at SS: 30.9 mW SRAMs, 10.6 mW clock | 63.0 mW | estimate |
| outline, pins, straps | die 291.60 x 182.52 um, every pin's place, layer and order and the M7 straps of release 1.2; M7 at most 25%, M6 at most 20% (13% planned) | frozen table: ports, pins, pin order, outline unchanged; M7 stripes and LEF pins equal release 1.2's (own); M7 24.7%, M6 13.0% (own) | same die and pins | met |
| throughput | at most 4.0 cycles per pixel | 4.000 (`bench_cycles_per_pixel`) | 4.000 | met |
| function | locked bench unchanged on the grade's design file; netlist proved equal to the grade's sources | bench, coverage, mutants, gate-level, equivalence and rtl checks pass; lines 99.8%, branches 99.5%, mutants 96.7% and 85% in control; equivalence proof of the routed netlist EQUIVALENT (own) | all pass | met |
| DRC, LVS | no class of error beyond a stock block's | LVS passes; 0 judged markers on every window drawn: 258 of the die's 570 windows over five draws (default in run g16-record, seeds 2 and 3 in runs g16-drc-2 and g16-drc-3 at commit 9a9fff9, seeds 4 and 5 in runs g16-drc-4 and g16-drc-5 on the same layout rebuilt at commit 24fb6c5 in run release-2.0b), 231 of the 272 that hold standard cells | 243 windows over four draws | met on the windows drawn |
| hand-off views | LEF, Liberty at SS, TT and FF and scan chains equal to a fresh build; LEF pins equal release 1.2's | rebuilt check passes for `views/release-2.0/` | passes | met |
| scan | 16 chains, full scan | 16 chains shift with no mismatch, longest 1,357 (own) | 16 chains | met |
| sign-off | SIGNOFF PASS and the release run | SIGNOFF PASS, 31 checks (g16-record); `--release`: SIGNOFF PASS, 32 checks, antenna and levels not applicable (release-2.0-release, commit 24fb6c5) | SIGNOFF PASS and `--release` (release-1.3 and its release run) | met |

## Eight lanes

`LANES` = 8 gives the same output beats as 16 for the same inputs and registers, one pixel every eight cycles. It is a variant with no layout of its own, because the macros set the outline (design review, case 17): `make synth cells trial-place LANES=8` synthesizes it and places it once in the released outline, and `signoff run signoff/dpd_engine.toml -D variant=-lanes8 --only function,logic` checks it (run record Eight-lane variant).

| figure | 16 lanes | 8 lanes |
|---|---|---|
| cycles per pixel (bench workload) | 4.000 | 8.000 |
| synthesized cells | 66,863 | 63,930 (-4.4%) |
| of which the lanes | 5,625 (16 x `dpd_sgm_lane`) | 3,128 (8 x `dpd_sgm_lane_pair`) |
| `u_sgm` | 14,761 | 11,827 |
| every other unit | 52,102 | 52,103 |
| placed setup slack at SS, ideal clocks (TNS) | -302.0 ps (-38.2 ns), closes to +35.5 ps after tree and repair | -246.5 ps (-25.3 ns), not taken further |
| sign-off function and logic checks | PASS (release-1.1) | PARTIAL, 10 passed, nothing failed |

The requirements expect about a third less logic at 8 lanes. The variant saves 4.4%, about 19,400 cells short, because only the lanes scale: the census windows, cost units, box filter, store capture, selection, filter, output and the focus tables are the same hardware at both values, and they are 78% of the cells.

## RTL freeze

The RTL was frozen at commit 484dadc (16 lanes).
Synthesis of that RTL gives 66,781 cells, 20,385 of them registers, and 9,869 um2 of cell area beside 22,823 um2 of macros.
At 62% utilization, counted as cell and macro area over the core, and 1.6:1 wide, the outline is a core of 290.52 x 181.44 um (672 rows) in a die of 291.60 x 182.52 um, used from then on.
Later RTL changes need a reason from a report, a review or a failing test.
One was made: `LANES` = 8, which the requirements' architecture allows and the frozen RTL did not build. At 16 lanes the changed RTL synthesizes to the same netlist, byte for byte, as the frozen one (run record Sixteen lanes against the frozen RTL), so the outline and the layout stand.

## Open items

- Release 2.1's drop (2.68% on both rails against 2.85%) rests on extra M6 straps in the east of the centre band (20 on VSS, 7 on VDD), added after placement and tree, which with the core's pairs take 558 of 2,852 M6 tracks (19.6%, own) against the plan's 20%; its first layout from the mended sources read 2.92% (run r21-drop). A pair of each rail over the same area (run r21-eco) read 2.67% but took 22.3% of the M6 tracks. The core M6 pitch of 5.4 um, from the floorplan or from global route on, lowered the own analysis more but routed to layouts 37.3 and 18.9 ps under setup at SS (commits 496152a and 3a0b4d1; run record Queue drop at fine idle).
- Releases 1.1 to 3.0 are no longer built at the current commit: they carry the five faults at the ports, and their layouts, ECO 1 and the release checksums (`runs/release_checksums.md5`) build at commit ecb4ddc, where `make signoff` rebuilt releases 1.1 to 2.0 with their checksums and signed off release 3.0 (run release-3.0).
- The drop of a queued stripe whose `fr_sos` was lost rests on the reader's lead: a lead of more than 16 full-resolution rows, which the stream contract excludes, can drop every later stripe (specification, section Stripes and streams).
- Release 2.1 holds setup at SS by 4.7 ps and hold at FF by 9.2 ps (release 2.0: 8.2 and 9.0 ps; r21-eco, with the same placement and tree and other routing: 9.8 and 9.8 ps). The setup ECO (`flow/eco_setup_vt.tcl`) swapped one hold buffer on the `out_ready` path of run r21-drop and none on the current layout, where the flow's timer reads no path end under 1 ps; with a 5 ps target it stops on r21-drop's `out_ready` path, which has no cell left to swap but registers and port buffers. A new placement and tree of the grade move its worst slack by tens of picoseconds, as the run record 1.6 GHz grade describes.
- Sign-off takes at most twelve bench runs, so eight of the port runs run in `make bench-ports` (CI) and not in sign-off's bench, coverage and mutant checks.
- Release 1.4's port skew is 34.1 ps against its 34.5 ps limit (28.0 ps on its layout before the queue-drop mend): at SS the pixel interface's registers take the clock 2.6 ps before to 34.3 ps after the budgets' reference (`make r14-port-clocks`).
- Three hand-made mutants of the queue drop's idle test survive `lost_starts`, `lost_starts_both` and `lost_fr_start`; the testbench notes argue each equivalent, without a proof.
- Release 3.1 needed a clock-buffer ECO after its leakage stage (6 buffers swapped to SLVT, `flow/eco_clock_vt.tcl`) for the insertion limit. The leakage stage leaves a slew limit over that it finds at its start, which its layout before the queue-drop mend had on one pin (the slew ECO at commit 9962fd9); the current layout has none.
- The derivative's tree step (`flow/cts_compact.tcl`) swaps every buffer that the tree builder names as a leaf to LVT, and some of those drive other buffers: release 3.1's tree reached 384.1 ps on the flow's extraction before the clock-buffer ECO (391.0 ps on its layout before the queue-drop mend). Swapping only the buffers that drive no buffer would change the tree of every later layout of the derivative; the layout for the queue-drop mend changed nothing but the mend, so it is still open.
- The own insertion check reads the flow's extraction, which gives more delay than sign-off's parasitics: 374.9 against 363.8 ps at the latest `clk` pin of release 3.1 after its ECO. The check keeps the flow's extraction, the more pessimistic of the two.
- Release 3.0's DRC covered 186 of the 513 windows over three draws (`tb/pending`, `drc_window_coverage`).
- Release 3.0's cell regions are placed at 0.78 to 0.81 against a placement density of 0.68, because the channels hold no rows (run record Compact derivative); global routing left no edge without a free track but 5,488 over the router's margin, against 554 in release 2.0, and detailed routing ended clean after 30 passes. M7 straps take 1,029 of the 1,035 tracks that 25% allows.
- Release 3.0's tree is the builder's SLVT tree with its 835 leaf buffers swapped to LVT (`flow/cts_compact.tcl`), not the builder's own choice throughout: at 689.6 ps the builder's SLVT tree leaked 0.292 mW of the first layout's 0.600 mW against the 0.55 mW goal, and an LVT tree from the builder reached 394.8 ps at SS against the 380 ps limit (design review, case 39; run record Compact derivative).
- The leakage stage now takes an end that stood less than 0.5 ps above its guard and crosses it with no swapped cell on it as a start end, and its rounds of giving back are bounded at 300 for the derivative (60 for releases 1.3 and 2.0), both because the derivative's layouts stopped the stage.
- Release 2.0 holds setup at SS by 8.2 ps. The grade's port paths (pixel inputs into the intake, `out_ready` into the output FIFO, the ready outputs) and the census compares are the closest, as the plan foresaw; every layout run of the grade drew a new placement and tree, and the worst slack of such runs at global route moved between -70 and +11 ps, so a change that reaches the layout needs its own sign-off (run record 1.6 GHz grade).
- Release 2.0's drop (2.69% on VSS) rests on the leakage stage: an earlier grade layout (pins placed anew, run g16-route4) read 2.94% without the stage, 0.09 point over the limit, and 2.77% after it (run g16-leak1); the core M5 straps cannot widen past 0.792 um without overflow (run record 1.6 GHz grade, section The drop against 2.85%).
- The leakage stage leaves a path that started under its guard at its new figure where it moved by up to 0.5 ps with no swapped cell on or beside it; on release 2.0, 218 such moves of at most 0.159 ps were logged.
- Release 2.0's clock tree is SLVT (x8 and up), the largest part of its leakage left, as in 1.x.
- Release 2.0's coarse-band SRAM reads keep +60.0 ps at SS, less than the 90 ps that the leakage recovery holds on SRAM paths (design review, case 25) and close to the SRAM slow view's own spread; every figure through the SRAMs is an estimate (run record 1.6 GHz grade, worst paths after).
- CI (`.ci/run` in a clean clone with an empty HOME) passed at commit 34fa1de in 28.9 minutes on an idle machine, with the derivative's checks (about three minutes), and at commit ddae0c3 in 39.8 minutes beside the clean-checkout run of release 3.0; it passed at commit 6471ce2 in 26.4 minutes on an idle machine and at commit 24fb6c5 in 28.5 minutes beside the first hour of run release-2.0b, both within its 30-minute aim; it passed at commit d286b9e in 41.3 minutes beside a whole sign-off run and at commit 46f8655 in 42.4 minutes beside the clean-checkout run and two DRC draws, so on a loaded machine it can run over the aim; the grade adds its function checks and placement (about five minutes alone). A first CI run at 8d05573 stopped when the disk filled (no space left on device) and was run again. With release 1.4's flow in place of release 1.1's, it passed at commit 4322204 in 24.5 minutes beside the clean-checkout `make signoff` of releases 1.4, 2.1 and 3.1, the six port runs on all three sources included. It passed again at commit f6f9c08 in 20.0 minutes on an otherwise idle machine. It passed at commit 3328656 (documents only) in 18.9 minutes on an otherwise idle machine, and at commit 31edea1 (release 1.2's frame DEF with its generator's comment line) in 20.8 minutes. With the queue-drop mend it passed at commit 5a35067 in 55 minutes and at commit 6d40418 in 45 minutes, each beside layout runs and a sign-off. It passed at commit edc4816, the last commit that changes code, in 56 minutes beside a sign-off and the clean-checkout builds, and at commit b0bb247 in 53 minutes beside the clean-checkout sign-off; it passed at commit 85a7057 (documents only after b0bb247) in 38 minutes on an otherwise idle machine.

- DRC coverage (`tb/pending`, `drc_window_coverage`): eleven draws of the sign-off command (seeds 2 to 11 and the default) checked 310 of the die's 570 windows of release 1.1 (54.4%), four draws (seeds 2 to 4 and the default) 243 windows of release 1.3 (42.6%), and five draws (seeds 2 to 5 and the default) 258 windows of release 2.0 (45.3%), short of 95%, all passing. The draw favours windows with standard cells (250 of 273 covered); the windows over the SRAMs are the least sampled (60 of 297), and the last seeds added 5 to 17 windows each (run record Release 1.1).
- The eight-lane variant (`tb/pending`, `lanes8_logic_saving`) saves 4.4% of the cells against the requirements' "about a third"; only the lanes scale (run record Eight-lane variant).
- Five mutants survive that no port can observe, at both lane counts and in the patched design of release 1.2; each is argued in the testbench notes.
- ECO 1 leaves the tie cell that held `out_data[26]` in its place without a load, so that the change stays metal-only; the sign-off command counts it as removed (`cells_removed` 1). The ECO changes no cell, so the filler cells of release 1.1 stay as they were and the fill step is not run again.
- Thin margins: release 1.3 holds setup at SS to its 30 ps guard on many paths (2,242 registers, 163 hold buffers and 8,995 gates have a worst slack under 40 ps, against 5, 1 and 29 in release 1.2), as the leakage recovery intends; M7 straps take 24.7% of tracks against 25%; the VSS drop is 2.67% against 3% (2.87% in release 1.2). Hold at FF is +12.1 ps in release 1.3 and +8.7 ps in release 1.2.
- The clock tree (1,102 cells, 270 uW of the 508 uW left at SS, nearly all SLVT) was not swapped, as the plan requires; it is now the largest part of the leakage.
- Release 1.3's leakage at TT and FF is the project's own figure with the timer's default activity (50.9 and 32.2 uW); sign-off's power check reports SS only.
- The SRAM views are scaled from a typical-only model, so every timing and power figure through the SRAMs is an estimate (Chomutov-DPD specification, section SRAM timing views).
- LVS traces to cell and macro pins only.
- Synthesis still times the SRAMs with their typical view; only layout and sign-off read the slow and fast views.

## Documents

- [Specification](doc/spec.rst): function, flow control, memories, clocks, floorplan and budgets.
- [Interface](doc/interface.rst): ports, registers and what happens where requests meet.
- [Design review](doc/design_review.rst): the failing cases found in the plan, their fixes and the tests that cover them.
- [Integration notes](doc/integration.rst): views, supplies, clocks and port budgets for the chip top.
- [Testbench](tb/README.rst), [reference model](model/README.rst), [runs](runs/README.rst), [tools](tools/README.rst).

## Building

The tools are those of [tools/README.rst](tools/README.rst), the installed ASAP7 kit and OpenROAD-flow-scripts, and the `signoff` command, which is the project's sign-off and which the project needs installed.
`build/` holds everything built; it may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks of `signoff` (lock, design, bench, coverage, mutants), the bench at 8 lanes, the unit testbenches, the port runs (`make bench-ports`) and the four-state reset check; release 1.4's flow at full size through detailed routing (failing on overflow, router violations or negative slack), the early sign-off on the placed layout, the floorplan check, the equivalence proof of the routed netlist, the scan shift simulation of every chain, and its leakage stage with the equivalence proof of the swapped netlist; the ECO 1 copy's bench; for the 1.6 GHz grade the bench on its design file, its unit benches, its constraint, strap and pin checks with their bad inputs, and its synthesis and placement; for the compact derivative its lock and design checks, its synthesis and placement, and its placement, grid, pin and feed-point checks on the placed layout with the bad inputs of those and of the port-spread check (trees, routing, leakage stages, views and sign-off of releases 2.1 and 3.1 are left to `make signoff`) |
| `make synth`, `make place`, `make route` | synthesis and the layout flow, each stage restarting from what changed |
| `make unit` | the unit testbenches at 16 and 8 lanes |
| `make bench-ports` | the bench runs beyond the twelve that sign-off takes (`lockstep_late`, `ack_reset_cut`, `stale_request` at three clock pairs, `enable_held_start`, `lost_starts`, `lost_starts_both`), at 16 and 8 lanes in Verilator, on the RTL, the ECO 1 copy and the grade's sources (at 625 ps) |
| `make synth cells trial-place LANES=8` | the eight-lane variant's synthesis, cell count by unit and trial placement |
| `make frozen-equiv` | synthesizes the frozen RTL and proves its netlist equal to the current one |
| `make signoff` | builds releases 1.4, 2.1 and 3.1 from a clean checkout and signs off each with its own checks (`make r14-signoff`, `make 1g6-signoff`, `make compact-signoff`), one sign-off at a time |
| `make r14`, `make r14-leak`, `make r14-release-views` | release 1.4: the ECO 1 copy laid out in release 1.2's slot, the leakage stage on it, and its views into `views/release-1.4/` |
| `make r14-signoff`, `make r14-equiv`, `make r14-own-checks` | `signoff run signoff/dpd_engine_r14.toml`, the own checks and the feed-point check on release 1.4; the equivalence proof of its netlist; the own checks alone |
| `make eco1-sources` | applies `eco/eco1.patch` to a copy of the RTL, benches, model and scenes in `build/eco1/src` |
| `make eco1`, `make eco1-views` | ECO 1 on the routed release 1.1 database (`flow/eco1.tcl`, `mk/eco1_layout.mk`), at commit ecb4ddc only |
| `make eco1-unit`, `make eco1-equiv` | the patched unit benches at both lane counts; the equivalence proof of the ECO netlist against the patched RTL |
| `make leak`, `make leak-views` | release 1.3: the threshold-voltage swaps on the routed release 1.2 database, at commit ecb4ddc only; the stage itself (`flow/leakage_swap.tcl`, `leak-stage`) serves releases 1.4, 2.1 and 3.1 |
| `make 1g6-sources`, `make 1g6-unit`, `make 1g6-reset-x` | the grade's sources (`eco/grade_1g6.patch` on the ECO 1 copy) in `build/1g6/src`; its unit benches and four-state reset check |
| `make 1g6-place`, `make 1g6-grt`, `make stage-report` | the grade's synthesis and placement with the trial route, through global route, and the timing, leakage and SLVT report of a saved stage |
| `make 1g6`, `make 1g6-leak`, `make 1g6-release-views` | release 2.1 (release 2.0 at ecb4ddc): the grade's flow to GDS with the extra M6 straps (`flow/pdn_east_m6.tcl`) and the routing ECO for the slew limit (`make 1g6-route-eco`, `flow/eco_slew_route.tcl`), the leakage stage on it with the setup ECO (`make 1g6-setup-eco`, `flow/eco_setup_vt.tcl`), and its views into `views/release-2.1/` |
| `make 1g6-signoff`, `make 1g6-equiv`, `make 1g6-own-checks` | `signoff run signoff/dpd_engine_1g6.toml` and the own checks on release 2.1; the equivalence proof of its netlist; the own checks alone |
| `make sdc-check`, `make m7-check`, `make lef-check`, `make checks-fail` | the grade's constraints against the product's, its M7 stripes and LEF pins against release 1.2's, and the three checks on bad inputs |
| `make leak-equiv`, `make leak-no-rvt`, `make leak-report` | the equivalence proof of the swapped netlist; the swap with the RVT Liberty left out, which must stop; every cell's leakage and slack at SS, TT and FF before and after, with the record's tables |
| `make compact-place`, `make compact-grt`, `make compact` | the derivative's synthesis and placement with the trial route, through global route, and to GDS (variant `compact`) |
| `make compact-leak`, `make compact-release-views` | release 3.1: the leakage stage on the derivative's routed layout (variant `compactleak`), the clock-buffer ECO (`make compact-clock-eco`, `flow/eco_clock_vt.tcl`), and its views into `views/release-3.1/`; the slew ECO (`make compact-slew-eco`, `flow/eco_slew.tcl`) serves the earlier layout at 9962fd9 only |
| `make compact-signoff`, `make compact-equiv` | `signoff run signoff/dpd_engine_compact.toml`, the own checks, the port-spread check and the feed-point check on release 3.1; the equivalence proof of its netlist |
| `make compact-own-checks`, `make compact-checks-fail`, `make compact-port-spread-check`, `make compact-port-spread-fail` | the derivative's own checks (scan shift, SLVT, layout, insertion, placement, grid, pins, feed points), the new ones on bad inputs, and the port registers' spread with its bad input |
| `make compact-port-clocks`, `make compact-leak-ir-estimate`, `make compact-leak-stage-report` | clock arrival at the port registers at SS, TT and FF; the own drop estimate; timing, leakage by class and SLVT share of release 3.1 |
| `make slot-files-check SLOT_BUILD=FOLDER`, `make slot-files` | release 1.2's slot files (`views/release-1.2/dpd_engine_frame.def`, `dpd_engine_pins.tcl`) written again from a build folder of commit ecb4ddc and compared with the committed ones; or written in place |
| `make feed-points`, `make feed-check`, `make feed-checks-fail` | each configuration's drop feed points (`signoff/feed/`) from its own layout's M7 straps, their comparison with the committed lists and the check that each lies on its own strap, and both on bad inputs |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, stand-alone SDC and the scan chain file into `build/handoff/` |
| `make closure-reports` | hold buffers by class, SRAM paths, clock arrivals and the worst paths on the last sign-off's parasitics |
| `python3 model/make_cases.py` | regenerates the test scenes in `tests/cases/` |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
