Integration notes
=================

``dpd_engine`` is one flat hardened block for the camera ISP, with one instance on the chip, on the seven-layer stack (M1 to M7).
These notes are for the chip top: what it must provide, and what it gets.
Every figure below was measured on the layout released as 1.0 (run release-1, run record Release 1.0).
Release 1.1 rebuilds the same layout from the RTL that also works at 8 lanes, with an identical DEF and netlist (run release-1.1, run record Release 1.1), so the figures hold for it.
Release 1.2 is that layout with ECO 1 (run record ECO 1), which changes one port and nothing else, so the figures hold for it too; its changes for the chip top are in the section Release 1.2 below, and those of release 1.3, the same layout with threshold-voltage swaps, in the section Release 1.3.

Views
-----

``make handoff`` builds every view from a clean checkout into ``build/handoff/``.
The LEF, the three Liberty views and the chain file are also committed under ``views/`` from the released layout, and sign-off proves them equal to a fresh build.

================================== ======================= ============================================================
view                               make target             contents
================================== ======================= ============================================================
``dpd_engine.gds``                 ``make handoff``        the routed block, cells and macros merged
``dpd_engine.v``                   ``make handoff``        the routed netlist
``dpd_engine.lef``                 ``make handoff``        abstract with pins and obstructions (also in ``views/``)
``dpd_engine_ss.lib``, ``_tt``,    ``make handoff``        timing models, one session a corner (also in ``views/``)
``_ff``
``dpd_engine_ss.spef``, ``_tt``,   ``make handoff``        parasitics of each corner's session
``_ff``
``dpd_engine_func.sdc``,           ``make handoff``        stand-alone constraints of each mode
``dpd_engine_shift.sdc``
``dpd_engine_scan_chains.txt``     ``make handoff``        ports, clock, length, polarity and flops of every chain (also in ``views/``)
``make_stack.tcl``                 ``make handoff``        the stack script, to run on the installed kit
port clock report                  ``make port-clocks``    clock insertion at the port registers, below
committed views                    ``make release-views``  copies the built LEF, Liberty and chain file into ``views/``
================================== ======================= ============================================================

The stack script removes M8, M9 and the pad layer, with their vias V7, V8 and V9 and the via rules that use them, from the kit's technology LEF and changes nothing else, so the kit's rules still apply.
Each Liberty view is written in a session of its own with only that corner loaded, from ``constraints/func.sdc`` without its driving cells, which would otherwise count into every arc.
The SRAMs are read there with their slow view at SS, their fast view at FF and the typical one at TT.
No port path of the block passes through an SRAM, so the views' arcs do not depend on the SRAM models.
Timing inside the block through the SRAMs does, and it is an estimate, because the slow and fast SRAM views are scaled from the kit's typical model, which was never characterized (Chomutov-DPD specification, section SRAM timing views).
The views carry no date or tool stamp, only a first line that names the script that wrote them.

Constraints for the chip top
----------------------------

The project's own SDCs (``constraints/func.sdc`` and ``constraints/shift.sdc``) place the port budgets at the mean clock arrival of the block's registers.
They do that through a helper of the sign-off installation, which returns the clock and a reference register whose clock pin lies at that mean, and the chip top has no such file.
``flow/handoff_sdc.tcl`` reads each project SDC on the routed layout and writes ``dpd_engine_func.sdc`` and ``dpd_engine_shift.sdc`` with the project's text, comments and exceptions included, and two changes:

* The lines that source and call the helper are left out.
* Each port delay names its clock and reference pin literally.

Sign-off reads one corner a session and lets the helper pick a reference register at each corner.
The hand-off SDC serves every corner, so it is written with SS, TT and FF loaded together, and the helper then takes the register nearest the mean at all three.

========= ============================================== ============== ============== ==============
clock     reference pin                                  SS (ps)        TT (ps)        FF (ps)
========= ============================================== ============== ============== ==============
``clk``   ``u_regs.context1[38]$_DFFE_PP_/CLK``          273.9 (-0.1)   212.4 (+0.1)   179.1 (0.0)
``pclk``  ``u_apb_bridge.apb_pready$_DFF_P_/CLK``        54.3 (+0.1)    41.9 (0.0)     35.3 (0.0)
========= ============================================== ============== ============== ==============

