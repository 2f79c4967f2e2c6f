# Chomutov-DPD

Chomutov-DPD is the dual-pixel depth and bokeh-mask engine of the camera ISP.
It takes one stereo stripe (left and right 10-bit luma, 512 pixels wide) at full and half resolution, matches census codes over 32 coarse and 16 fine disparities, aggregates the fine costs semi-globally along four paths, smooths the disparity with an edge-aware filter and maps it through a focus-plane table to a blur radius, one pixel every four cycles.
It is one flat hardened block, `dpd_engine`, in ASAP7 on a seven-layer stack (M1 to M7) at 1.45 GHz, with 23 SRAM macros and 16 disparity lanes.

![Routed layout of release 1.0](runs/dpd_engine_routed.png)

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

**Release 1.0.** The figures below come from run release-1, signed off with its figures recorded at commit f0ba9e8, with the RTL frozen at 484dadc. A clean checkout of commit def7202 with an empty `build/` rebuilt the same layout (identical DEF and netlist) with `make signoff`, which ended in SIGNOFF PASS with 31 checks passed, the record check among them, and the project's own checks passing. A second clean checkout, of commit 9638bf9, ran `make signoff SIGNOFF_FLAGS=--record` and wrote a `runs/signoff.csv` equal to the committed one. The release run (`signoff run signoff/dpd_engine.toml --release`) passed as well, with nothing open in either pending list, and CI passed at commits dde5fb6 and 9638bf9. Timing and power through the SRAMs rest on slow and fast views scaled from the kit's typical-only models and are estimates.

## Targets and measured results

Every figure comes from run release-1, recorded at commit f0ba9e8 and reproduced from clean checkouts of def7202 and 9638bf9: the sign-off report (`runs/release_1.0.rst`, `runs/release1_signoff.json`, `runs/signoff.csv`), or a script of this project on the same layout where marked "own". Every row is closed (met); what stays open is listed under Open items.

| target | limit | measured | state |
|---|---|---|---|
| core clock | 1.45 GHz (689.6 ps) at SS, 5% OCV | setup +35.5 ps (func, SS) | met (estimate through SRAMs) |
| hold | SS, TT and FF, 8 ps uncertainty | +8.7 ps (FF) | met (estimate through SRAMs) |
| APB clock | 200 MHz, asynchronous | all paths met; crossings bounded and checked | met |
| scan shift | 100 MHz, 16 chains, full scan with clock gating | setup +3.31 ns (SS); 16 chains shift 64 bits each with no mismatch (own) | met |
| uncertainty and I/O budgets | 3% setup, 8 ps hold; pixel 280 ps, output 310 ps, APB 2.5 ns | sdc, constrained and exceptions checks pass | met |
| insertion delay | at most 380 ps at SS | 216.9 to 319.9 ps at every register and macro clock pin (own) | met |
| port skew | registers on port paths within 5% of the period | 22.0 ps (limit 34.5 ps); clock skew 35.3 ps | met |
| SLVT share | at most 28% of cells | 4.6% (own) | met |
| size | about 80,000 cells estimated | 66,863 cells synthesized (66,781 logic cells) at `LANES` = 16, the top of its range; 75,944 placed with scan, repair, tree and 3,136 hold buffers | met |
| outline | 1.6:1, 62% starting utilization, fixed at RTL freeze | die 291.6 x 182.5 um (53,223 um2, 1.598:1), core 290.52 x 181.44 um; 62.0% from the synthesized area at the freeze, 66.6% at placement, 67.6% routed | met |
| pins | pixel west, output east, APB, clocks and scan north | placement check passes (own) | met |
| layers and straps | M1 to M7; straps at most 25% of M7 and 20% of M6 | nothing above M7; M7 24.7%, M6 13.0% (own) | met |
| static IR drop | 3% per rail, fed at both ends of every M7 strap | 2.64% VDD, 2.87% VSS (18.1 mV) | met (estimate: SRAM power from the specification) |
| throughput | at most 4.0 cycles per pixel | 4.000 (`bench_cycles_per_pixel`) | met |
| DRC, LVS | no class of error beyond a stock block's | 0 judged markers on the sampled windows; LVS clean | met |
| function | bench, coverage, mutants, equivalence, gate-level, crossings | all pass; lines 99.8%, branches 99.5%, mutants 29 of 30 and 16 of 20 | met |
| hand-off views | LEF and Liberty at SS, TT and FF equal to a fresh build | rebuilt check passes (5 views) | met |
| power | no limit | 66.1 mW at SS: 27.8 mW SRAMs, 10.0 mW clock, 28.2 mW the rest | estimate |

## RTL freeze

The RTL was frozen at commit 484dadc (16 lanes).
Synthesis of that RTL gives 66,781 cells, 20,385 of them registers, and 9,869 um2 of cell area beside 22,823 um2 of macros.
At 62% utilization, counted as cell and macro area over the core, and 1.6:1 wide, the outline is a core of 290.52 x 181.44 um (672 rows) in a die of 291.60 x 182.52 um, used from then on.
Later RTL changes need a reason from a report, a review or a failing test; none was made.

## Open items

- `LANES` is built and tested at 16 only; the 8-lane arrangement that the architecture allows is not implemented, and the parameter is not a working sizing knob.
- Five mutants survive that no port can observe; each is argued in the testbench notes.
- Thin margins: hold +8.7 ps at FF, the VSS drop 2.87% against 3%, and M7 straps at 24.7% of tracks against 25%.
- The SRAM views are scaled from a typical-only model, so every timing and power figure through the SRAMs is an estimate (Chomutov-DPD specification, section SRAM timing views).
- The DRC deck runs on a sample of the die's windows (114 of 570), as the sign-off command draws them, and LVS traces to cell and macro pins only.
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
| `make ci` | the test command: function checks of `signoff` (lock, design, bench, coverage, mutants), the four-state reset check, the flow at full size through detailed routing (failing on overflow, router violations or negative slack), the early sign-off on the placed layout, the floorplan check, the equivalence proof of the routed netlist and the scan shift simulation of every chain; about ten minutes |
| `make synth`, `make place`, `make route` | synthesis and the layout flow, each stage restarting from what changed |
| `make signoff` | every level from a clean checkout to GDS and the hand-off views, then `signoff run signoff/dpd_engine.toml` and the own checks |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, stand-alone SDC and the scan chain file into `build/handoff/` |
| `make closure-reports` | hold buffers by class, SRAM paths, clock arrivals and the worst paths on the last sign-off's parasitics |
| `python3 model/make_cases.py` | regenerates the test scenes in `tests/cases/` |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
