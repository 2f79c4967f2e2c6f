Eight-lane variant
==================

``LANES`` = 8 is a variant of ``dpd_engine`` (``-D variant=-lanes8`` in sign-off, ``LANES=8`` in make).
It is synthesized and placed once in the released outline and floorplan as a trial, and has no layout of its own, because the macros set the outline (Chomutov-DPD design review, case 17).
Its synthesis and placement live in ``build/synth/base-lanes8`` and ``build/flow/results/asap7/dpd_engine/base-lanes8``.

Size
----

``make cells`` and ``make cells LANES=8`` count the two syntheses by unit, with the same script and constraints (commit d163989):

==================== ============ ============ ========== ===========
unit                 16 lanes     8 lanes      change     change (%)
==================== ============ ============ ========== ===========
``u_sgm``            14,761       11,827       -2,934     -19.9
``u_fine_cost``      11,207       11,176       -31        -0.3
``u_coarse_box``     7,695        7,675        -20        -0.3
``u_regs``           7,145        7,259        +114       +1.6
``u_coarse_cost``    4,513        4,497        -16        -0.4
``u_filter``         4,292        4,289        -3         -0.1
``u_census7``        3,678        3,669        -9         -0.2
``u_intake``         3,326        3,284        -42        -1.3
``u_select``         3,054        3,044        -10        -0.3
``u_output``         2,282        2,278        -4         -0.2
``u_census5``        2,038        2,052        +14        +0.7
other units          2,872        2,880        +8         +0.3
total cells          66,863       63,930       -2,933     -4.4
flops                20,385       19,772       -613       -3.0
area (um2)           10,340.4     9,938.4      -402.0     -3.9
==================== ============ ============ ========== ===========

The size check of sign-off counts 63,859 logic cells at 8 lanes (buffers and ties aside), against 66,781 at 16 lanes.
The units other than ``u_sgm`` move by up to 114 cells, which is synthesis noise, since their RTL is the same at both values.

The requirements expect about a third less logic at 8 lanes, which would be about 22,300 cells.
The variant saves 2,933, so it falls short by about 19,400 cells, or 29 points of the 33.
What sets it:

* The lanes are a small part of the block. The sixteen ``dpd_sgm_lane`` instances hold 5,625 cells (8.4% of the 16-lane netlist), and the eight ``dpd_sgm_lane_pair`` instances hold 3,128, so halving the lanes saves 2,497 cells there.
* The rest of ``u_sgm`` keeps its size (8,699 cells against 9,136): the store's read capture banks and word registers, the four minimum trees (2,129 and 2,119 cells) and the PC request logic are as wide at both values, and the ten-byte stage window with its picks replaces the sixteen-byte stage word.
* No other unit depends on the lane count. The census windows, the coarse cost and box filter, the fine cost history and its popcount units, selection, the filter, the output stage and the register block with its two focus tables are the same RTL at both values. Together they are 78% of the 16-lane cells.
* Only the lanes share their hardware over the longer slot. The fine cost unit already serves sixteen lanes with four popcount units over the four-cycle slot at both values, and selection compares sixteen sums in a pipeline that runs every cycle. Neither was shared further, and the saving that sharing would give was not measured.

Nothing was padded or cut to approach the target.

Trial placement
---------------

``make trial-place LANES=8`` places the eight-lane netlist in the released outline (core 290.52 x 181.44 um) with the released floorplan, macro places, pins, grid, scan swap and stitching, clock gates, the 5% derates and the clock uncertainties, then times the placement at SS with ideal clocks, as ``make congestion`` does for the released block.
The same report was made on the 16-lane placement of the release flow, which goes on to the tree, repair and routing.

========================== ============== ==============
placed figure (SS)         16 lanes       8 lanes
========================== ============== ==============
worst setup slack (ps)     -302.0         -246.5
total negative slack (ps)  -38,163.8      -25,311.7
worst hold slack, FF (ps)  -20.0          -20.1
cell area (um2)            12,271.0       11,947.4
utilization                66.6 %         66.0 %
trial route wire (um)      894,594        974,163
========================== ============== ==============

Both placements miss setup before the tree, because timing repair in this flow runs after clock tree synthesis; the 16-lane placement closed at +35.5 ps on sign-off parasitics (run release-1).
On the same basis the eight-lane trial is 56 ps better than the released block's placement.

Worst setup paths of the trial placement, from ``3_placed_endpoints.rpt``:

========================================================= ========== =====================================================
endpoint                                                  slack (ps) path
========================================================= ========== =====================================================
``u_intake.u_fine.ibuf_left[1]``                          -239.2     ``fr_sos`` port to the fine input register, 5 slew buffers on the way
``u_intake.hs_x_in[7]``                                   -216.0     coarse column counter to the slot descriptor
``u_coarse_box.u_band0_narrow.u_ram/addr_in[5]``          -166.7     band address to the SRAM pin
``u_census7.c7_census_right[38]``                         -138.2     census window compare
``u_sgm.stage_window[62]``                                -137.0     the eight-way pick of the stage window
``u_intake.u_coarse.in_ready_q``                          -132.5     ``hr_ready`` decision
``u_fine_cost.word_new[15]``                              -132.3     CD ring read word
========================================================= ========== =====================================================

The trial was not taken further: no clock tree, repair or routing, as the outline would not be built for 8 lanes.

Sign-off checks
---------------

``signoff run signoff/dpd_engine.toml -D variant=-lanes8 --only function,logic --out build/so/lanes8`` ran the function and logic groups on the eight-lane RTL, its synthesized netlist and the netlist of the trial placement, at commit ed161f9 (the testbench as it landed there).
The verdict is PARTIAL, as it must be for a run without layout checks:

.. code-block:: text

   SIGNOFF PARTIAL dpd_engine-lanes8 (not signed off): 10 passed; not applicable: frozen; not run: lock, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

============= ======== ==============================================================================
check         result   figures and notes
============= ======== ==============================================================================
design        PASS     14 of 14 items
bench         PASS     10 runs, ``bench_cycles_per_pixel`` 8.000
coverage      PASS     lines 99.84%, branches 99.51%
mutants       PASS     29 of 30, control 16 of 20 (mutant 90 set aside by the command's rule and redrawn)
gatesim       PASS     20 of 20 items, the synthesized and the placed netlist
size          PASS     63,930 synthesized cells, 63,859 logic cells, 19,772 registers
equiv         PASS     placed netlist against the synthesized one, with scan held off
rtl           PASS     placed netlist against the RTL
structure     PASS     6 listed constant outputs, 19 listed unread inputs
crossings     PASS     72 crossings
frozen        N/A      nothing frozen
============= ======== ==============================================================================

The surviving mutants are the same five expressions as at 16 lanes (``dpd_intake_lag.v:62``, ``dpd_sgm.v:577``, ``dpd_regs.v:225``, ``dpd_fine_cost.v:378``, ``dpd_census5.v:49``), argued in the testbench notes, section Surviving mutants.
The bench at 8 lanes and the unit benches at both lane counts also run in CI.
