LVT flow, scan chains and the first routed layout
=================================================

Runs lvt-1 and lvt-2 took the RTL of commit d2af532 through the new back end: LVT as the main flavour, scan chains stitched by location, the SRAM clocks hung on the register tree, routing and the GDS merge on the seven-layer stack.

Threshold voltage
-----------------

The first placement (base-1) had 80.6% of its cells in RVT.
Synthesis had already chosen RVT for about half of them, because the lower leakage price of the RVT twin made it the cheaper cell wherever timing allowed, and layout repair kept it.
We now offer synthesis and layout only LVT and SLVT, so repair has to justify every SLVT cell by slack.

=============== ========== ========== ==========
run             LVT        SLVT       RVT
=============== ========== ========== ==========
base-1 placed   15.0%      3.4%       81.6%
lvt-2 routed    92.4%      7.6%       0
=============== ========== ========== ==========

``scripts/check_slvt.tcl`` holds the share of SLVT cells (taps, fill and decap cells aside) to ``SLVT_MAX`` in ``flow/config.mk``.
It failed as it must on a copy of the base-1 DEF with every RVT cell renamed to SLVT (85.0%).

Synthesis constraint that matched nothing
-----------------------------------------

The first synthesis of this RTL estimated the clock as missed by 130 ps and relaxed the whole core clock.
The worst path ran from the bridge's held write data (``u_apb_bridge/req_wdata``) to ``u_regs/op_wdata``, a crossing that the new, narrowed exceptions should have covered.
Synthesis names these registers through the hierarchy, while the exception named the flat layout form only, so it matched nothing there.
The crossing exceptions now give both forms, and the estimate fell to a 49 ps miss on the reset path to ``out_valid``, which placement then closed.

Scan
----

The chains are stitched after the first global placement, 15 on ``clk`` and one on ``pclk``.
Each core chain takes a vertical stripe with an equal share of the flops and runs south and back north, so both of its ends lie near the scan pins.
Chains 0 to 14 held 1,114 or 1,115 flops and chain 15 the 67 flops of the bridge.
The scan shift simulation (``make scan-sim``) shifted 64 bits through every chain of the routed netlist with no mismatch, and failed as it must with the length of chain 3 given one flop too long (17 mismatches).

Clock tree and the scan ports of chain 15
-----------------------------------------

After the tree, lvt-1 missed setup by 673.9 ps on ``u_apb_bridge.req_wdata[11]`` through its scan input.
Chain 15 shifts on ``pclk``, but ``scan_in[15]`` and ``scan_out[15]`` had their delays against ``clk`` in the functional constraints, which made the first and last flops of that chain cross between the clocks.
Repair had also added seven hold buffers in a row in front of ``scan_out[15]``.
Both ports now count from ``pclk``, and lvt-2 closed setup after the tree at +10.6 ps.

The SRAM clock pins are taken off the clock before the tree is built and hung on the register tree afterwards.
In lvt-1 each pin joined the nearest leaf net of its clock directly.
Pins 40 to 80 um from that leaf buffer (the coarse band macros, whose neighbouring flops all sit behind clock gates) arrived at 450 ps, while the coarse rows macro arrived at 138 ps.
Each pin now has a buffer of its own beside it, driven from the tree net whose arrival fits best.
In lvt-2 every register and macro clock pin arrived between 145.3 and 341.0 ps at SS, within the 380 ps limit.

Router markers at stacked macros
--------------------------------

lvt-1 left 5 M4 spacing markers that the router could not clear, all on the seams of stacked macros (y = 152.40 and 42.58 um, at the HR, CB and FL stacks).
Abutting fakerams put their own M4 pin shapes closer than the M4 spacing.
The macro placement now leaves two rows between stacked macros, which narrows the centre band by 0.54 um at those stacks, and lvt-2 routed with no marker.

Figures
-------

=========================== ============== ==============
item                        lvt-1          lvt-2
=========================== ============== ==============
setup after the tree (ps)   -673.9         +10.6
setup after routing (ps)    not timed      +22.6
hold after routing (ps)     not timed      +2.5
router markers              5              0
hold buffers                7,142          9,369
cell area (um2)             n/a            11,809
SLVT share                  n/a            7.6%
=========================== ============== ==============

Not checked
-----------

* lvt-1 ran to detailed routing only, and its global-route figures and area were not kept.
* The hold buffers (9,369 in lvt-2) were not broken down by cause.