The figure in brackets is the distance from the mean of all registers of that clock at that corner.
The reference pins are leaf pins inside the block, so the SDC applies wherever the block's netlist is timed, alone or flat in the top with the instance path added.
Clocks are propagated only where ``::clock_tree_built`` is 1, as in the project's SDCs, so a session on the routed block sets it before ``read_sdc``.
On the rebuilt frozen-4 layout, both hand-off SDCs read without the helper and gave the same worst setup and hold, and the same number of constrained endpoints, as the project's SDCs; port paths moved by up to 4.7 ps, because the timer credits the clock path that a launching register shares with the reference pin.

Supplies
--------

The block's supply pins are its vertical M7 straps, VDD and VSS, 5.8 um apart.
The chip top has no layer above M7, so it joins them at their north and south ends only, on the die edge.
The block's own static drop with its sources at those ends is 2.64% on VDD and 2.87% on VSS (18.1 mV) at SS (sign-off ir, release-1), so 0.13% of the 3% budget of the specification is left to the top's grid and bumps.
The straps take 24.7% of the M7 tracks and the block's M6 straps 13.0% of M6; the rest of those layers carries signals across the macro rows.

Power at SS on the sustained workload (three back-to-back stripes, sign-off power, release-1):

============================== =========== ==================================================
part                           power (mW)  source
============================== =========== ==================================================
SRAMs                          27.8        the memory powers of the specification
clock tree and clock pins      10.0        tree buffers, clock gates and register clock pins
the rest                       28.2        switching and leakage of the other cells
all                            66.1        an estimate, because the SRAM part is one
============================== =========== ==================================================

Clocks and resets
-----------------

========== ========== ===================================================================
clock      frequency  notes
========== ========== ===================================================================
``clk``    1.45 GHz   core; tree root on the north edge near the middle; insertion delay at most 380 ps at SS
``pclk``   200 MHz    APB; asynchronous to ``clk``
shift      100 MHz    both clocks in scan shift, ``scan_en`` and ``scan_mode`` at 1
========== ========== ===================================================================

``rst_n`` and ``presetn`` are asynchronous, and each is synchronised inside.
A core reset alone leaves the APB side working, and an APB reset alone leaves the streams untouched (Chomutov-DPD interface, section Resets and accesses in flight).
``fr_ready``, ``hr_ready`` and ``out_valid`` fall as soon as ``rst_n`` falls, not at a ``clk`` edge.
Where the reader and the renderer keep running through a core reset, the chip top drives ``rst_n`` from a flop on ``clk``, so that this path is timed, or the neighbours take these falls as asynchronous.

The stripe reader and the renderer run flop to flop with the engine, so their clock trees must balance to the insertion delay at the block's port registers.
``make port-clocks`` measures it on the routed layout, one corner a session, midway between the early and late arrival of the rising edge, derates included, as the port budgets count it.
The budget mean is the mean over every register of the clock, from which the port budgets count.

=========== ======== ======= =========== ========== ========== ========== ============
interface   clock    corner  registers   mean (ps)  least (ps) most (ps)  budget mean
=========== ======== ======= =========== ========== ========== ========== ============
pixel       ``clk``  SS      54          293.9      274.5      296.3      274.0
pixel       ``clk``  TT      54          228.2      212.9      230.3      212.3
pixel       ``clk``  FF      54          192.8      179.6      194.7      179.1
output      ``clk``  SS      56          273.9      272.9      275.1      274.0
output      ``clk``  TT      56          213.8      212.5      216.3      212.3
output      ``clk``  FF      56          181.6      179.6      185.2      179.1
APB         ``pclk`` SS      61          54.2       53.9       54.5       54.2
APB         ``pclk`` TT      61          41.9       41.7       42.1       41.9
APB         ``pclk`` FF      61          35.3       35.0       35.6       35.3
=========== ======== ======= =========== ========== ========== ========== ============

* The pixel interface counts the registers behind ``fr_*`` and ``hr_*`` and those that drive ``fr_ready`` and ``hr_ready``. The output interface counts ``out_valid``, ``out_data`` and ``out_ready``.
* The pixel registers arrive about 20 ps after the mean at SS and 14 ps after it at FF, which the input budgets already include. The farthest port register lies 22.3 ps from the mean (pixel, SS), inside the 34.5 ps that sign-off allows.
* The figures come from the router's own extraction, which reads slightly more capacitance than sign-off's.

