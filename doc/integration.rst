Integration notes
=================

``dpd_engine`` is one flat hardened block for the camera ISP, with one instance on the chip.
These notes are for the chip top: what it must provide, and what it gets.

Views
-----

``make handoff`` builds every view from a clean checkout into ``build/handoff/``:

============================ =========================================================
view                         contents
============================ =========================================================
GDS                          the block on the seven-layer stack, cells and macros merged
LEF                          abstract on the seven-layer stack, pins and obstructions
Liberty                      timing views at SS, TT and FF, each written alone
netlist                      the final routed netlist
SPEF                         parasitics at each corner
SDC                          ``constraints/func.sdc`` and ``constraints/shift.sdc``
stack                        ``scripts/make_stack.tcl``, run on the installed kit
============================ =========================================================

The stack script removes M8, M9 and the pad layer, with their vias V7, V8 and V9 and the via rules that use them, from the kit's technology LEF and changes nothing else, so the kit's rules still apply.
The SRAM views are the kit's fakeram models, which have a typical view only; every timing figure through them carries a 10% derate and is an estimate.

Supplies
--------

The block's supply pins are its vertical M7 straps, VDD and VSS.
The chip top has no layer above M7, so it joins them at their north and south ends only, on the die edge.
The block's static IR drop is judged with its sources at those ends, and the top's own drop adds to it, so the 3% budget of the specification is shared between the levels.
The straps take at most 25% of the M7 tracks and the block's M6 straps at most 20% of M6; the rest of those layers carries signals across the macro rows.

Clocks and resets
-----------------

========== ========== ===================================================================
clock      frequency  notes
========== ========== ===================================================================
``clk``    1.45 GHz   core; tree root on the north edge near the middle; insertion delay at most 380 ps at SS
``pclk``   200 MHz    APB; asynchronous to ``clk``
shift      100 MHz    both clocks in scan shift, ``scan_en`` and ``scan_mode`` at 1
========== ========== ===================================================================

The stripe reader and the renderer run flop to flop with the engine, so their clocks must match its insertion delay of at most 380 ps.
``rst_n`` and ``presetn`` are asynchronous; each is synchronised inside.
A core reset alone leaves the APB side working, and an APB reset alone leaves the streams untouched (Chomutov-DPD interface, section Resets and accesses in flight).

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

The reader must keep the half-resolution stream eight full-resolution rows ahead and mark each stripe's first beat on both streams with ``sos`` and the stripe number modulo 4.
Sustained throughput is one pixel every four ``clk`` cycles with back-to-back stripes.
The full contract is in the Chomutov-DPD interface, section Streams, and the Chomutov-DPD specification, section Stripes and streams.

Test
----

Scan has 16 chains, 0 to 14 in ``clk`` and 15 in ``pclk``, from ``scan_in[i]`` to ``scan_out[i]``.
Scan flops have only an inverted output in ASAP7, so a chain may invert; the chain file in the hand-off gives each chain's length and polarity.
Clock gates take ``scan_en`` as their test enable, and ``scan_mode`` bypasses the reset synchronisers.
