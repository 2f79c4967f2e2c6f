Runs
====

Every run that reached a stage is listed here, latest last.
Timing is at SS with the 5% derates and the clock uncertainties of ``constraints/func.sdc``, with ideal clocks before the clock tree and the flow's own extraction after routing. Hold is at FF.
Overflow counts the routing tracks that global routing found missing. For the placed runs it is the trial route of ``make congestion``, and for the routed runs the final global route, where every edge over its adjusted capacity still had free tracks.
DRC is the count of router violations left after detailed routing.
Area is the standard-cell area without the 22,823 um2 of macros.
The SRAM timing rests on typical-only models, so every figure that crosses a macro is an estimate.

=============== ================ ========== ========== ========= ========== ====== ===========
run             stage reached    WNS (ps)   TNS (ps)   hold (ps) overflow   DRC    area (um2)
=============== ================ ========== ========== ========= ========== ====== ===========
scratch-1       global route     -1037.0    -3137.7    -7.0      23         n/a    3,223
base-1          global route     -459.4     -64,088    -5.9      31         n/a    10,901
lvt-1           detailed route   -673.9     n/a        n/a       n/a        5      n/a
lvt-2           GDS              +22.6      0          +2.5      0          0      11,809
base-2          GDS              +45.8      0          +6.9      0          0      13,519
base-3          GDS              +45.2      0          +6.1      0          0      13,490
base-4          GDS              +57.6      0          +4.4      0          0      13,443
base-5          GDS              +52.9      0          +4.6      0          0      13,426
frozen-1        GDS              +38.6      0          +14.7     0          0      13,937
frozen-2        GDS              -79.8      -79.8      -1.7      0          2      13,624
frozen-3        GDS              +12.1      0          +8.7      0          0      13,387
frozen-4        GDS              +10.8      0          +9.4      0          0      13,682
=============== ================ ========== ========== ========= ========== ====== ===========

Records
-------

* ``scratch_floorplan.rst``: first pass of the floorplan, grid and placement scripts on the scratch top.
* ``base_first_placement.rst``: first synthesis and placement of the integrated RTL, with the cell count by unit.
* ``lvt_first_route.rst``: LVT as the main flavour, scan stitching, the SRAM clocks on the register tree and the first routed GDS (runs lvt-1 and lvt-2).
* ``base_routed.rst``: the pipelined RTL through GDS, port buffers, reset removal in shift, the stack without V9, the own checks and the sign-off runs (runs base-2 to base-5), with excerpts of the sign-off reports in ``base3_signoff.json`` (whole run) and ``base5_signoff.json`` (slack, electrical, routing and clocks).
* ``frozen_outline.rst``: the outline fixed at RTL freeze, the supply grid for the end feed, the SRAM clock taps, the pixel input registers and the hold margin (runs frozen-1 to frozen-4).
* ``frozen_signoff.rst``: the whole sign-off of frozen-4, with excerpts of its report in ``frozen4_signoff.json``.
