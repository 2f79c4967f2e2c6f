Whole sign-off of frozen-4
==========================

The whole sign-off (``signoff run signoff/dpd_engine.toml --record``) ran on frozen-4 in 23 minutes and ended in SIGNOFF PASS, with 29 checks passed and frozen, antenna, rebuilt, levels and record not applicable.
It wrote ``runs/signoff.csv``, and ``runs/frozen4_signoff.json`` holds the verdict, the main figures and the drop items.
The ``[power]`` sources of ``signoff/dpd_engine.toml`` are the 100 M7 strap ends of each net in this layout (``make power-sources``).

Against base-3
--------------

Every check that failed on base-3 now passes:

============== ====================================== ======================================
check          base-3                                 frozen-4
============== ====================================== ======================================
ir             4.55% on VDD, 4.50% on VSS             2.46% on VDD, 2.61% on VSS
clocks         port skew 45.0 ps (limit 34.5 ps)      port skew 31.7 ps at FF
electrical     6 inputs without a buffer              passed
routing        stopped on V9 of the stack LEF         no marker, no open or short
crossings      72 crossings without an entry          passed
structure      constant and unread ports not allowed  passed
record         no row in ``runs/signoff.csv``         written
============== ====================================== ======================================

The worst drop lies at the east edge of the centre band, at ``clkbuf_leaf_105_clk`` (282.31, 105.84) on VSS, 16.4 mV against the 18.9 mV of the limit.

Figures
-------

=================================== ============== ==============
figure                              base-3         frozen-4
=================================== ============== ==============
die (um)                            311.9 x 194.9  291.6 x 182.5
utilisation (cells, taps, macros)   60.3%          69.3%
setup slack at SS (ps)              +52.1          +18.3
hold slack at FF (ps)               +4.4           +10.8
clock latency, mean at SS (ps)      237.1          267.6
clock skew (ps)                     56.5           45.5
power (mW)                          65.3           66.1
static drop, worst rail             4.55%          2.61%
wire length (mm)                    640            694
M6 wire (mm)                        116            151
=================================== ============== ==============

The narrower outline put 30% more wire on M6, as the trial route foretold.
The setup slack is smaller than on the larger outline, and it rests on typical-only SRAM models, so the paths through the macros are estimates.

Project checks
--------------

=================================== ============================== ==========
check                               frozen-4                       limit
=================================== ============================== ==========
SLVT share                          4.5% of 86,217 cells           28%
M6 straps, share of tracks          13.0%                          20%
M7 straps, share of tracks          24.7%                          25%
nothing on M8, M9 or their vias     passed
insertion delay at SS (ps)          218.2 to 318.0                 380
utilisation at placement            66.5%                          58 to 70%
scan shift, 64 bits a chain         16 chains, 0 mismatches
four-state reset check              passed
=================================== ============================== ==========

``make signoff`` later rebuilt the layout from the floorplan, gave the same DEF, and passed in 26 minutes: 30 checks, the record among them, and every project check above.

Continuous integration
----------------------

``make ci`` ran on a copy of the working tree with an empty build folder in 10 minutes and passed.
The function checks took 3.7 minutes, the flow through detailed routing 2.5, the early sign-off on the placed DEF 3.5 and the equivalence proof of the routed netlist 20 seconds.
The routed database gave the same slack as the flow (setup +10.8 ps, hold +9.4 ps), with no router violation and no overflow.

Left unchecked
--------------

* The DRC deck ran on 114 of the 570 windows of the die, as sign-off draws them; 369,829 markers in 16 rules that stock blocks also break were not judged.
* LVS traced the GDS metal to the cell pins; ASAP7 has no deck that extracts devices.
* Power and drop take the SRAMs at the figures of the specification, so both are estimates.
* No ECO was needed, so ``flow/eco.tcl`` did not run on this layout.
