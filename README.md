# Chomutov-DPD

Chomutov-DPD is the dual-pixel depth and bokeh-mask engine of the camera ISP.
It takes one stereo stripe (left and right 10-bit luma, 512 pixels wide) at full and half resolution, matches census codes over 32 coarse and 16 fine disparities, aggregates the fine costs semi-globally along four paths, smooths the disparity with an edge-aware filter and maps it through a focus-plane table to a blur radius, one pixel every four cycles.
It is one flat hardened block, `dpd_engine`, in ASAP7 on a seven-layer stack (M1 to M7) at 1.45 GHz, with 23 SRAM macros and 16 disparity lanes.

![Routed layout](runs/base_routed.png)

**Status: not signed off.** The RTL is frozen (below). The first whole sign-off run (base-3) passed 22 checks, among them setup and hold in both modes at SS, TT and FF, equivalence, gate-level simulation, DRC and LVS; it failed on static IR drop (4.55% against 3%) and on items since mended in configuration or flow. The layout is being rebuilt at the frozen outline, which the first layouts did not yet use. Open items are listed in `signoff/pending` and below.

## Targets and measured results

Figures come from the sign-off command's report unless marked "own" (a script of this project). Timing through the SRAMs rests on typical-only models, so every timing and power figure that involves them is an estimate.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| core clock | 1.45 GHz (689.6 ps) at SS | setup +52.1 ps (func, SS) | base-3, RTL 484dadc | met (estimate) |
| hold | at SS, TT and FF, 8 ps uncertainty | +4.4 ps (FF) | base-3, RTL 484dadc | met (estimate) |
| APB clock | 200 MHz, asynchronous | all pclk paths met; crossings bounded | base-3 | met |
| scan shift | 100 MHz, 16 chains | setup +3.44 ns (SS); all 16 chains shift (own) | base-3, base-5 | met |
| uncertainty, I/O budgets | 3% setup, 8 ps hold; 280 / 310 ps; APB 2.5 ns | sdc check passes | base-3 | met |
| insertion delay | at most 380 ps at SS | 239 to 365 ps (own) | base-3 | met |
| SLVT share | at most 28% of cells | 3.1% (own) | base-3 | met |
| outline | 1.6:1, 62% starting utilization, fixed at RTL freeze | 311.9 x 194.9 um die, 60.3% final utilization on the first outline | base-3 | open: frozen outline 291.6 x 182.5 um not yet laid out |
| pins | pixel west, output east, APB, clocks and scan north | placement check passes (own) | base-3 | met |
| layers and straps | M1 to M7; straps at most 25% of M7, 20% of M6 | nothing above M7; M7 21.9%, M6 13.1% (own) | base-3 | met |
| static IR drop | 3% per rail, fed at the ends of the M7 straps | 4.55% VDD, 4.50% VSS | base-3 | open |
| throughput | at most 4.0 cycles per pixel | 4.000 (``bench_cycles_per_pixel``) | bench, 414fb38 | met |
| DRC, LVS | no marker beyond a stock block's | 0 markers; LVS clean | base-3 | met |
| function | bench, coverage, mutants, equivalence, gate-level | all pass; lines 99.8%, branches 99.5% | base-3 | met |
| power | (no limit) | 65.3 mW at SS, 27.9 mW of it in the SRAMs | base-3 | estimate |

## RTL freeze

The RTL was frozen at commit 484dadc (16 lanes).
Synthesis of that RTL gives 66,781 cells, 20,385 of them registers, and 9,869 um2 of cell area beside 22,823 um2 of macros.
At 62% utilization, counted as cell and macro area over the core, and 1.6:1 wide, the outline is a core of 290.52 x 181.44 um (672 rows) in a die of 291.60 x 182.52 um, used from then on.
Later RTL changes need a reason from a report, a review or a failing test.

## Open items

- Static IR drop is 4.55% against 3% on the first outline; the grid is being widened on M5 for the frozen outline.
- The frozen outline has not yet been laid out; the figures above come from the first outline.
- ``LANES`` is built and tested at 16 only; the 8-lane arrangement that the architecture allows is not implemented.
- Five mutants survive that no port can observe; each is argued in the testbench notes.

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
| `make ci` | the test command: function checks of `signoff` (lock, design, bench, coverage, mutants), the four-state reset check, the flow at full size, the early sign-off on the placed layout and the floorplan check |
| `make synth`, `make place`, `make route` | synthesis and the layout flow, each stage restarting from what changed |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run signoff/dpd_engine.toml` and the own checks |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC into `build/handoff/` |
| `python3 model/make_cases.py` | regenerates the test scenes in `tests/cases/` |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.