Port budgets
------------

=============================== ======== =============================== =====================================
ports                           side     clock                           budget outside the block
=============================== ======== =============================== =====================================
``fr_*``, ``hr_*``              west     ``clk``                         280 ps, inputs and ``*_ready``
``out_*``                       east     ``clk``                         310 ps, outputs and ``out_ready``
``apb_*``                       north    ``pclk``                        2.5 ns
``clk``, ``rst_n``, ``pclk``,    north
``presetn``, ``scan_*``
=============================== ======== =============================== =====================================

Budgets count from the mean clock arrival at the block's registers.
The pixel pins enter the west edge inside the centre band, where no macro lies between them and their first flops.

Stream contract
---------------

The reader must keep the half-resolution stream eight full-resolution rows ahead, and never more than 16.
It must mark each stripe's first beat on both streams with ``sos`` and the stripe number modulo 4.
Sustained throughput is one pixel every four ``clk`` cycles with back-to-back stripes.
The full contract is in the Chomutov-DPD interface, section Streams, and the Chomutov-DPD specification, section Stripes and streams.

Test
----

Scan has 16 chains, 0 to 14 in ``clk`` and 15 in ``pclk``, from ``scan_in[i]`` to ``scan_out[i]``.
The chains were ordered by clock leaf after the tree was built.
Clock gates take ``scan_en`` as their test enable, and ``scan_mode`` bypasses the reset synchronisers.
Scan flops have only an inverted output in ASAP7, and repair put inverters on some chain paths, so a chain may invert.
The chain file gives each chain's ports, length, polarity and flops in shift order, and the scan shift simulation (``make scan-sim``) reads the same file.

================= ======== ======== ==============
chains            clock    length   polarity
================= ======== ======== ==============
0, 7              ``clk``  1353     inverted
1 to 6, 8 to 14   ``clk``  1354     non-inverted
15                ``pclk`` 67       inverted
================= ======== ======== ==============

Release 1.2
-----------

Release 1.2 drives ``out_data[26]`` as the end-of-stripe flag: 1 on the beat of pixel (511, ``H``-1) of each stripe and 0 on every other beat (Chomutov-DPD specification, section Focus table and output beat).
In release 1.1 the pin was tied low, so a renderer that ignores bit 26 sees no change; one that uses it can stop counting rows against HEIGHT.
For the chip top:

* The pin keeps its place, shape and layer (east edge, M4, at the north end among bits 27 to 31), and the LEF of release 1.2 is equal to that of release 1.1.
* The pin is now an output of the output interface, driven from the FIFO head register through the inverter that also feeds the stripe counter, without the output buffer that bits 0 to 25 have. Its path takes its place in the 310 ps output budget, with 192.3 ps of setup slack at SS and 66.1 ps of hold slack at FF inside the block (run eco1-record).
* The Liberty views of release 1.2 carry arcs from ``clk`` to ``out_data[26]``, where release 1.1 had none. They are committed under ``views/release-1.2/`` beside those of release 1.1, and ``make eco1-views`` builds every hand-off view of the ECO layout into ``build/handoff-eco1/``.
* The port register clock table above holds, because the head register was already counted as a port register of the output interface.
* ``out_data`` is defined only while ``out_valid`` is 1, bit 26 included.

Release 1.3
-----------

Release 1.3 is the release 1.2 layout with threshold-voltage swaps in place (run record Leakage recovery): 66,948 cells went from LVT to RVT or from SLVT to LVT or RVT, and nothing else changed: no cell was added, removed or moved, and no wire or via on M1 to M7 moved.
The function is that of release 1.2.
For the chip top:

