Pipelined RTL through GDS and sign-off
======================================

Runs base-2 to base-5 took the pipelined RTL (commit 484dadc) from synthesis to a merged GDS on the seven-layer stack.
Synthesis gave 66,781 cells, 20,385 of them registers, and estimated the clock as missed by 52 ps on the reset path to ``out_valid``, which layout closed.
Each run took under five minutes from the synthesized netlist to GDS on eight cores.

Layout
------

Every base run routed with no router marker and no global-route overflow (every gcell edge over its adjusted capacity still had free tracks).
The scan chains hold 1,353 or 1,354 flops on ``clk`` and 67 on ``pclk``, and ``scan_en`` drives a tree of 425 buffers.
Layout repair added about 10,700 hold buffers, most of them ahead of the SRAM inputs, because the SRAM clock pins arrive 20 to 100 ps after the registers (below).

Port buffers
~~~~~~~~~~~~

The sign-off slack run on lvt-2 and the whole run on base-3 found ports that meet logic with no buffer between (``fr_sos``, ``fr_valid``, then ``fr_stripe[*]`` and ``hr_sos``).
Placement had left nine inputs without a buffer, and timing repair later rebuilt logic through two more.
A hook after global placement now adds a buffer to every input that lacks one and keeps every port buffer as it is (9 added, 174 kept in base-4).

Reset removal in shift
~~~~~~~~~~~~~~~~~~~~~~

The slack run on lvt-2 failed removal in shift at every corner, from ``rst_n`` to the reset synchroniser of the core (-46 ps at SS).
In shift the reset ports are timed against the clocks, while the functional constraints, which the flow uses, cut hold on them.
The flow constraints (``constraints/flow.sdc``) now time that hold check too, so repair pads those paths, and the whole run on base-3 passed every slack item.

Stack
~~~~~

The whole run on base-3 stopped its routing check on the stack LEF, which still held V9 and Pad above the removed M9, with no via left for V9.
The stack script now removes V9 and Pad as well.

Synchronisers in the chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossings check of base-3 could not classify the request synchroniser of ``u_regs``, because its first stage also fed the scan input of an unrelated flop.
From base-4 on, the stitching puts every synchroniser's second stage right behind its first stage in the chain.

Skew at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole run on base-3 failed the port skew at SS: 15 of the 140 registers on port paths lay more than 5% of the period (34.5 ps) from their mean arrival, the worst ``u_hr_reset_sync.stage2`` at 282 ps against a mean of 237 ps.
The tree builder spends skew on timing unless it is bounded, so base-5 builds the tree with ``-max_skew 20`` (ps). The tree of base-5 left 11.9 ps of skew between the registers, against 18.6 ps in base-4.

Checks
------

=================================== ============ ============ ============ ============ ==========
check                               base-2       base-3       base-4       base-5       limit
=================================== ============ ============ ============ ============ ==========
setup WNS at SS (ps)                +45.8        +45.2        +57.6        +52.9        0
hold WNS at FF (ps)                 +6.9         +6.1         +4.4         +4.6         0
SLVT share                          2.8%         3.1%         3.4%         3.3%         28%
insertion delay at SS (ps)          239.8-366.0  239.4-365.3  226.8-342.8  245.7-355.5  380
M6 straps, share of tracks          13.1%        13.1%        13.1%        13.1%        20%
M7 straps, share of tracks          21.9%        21.9%        21.9%        21.9%        25%
utilisation (cells and macros)      60%          60%          60%          60%          55 to 70%
hold buffers                        11,772       11,565       10,750       10,406
scan shift, 64 bits a chain         not run      passed       passed       passed
=================================== ============ ============ ============ ============ ==========

Hold and setup here come from the flow's own extraction.
The insertion delay covers every register and SRAM clock pin, and the widest spread is between the SRAMs, which arrive last.

SRAM clock pins
---------------

