First placement of the integrated RTL
=====================================

The first full synthesis of the integrated RTL (commit 4e7c11d, 16 lanes) gave 60,958 cells, 16,760 of them flops, and 9,155 um2 of cells beside the 23 macros.
Synthesis estimated the clock as missed by 79 ps, on the path from the core reset synchroniser to ``out_valid``.

.. code-block:: text

   unit                cells    flops  macros  area (um2)
   top level            1015        0       0        50.9
   u_apb_bridge          152       67       0        28.6
   u_apb_reset_sync        3        2       0         0.8
   u_census5            2039      507       0       305.7
   u_census7            3103     1044       0       505.4
   u_coarse_box         6463     2376       8      1074.2
   u_coarse_cost        4236     1261       0       687.7
   u_coarse_rows         471      145       1        71.7
   u_core_reset           27        8       0         4.0
   u_filter             4019      775       4       567.8
   u_fine_cost         10046     3745       0      1630.8
   u_fine_lines          768      255       2       124.5
   u_half_lines          537      213       2        92.0
   u_intake             3329      731       0       465.0
   u_output             1780      559       0       298.9
   u_regs               7048     1607       0      1009.6
   u_select             2731      552       0       373.9
   u_sgm               13191     2913       6      1863.8
   total               60958    16760      23      9155.2

Outline
-------

We kept the first outline of 311.9 x 194.9 um (core 60,256 um2).
Two 84 um macro rows and a 26 um centre band need 194 um of core height, so the outline cannot shrink with the measured area while the plan keeps its two rows.
After the scan swap and placement repair the cells take 10,901 um2, and the utilisation is 56.0%, counted as cells and macros over the core, against the planned 62%.

Placement
---------

Global placement, repair and detailed placement at SS with the 5% derates and ideal clocks gave:

.. code-block:: text

   worst slack max -459.4
   tns max -64088.4
   worst slack min -5.9
   u_sgm._10823_/A2                      320.00  631.49 -311.49 (VIOLATED)

402 endpoints fail setup.
The placement check passed (utilisation, keep-outs, pin sides, orientation, layers, and 16,782 scan flops).

Long RTL paths
--------------

============================================== ============================================= =========== ==================================================
start register                                 end register                                  slack (ps)  cause
============================================== ============================================= =========== ==================================================
``u_sgm.go_delay[3]``                          ``u_sgm.stage_word[72]`` and other bits        -459        one strobe bit selects a wide word, 25 buffer levels
``u_intake.u_fine.cur_left[13]``               ``u_intake.u_fine.ibuf_start``                  -345        deep compare into a start decision
``u_core_reset.u_sync.stage2``                  ``fr_ready``, ``hr_ready`` (ports)               -319        one reset flop gates ports on opposite edges
``u_sgm.ur_word[3]``                            ``u_sgm.u_ur_tree.quarter[*]``                  -307        previous-row minimum tree in one stage
``u_filter.recip[9]``                           ``u_filter.product_high[13]``                    -226        reciprocal product in one stage
``u_intake.u_coarse.in_ready_q``                ``u_intake.err_sos_misplaced``                  -222        ready feeds the error decode
``u_sgm.in_x[0]``                               ``u_sgm.ur_word[*]``                            -211        column parity selects the PC word late
============================================== ============================================= =========== ==================================================

Suggested RTL fixes, for the unit owners:

* ``u_sgm``: register copies of the strobe delay (``go_delay``) per group of the stage word, or decode the select a cycle earlier.
* ``u_core_reset``: a copy of the synchroniser's last stage beside each gated port (``fr_ready``, ``hr_ready`` west, ``out_valid`` east), because the ports lie 300 um apart and the output budget leaves about 360 ps inside.
* ``u_sgm.u_ur_tree`` and ``u_filter``: one more register stage in the previous-row minimum and in the reciprocal product, where the slot allows it.
* ``u_intake``: register the compare that feeds ``ibuf_start`` and the ready that feeds the error decode.

Congestion
----------

The trial global route used 22% of M6 and 16% of M7, with 31 overflowing gcell edges (26 on M6).
The floorplan report counts 392 nets that must cross the south row on M6 against 1,141 free tracks, and 56 in the north row.
The map (``runs/base_congestion.png``) shows the centre band and the fine cost area as the hot spots.

Not checked
-----------

* Placement repair left a 631 ps slew in ``u_sgm`` against the 320 ps limit.
* After layout repair 80.6% of the cells are RVT and 2.5% SLVT. The flops left synthesis as LVT and were changed by the layout repair.
* Sign-off's early check stopped at once, because ``design.json`` does not exist yet.