* Pins, pin order, outline, obstructions on the routing layers and the clock tree are those of release 1.2. The abstract LEF of release 1.3 differs from release 1.2's only by two obstruction rectangles over the whole block on the RVT implant layers (``RVTN``, ``RVTP``), beside those on the LVT and SLVT layers that it already had.
* The GDS holds cells of all three flavours. R cells draw no threshold implant, so a chip-level DRC or LVS that merges the kit's cell views needs the RVT views too.
* Standard-cell leakage is 0.508 mW at SS (1.347 mW in release 1.2) and total power 63.0 mW at SS (66.1 mW), sign-off figures with the bench workload's activity.
* The Liberty views are committed under ``views/release-1.3/``; ``make leak-views`` builds every hand-off view of the swapped layout into ``build/handoff-leak/``. Their port arcs change: inside the block, at SS, the pixel inputs keep 31.2 ps of setup slack (40.9 ps in release 1.2), ``out_ready`` 31.3 ps (52.2), the ready outputs ``fr_ready`` and ``hr_ready`` 32.8 and 35.1 ps (67.8 and 82.9) and the ``out_*`` outputs 63.1 ps (118.2); hold at FF grew on every port group. The port budgets outside are unchanged, and a top that times the block with the release 1.3 views sees the new arcs.
* No clock-tree cell was swapped. The registers' clock pins load the tree a little differently in RVT, and the port skew reads 22.02 ps at SS against 21.97 ps in release 1.2, the clock skew 35.3 ps as before, and the port registers' arrivals move by 0.3 ps or less.
* Hold inside the block is +12.1 ps at FF (release 1.2: +8.7 ps); setup inside the block is +31.0 ps at SS (release 1.2: +35.5 ps), the swap's guard of 30 ps.

Release 2.0: the 1.6 GHz grade
------------------------------

Release 2.0 runs the release 1.2 function at 625 ps (1.6 GHz) for a top that runs the ISP at 1.6 GHz (Chomutov-DPD specification, section 1.6 GHz grade; run record 1.6 GHz grade).
It is a new layout in the same slot: the die, every pin's place, layer and order, and the M7 straps are those of release 1.2 (the sign-off's frozen table and ``make m7-check``, ``make lef-check``), so either grade drops into the same chip-top floorplan.
For the chip top:

* Clocks of the grade:

  ======== ========== ====================================================================
  clock    frequency  notes
  ======== ========== ====================================================================
  ``clk``  1.6 GHz    625 ps; setup uncertainty 18.75 ps (3%), hold 8 ps; 5% derates
  ``pclk`` 200 MHz    asynchronous to ``clk``, as for 1.x
  shift    100 MHz    both clocks in scan shift, as for 1.x
  ======== ========== ====================================================================

* Port budgets outside the block are the 1.x ones in absolute time (pixel inputs 280 ps, output stream 310 ps, APB 2.5 ns), counted from the mean clock arrival of the block's registers; inside the block the pixel paths have 345 ps and the output paths 315 ps before uncertainty. The hand-off SDC of release 2.0 states the 625 ps clock and takes its reference registers from the routed layout.
* Insertion delay at the port registers at SS (``make 1g6-port-clocks``): pixel inputs 290.2 to 323.2 ps (mean 319.6 ps), output 291.1 to 294.4 ps (mean 292.4 ps), APB 54.1 to 55.6 ps, against the budgets' reference at 298.7 ps (``clk``) and 54.7 ps (``pclk``); at FF 193.8 to 213.5 ps, 194.0 to 196.4 ps and 35.5 to 36.7 ps. All ``clk`` pins lie between 230.4 and 346.0 ps at SS, within the 380 ps that the neighbours match.
* Supplies: the block's own static drop at the grade's current is 2.54% on VDD and 2.69% on VSS (16.9 mV) at 70.0 mW at SS, fed at both ends of every M7 strap (run g16-record). The grade's limit is 2.85%, so at least 0.15% of the 3% stays with the top's grid and bumps; at the measured drop the top has 0.31% on VSS. The SRAMs are taken at 1.66, 1.11 and 0.67 mW (1.6/1.45 of the 1.x figures), 30.9 mW in all.
* Standard-cell leakage is 0.702 mW at SS (release 1.2: 1.347 mW): the grade's layout went through the leakage stage of release 1.3, so its GDS holds cells of all three flavours, as release 1.3's does.
* Hold inside the block is +9.0 ps at FF and setup +8.2 ps at SS, both on sign-off's parasitics; the block was timed alone, as for 1.x (What was not checked).
* The views are committed under ``views/release-2.0/``; ``make 1g6-release-views`` builds them into ``build/handoff-1g6leak/``. The LEF's pins equal release 1.2's.

Release 3.0: the compact derivative
-----------------------------------