Each SRAM clock pin has a buffer of its own, driven from the tree net that best fits an arrival 40 ps ahead of the registers.
Most flops beside the SRAMs sit behind clock gates, so the nearest ungated tree net is often 50 to 150 um away, and the SRAMs arrived at 257 to 346 ps against an aim of 219 ps.
A try that priced the wire at 0.65 ps a micron made this worse (190 to 360 ps), because several SRAMs then loaded the same upstream nets, and it was stopped after the tree.
An early SRAM clock would remove most of the hold buffers. A tap buffer of its own for each SRAM group, driven from the trunk, is the next step.

ECO
---

``make eco`` was tried on base-3, with the flow's extraction in place of the sign-off one.
It read hold at -27.2 ps with that extraction (the flow's own report read +6.1), added 21 hold buffers, rerouted the 8,421 nets on changed cells with no router marker, and ended at +49.6 ps setup and +4.5 ps hold.
Its result (``7_eco.def``) was not streamed to GDS and was not signed off.
These ECO figures are suspect: the ECO session, like the view and slack sessions of that time, extracted parasitics without handing them to the timer, so its timing ran without wires. The sessions were mended before frozen-1.

Whole sign-off run on base-3
----------------------------

The whole run took 34 minutes, with the configuration of ``signoff/dpd_engine.toml`` plus the seven-layer LEF and the cell LEFs under ``[platform]``, the power-free SRAM Liberty under each ``[[macro]]`` and a functional budget for the ``scan_*`` ports, which were still to be added to the configuration.
Without ``[platform]`` the sign-off session cannot read the layout, because the non-default rule of the clock trunks has no M8 entry in the kit's nine-layer LEF.
The verdict was SIGNOFF FAIL, with 22 checks passed, among them slack (setup +52.1 ps, hold +4.4 ps), lvs, drc, equiv, rtl, gatesim, power (65.3 mW, 27.9 mW of it in the macros), sdc, exceptions and constrained.
``runs/base3_signoff.json`` holds the verdict, the figures and every failing item.

============== ========================================================================= ==========================
check          failing item                                                              state
============== ========================================================================= ==========================
ir             drop 4.55% on VDD (28.6 mV) and 4.50% on VSS, limit 3%, at (242.1, 125.6)  open
clocks         port skew 45.0 ps at SS, limit 34.5 ps, 15 of 140 port registers          bounded skew in base-5
electrical     6 switching inputs without a buffer (``fr_sos``, ``fr_valid``, ...)       buffers kept from base-4
routing        router check stopped on V9 of the stack LEF                               V9 and Pad removed in base-4
crossings      72 crossings without a ``[[crossing]]`` entry                             entries to be added
structure      6 constant outputs and 19 unread inputs not allowed                       entries to be added
record         no row in ``runs/signoff.csv``                                            needs ``--record``
============== ========================================================================= ==========================

The IR drop is the one that the plan foresaw: with the feed at both ends of the M7 straps alone, M7 drops about 4% at mid-height.
The worst point lies in the macro-free part of the north row (lanes, select and registers), where no macro carries the wide M5 straps of the macro grid.
The core grid has 0.12 um M5 straps at a 5.4 um pitch, so wider M5 straps over the centre band and the macro-free area (M5 is not capped) are the next change. It was not tried.

Sign-off of slack, electrical, routing and clocks on base-5
-----------------------------------------------------------

With the same configuration, base-5 passed all four checks (``runs/base5_signoff.json``):

================== =============== ===============
figure             base-3          base-5
================== =============== ===============
setup slack (ps)   +52.1           +59.0
hold slack (ps)    +4.4            +1.3
port skew (ps)     45.0            32.7
clock skew (ps)    56.5            40.0
router markers     not checked     0
ports unbuffered   6               0
================== =============== ===============

Hold at sign-off is down to 1.3 ps, so the next layout change must be read for hold before it is kept.
The whole run was not repeated on base-5, so ir, crossings, structure and record stand as they failed on base-3.
