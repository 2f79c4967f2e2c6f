Worst paths of release-1
========================

The ten worst setup paths at SS and the ten worst hold paths at FF in mode ``func``, from ``make closure-reports`` on the routed layout of release-1 with sign-off's parasitics (``flow/worst_paths.tcl``, one corner a session).
The worst of each list equals sign-off's own figure within 0.1 ps (+35.5 ps setup, +8.7 ps hold).
The part named is the largest share of the data path, counting the launching cell's clock to output as cell delay.
Skew is the capture clock's arrival minus the launch clock's, late arrivals for setup and early for hold; a port path has none.
Release 1.1 rebuilt the same layout, and ``make closure-reports`` on the parasitics of its sign-off run (release-1.1) gave the same twenty paths with the same slacks.

Setup at SS
-----------

== ======== ================================================ ================================================ ======================== ================ =========
#  slack    start                                            end                                              class                    largest part     skew
== ======== ================================================ ================================================ ======================== ================ =========
1  +35.4    ``u_intake.coarse_next_base[9]``                 ``u_intake.u_coarse.pend_mod6[2]``               register, intake         cell 599 ps      -0.7
2  +38.3    ``u_intake.rows_done[0]``                        ``u_intake.need_ok``                             register, intake         cell 579 ps      +18.9
3  +40.7    ``u_coarse_box.span_low[0]``                     ``u_coarse_box.near_box[8]``                     register, coarse box     cell 559 ps      -13.4
4  +40.9    ``hr_valid``                                     ``u_intake.u_coarse.ibuf_left[8]``               port                     cell 228 ps
5  +41.4    ``u_coarse_box.span_low[0]``                     ``u_coarse_box.near_box[38]``                    register, coarse box     cell 562 ps      -13.2
6  +42.0    ``hr_valid``                                     ``u_intake.u_coarse.ibuf_right[7]``              port                     cell 228 ps
7  +42.0    ``hr_valid``                                     ``u_intake.u_coarse.ibuf_left[0]``               port                     cell 226 ps
8  +42.3    ``hr_valid``                                     ``u_intake.u_coarse.ibuf_left[6]``               port                     cell 228 ps
9  +42.6    ``hr_valid``                                     ``u_intake.u_coarse.ibuf_right[4]``              port                     cell 227 ps
10 +42.7    ``hr_valid``                                     ``u_intake.u_coarse.ibuf_left[9]``               port                     cell 229 ps
== ======== ================================================ ================================================ ======================== ================ =========

No SRAM path, aggregation loop, minimum tree or crossing is among them.
The worst SRAM path is a coarse box read at +141.2 ps, and the aggregation lanes sit below the list.
The worst class is the intake's slot control: the pending-row count modulo 6 and the row-need flag, each a compare and select over the stripe base and row counters, 560 to 600 ps of cells in one stage.
Next on that class we would give the cone SLVT cells (4.6% of the cells are SLVT against a limit of 28%) before touching the RTL, and after that compute the modulo-6 count one cycle ahead from the registered base, which is an RTL change and waits for a reason under the freeze.
The ``hr_valid`` paths enable the half-resolution input registers, after the 280 ps that the budget leaves outside the block.

Hold at FF
----------

== ======== ================================================ ================================================ ======================== ================ =========
#  slack    start                                            end                                              class                    largest part     skew
== ======== ================================================ ================================================ ======================== ================ =========
1  +8.8     ``apb_paddr[3]``                                 ``u_apb_bridge.req_addr[3]``                     port                     cell 24 ps
2  +9.0     ``apb_paddr[5]``                                 ``u_apb_bridge.req_addr[5]``                     port                     cell 24 ps
3  +9.1     ``apb_paddr[6]``                                 ``u_apb_bridge.req_addr[6]``                     port                     cell 24 ps
4  +9.1     ``u_census7.c7_census_right[15]``                ``u_fine_cost.history[15]``                      register, fine cost      cell 43 ps       +3.2
5  +9.6     ``u_apb_bridge.apb_prdata[3]``                   ``u_apb_bridge.apb_prdata[2]`` (SI)              scan shift               cell 24 ps       +0.1
6  +9.6     ``u_coarse_box.column_chain[11][28]``            ``u_coarse_box.column_chain[8][28]`` (SI)        scan shift               cell 29 ps       -0.4
7  +9.6     ``u_apb_bridge.apb_prdata[5]``                   ``u_apb_bridge.apb_prdata[9]`` (SI)              scan shift               cell 24 ps       +0.2
8  +9.7     ``u_apb_bridge.apb_prdata[22]``                  ``u_apb_bridge.apb_prdata[6]`` (SI)              scan shift               cell 24 ps       -0.3
9  +9.7     ``u_apb_bridge.apb_prdata[11]``                  ``u_apb_bridge.apb_prdata[3]`` (SI)              scan shift               cell 24 ps       +0.1
10 +9.7     ``u_apb_bridge.apb_prdata[14]``                  ``u_apb_bridge.apb_prdata[13]`` (SI)             scan shift               cell 24 ps       0.0
== ======== ================================================ ================================================ ======================== ================ =========

Every path in the list sits at the flow's hold margin of 9 ps, less up to 0.2 ps from extraction: these are the paths that repair padded last.
The worst class is the APB address inputs, with 0 ps of hold outside the block and the bridge's request registers near the north pins.
Next on that class we would repair port inputs to a margin of their own, because the flow, with both corners in one session, counts their budget from one reference register for both corners, which lay 17 ps from the FF mean in closure-2.
The scan pairs in the list share a leaf and need only the margin itself, which shows that the margin, not the skew, now sets the shortest scan paths.