Release 3.0 runs the release 1.2 function at 1.45 GHz in the cost-down chip's slot, 266.06 um wide and 182.52 um high (Chomutov-DPD specification, section Compact derivative; run record Compact derivative).
Its ports, protocols, clocks and port budgets are the product's, so only the slot, the pin positions and the supply straps change for the chip top.

* Slot: die 266.06 x 182.52 um (48,561 um2), core 0.54 um inside it on every side. The height is the product's, so the stripe reader meets the west edge and the renderer the east edge as before.
* Pins: every signal pin keeps release 1.2's edge, layer and order. West pins (pixel inputs and their handshakes, M4) are at release 1.2's positions. East pins (output stream, M4) keep their heights on the east edge at 266.06 um. North pins (APB, ``clk``, ``pclk``, resets and scan, M5) lie from 170.304 to 265.164 um in release 1.2's order, ``clk`` at 173.724 um. The LEF is ``views/release-3.0/dpd_engine.lef``.
* Supply straps: M7, 0.544 um wide, from the south to the north die edge, 46 a rail. VSS straps are centred at x = 2.140 + 5.784 k um and VDD straps at x = 3.640 + 5.784 k um (k = 0 to 45), so the last VDD strap is at 263.920 um. The top must feed both ends of every strap, as sign-off does (``signoff/feed/dpd_engine_compact.toml``, 92 points a rail, half a micron inside the die).
* Clocks:

  ======== ========== ====================================================================
  clock    frequency  notes
  ======== ========== ====================================================================
  ``clk``  1.45 GHz   689.6 ps; setup uncertainty 20.7 ps, hold 8 ps; 5% derates
  ``pclk`` 200 MHz    asynchronous to ``clk``, as for 1.x
  shift    100 MHz    both clocks in scan shift, as for 1.x
  ======== ========== ====================================================================

* Insertion delay at the port registers (``make compact-port-clocks``), against the budgets' reference (the mean over all registers of the clock):

  =========== ======== ======= ========== ========== ========== =============
  interface   clock    corner  registers  least (ps) most (ps)  reference (ps)
  =========== ======== ======= ========== ========== ========== =============
  pixel       ``clk``  SS      56         289.9      322.3      297.8
  output      ``clk``  SS      56         292.0      296.6      297.8
  APB         ``pclk`` SS      61         54.9       55.9       55.4
  pixel       ``clk``  FF      56         182.4      200.0      188.1
  output      ``clk``  FF      56         185.3      187.2      188.1
  APB         ``pclk`` FF      61         34.6       36.1       35.3
  =========== ======== ======= ========== ========== ========== =============

* Drop: the block's own static drop is 2.32% on VDD and 2.39% on VSS (15.1 mV) at 61.9 mW at SS (run c2-ir), against its limit of 2.87%. The limit leaves the top at least 0.13% of the 3%, which the product's integration notes give it at 66.1 mW (about 0.12% at 63 mW); at the measured drop the top has 0.61% on VSS. The SRAMs are taken at 1.5, 1.0 and 0.6 mW, 27.9 mW in all.
* Standard-cell leakage is 0.347 mW at SS (run c2-ir), and the GDS holds cells of all three flavours, as release 1.3's does.
* Setup inside the block is +27.7 ps at SS and hold +10.1 ps at FF on sign-off's parasitics (run c2-slack); the block was timed alone, as for 1.x.
* The views are committed under ``views/release-3.0/``; ``make compact-release-views`` builds them into ``build/handoff-compactleak/``.

Releases 1.4, 2.1 and 3.1
-------------------------

Releases 1.4, 2.1 and 3.1 are new layouts of releases 1.2, 2.0 and 3.0 with the mends at the ports and of the queue drop (run records Mends at the ports and Queue drop at fine idle). All three are signed off (runs r14-drop, r21-rails and r31-drop).
Their ports, pins, outlines, supply straps, clocks and port budgets are those of the release each replaces, so the chip top changes only its views and its clock balance.
At the ports, a read or write acknowledged before a core reset now ends normally with its real answer, a request from before a core reset never executes after it, with ENABLE at 0 a stripe whose first start was taken still pairs and runs to its end (interface, sections Registers and Resets and accesses in flight), and a stripe after lost starts in the two before it is no longer dropped before its ``fr_sos`` (specification, section Stripe pairing).

