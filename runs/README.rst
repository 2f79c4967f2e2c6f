Runs
====

Every run that reached a stage is listed here, latest last.
Timing is at SS with the 5% derates and the clock uncertainties of ``constraints/func.sdc``, with ideal clocks before the clock tree.
Overflow is the total of the trial global route after placement, and area is the standard-cell area without the 22,823 um2 of macros.
The SRAM timing rests on typical-only models, so every figure that crosses a macro is an estimate.

=============== ================ ========== ========== ========= ========== ====== ===========
run             stage reached    WNS (ps)   TNS (ps)   hold (ps) overflow   DRC    area (um2)
=============== ================ ========== ========== ========= ========== ====== ===========
scratch-1       global route     -1037.0    -3137.7    -7.0      23         n/a    3,223
base-1          global route     -459.4     -64,088    -5.9      31         n/a    10,901
=============== ================ ========== ========== ========= ========== ====== ===========

Records
-------

* ``scratch_floorplan.rst``: first pass of the floorplan, grid and placement scripts on the scratch top.
* ``base_first_placement.rst``: first synthesis and placement of the integrated RTL, with the cell count by unit.