* Views: ``views/release-1.4/``, ``views/release-2.1/`` and ``views/release-3.1/``, built by ``make r14-release-views``, ``make 1g6-release-views`` and ``make compact-release-views``. The LEF pins of 1.4 and 2.1 equal release 1.2's, and those of 3.1 release 3.0's.
* Insertion delay at the port registers (``make r14-port-clocks``, ``make 1g6-port-clocks``, ``make compact-port-clocks``), against the budgets' reference (the mean over all registers of the clock). The top balances its trees to the reference of the release it takes:

  ======= =========== ======== ======= ========== ========== ========== =============
  release interface   clock    corner  registers  least (ps) most (ps)  reference (ps)
  ======= =========== ======== ======= ========== ========== ========== =============
  1.4     pixel       ``clk``  SS      55         281.1      318.0      283.7
  1.4     output      ``clk``  SS      56         278.2      284.3      283.7
  1.4     APB         ``pclk`` SS      61         50.6       51.3       50.9
  1.4     pixel       ``clk``  FF      55         186.0      201.8      185.0
  1.4     output      ``clk``  FF      56         183.0      189.2      185.0
  1.4     APB         ``pclk`` FF      61         32.9       33.9       33.3
  2.1     pixel       ``clk``  SS      57         265.3      287.7      268.6
  2.1     output      ``clk``  SS      56         261.8      266.2      268.6
  2.1     APB         ``pclk`` SS      61         49.9       50.6       50.2
  2.1     pixel       ``clk``  FF      57         181.6      190.7      181.4
  2.1     output      ``clk``  FF      56         179.4      182.7      181.4
  2.1     APB         ``pclk`` FF      61         32.6       33.4       33.0
  3.1     pixel       ``clk``  SS      57         280.9      318.9      293.7
  3.1     output      ``clk``  SS      56         280.5      287.0      293.7
  3.1     APB         ``pclk`` SS      61         71.4       72.6       72.1
  3.1     pixel       ``clk``  FF      57         183.2      203.5      188.3
  3.1     output      ``clk``  FF      56         182.0      186.8      188.3
  3.1     APB         ``pclk`` FF      61         43.9       45.6       44.9
  ======= =========== ======== ======= ========== ========== ========== =============

* The references moved with the new layouts: at SS 283.7 ps for 1.4, 268.6 ps for 2.1 and 293.7 ps for 3.1 (255.7, 241.7 and 329.8 ps in the views of commit 9962fd9), so a top that balanced to those views must balance again. All ``clk`` pins of 3.1 lie between 233.8 and 374.9 ps at SS after a flavour ECO on 6 clock buffers (run record Queue drop at fine idle).
* Release 1.4's pixel interface registers take the clock from 2.6 ps before to 34.3 ps after the reference at SS; the block's port skew is 34.1 ps against its 34.5 ps limit.
* Figures on sign-off's parasitics (runs r14-drop, r21-rails, r31-drop): setup inside the block +27.9, +4.7 and +9.3 ps at SS; hold +9.5, +9.2 and +9.3 ps at FF; standard-cell leakage 0.529, 0.784 and 0.448 mW and total power 63.1, 71.2 and 62.9 mW at SS; static drop 2.61%, 2.68% and 2.36% on the worse rail, against 3%, 2.85% and 2.87%. Release 2.1 has extra M6 straps in the east of its centre band, inside the block, within 20% of the M6 tracks; its pins, M7 straps and feed points are release 1.2's. Each block was timed alone, as before.

What was not checked
--------------------

* DRC runs the kit's deck on a sample of the die's windows, as the sign-off command draws them, not on the whole die. Releases 1.4, 2.1 and 3.1 were checked on the default draw only. Eleven draws for release 1.1 covered 310 of the 570 windows, and only 60 of the 297 windows over the SRAMs (run record Release 1.1). Four draws for release 1.3 covered 243 windows, 222 of the 273 that hold standard cells (run record Leakage recovery).
* LVS compares each pin of each instance with the database, with the kit's cells and the SRAMs taken as black boxes. Nothing inside a cell or a macro is traced.
* The SRAM models are the kit's fakeram views, typical only, with slow and fast views scaled from them by this project. Every timing and power figure through the SRAMs is an estimate.
* The block was timed alone, not flat in a chip top. Its worst hold at FF is 8.7 ps (release 1.3: 12.1 ps).
