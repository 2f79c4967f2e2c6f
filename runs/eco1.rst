ECO 1: end-of-stripe flag
=========================

ECO 1 puts the last-of-stripe bit of the output FIFO's head register on ``out_data[26]``, so that the renderer sees the end of a stripe without counting rows (Chomutov-DPD specification, section Focus table and output beat).
It was made as a functional ECO on the routed database of release 1.1 (run eco1), and its layout is release 1.2.
``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and the layout scripts of release 1.1 are unchanged, and ``make final`` still rebuilds the release 1.1 layout from them.

The change
----------

In the RTL the change is one line of ``dpd_output.v``: ``out_data`` takes ``head[26:0]`` in place of ``head[25:0]``, with bits 31 to 27 still zero.
``head[26]`` already existed, because ``STRIPES_DONE`` counts the pop of a beat that has it set.
``eco/eco1.patch`` holds that line with the model (bit 26 on the last beat), the eight regenerated ``expect.hex`` files, the model's self-check, the output unit bench and the top-level bench, which judges bit 26 on every beat from its own position in the stripe before it compares the whole word.
``make eco1-sources`` applies the patch to a copy under ``build/eco1/src``, and ``design-eco1.json`` reads ``dpd_output.v``, the bench, the scenes and the model from there and the rest of the RTL from ``rtl/``.

In the layout the head register is a scan flop with only an inverted output, so the port could not join the register's own net.
The inverter that feeds the stripe counter already gives ``head[26]`` in true polarity (``u_output._3058_``, an INVx1 at 284.0, 128.5 um).
``flow/eco1.tcl`` finds the register, that inverter and the port's tie cell by query, takes the tie off the port, moves the inverter's output and its one load onto the port's net, and reroutes that net incrementally.
It stops if it finds no such inverter or more than one, if anything but one tie holds the port, or if any cell was added, removed, resized or moved.
The tie cell stays in its place without a load, so that every cell of release 1.1 keeps its master and place and the change is metal-only.
The router added 52.7 um of M5 along the east edge and 7.3 um of M4 to the pin, with the pin access below, and reported no violation and no antenna violation.
The supplies are connected again, and the filler cells of release 1.1 stay as they were, because no cell changed; the flow's own fill step only copies the database on this kit and is not run again.
The flow's final report and GDS steps then ran on the result as a flow variant of its own (``make eco1``, about 1.5 minutes).

Metal-only was enough: the INVx1 drives the 60 um wire and the 4 fF port load with a slew of 125 ps at SS in the layout tool's own timing, and the port path meets its budget with 192 ps to spare.
No driver was added.

Before and after
----------------

Release 1.1 figures are those of run release-1.1, the ECO's those of run eco1-record (``runs/eco1_signoff.json``), both from the sign-off command.

=================================== ============================ ================================================
figure                              release 1.1                  ECO 1 (release 1.2)
=================================== ============================ ================================================
``out_data[26]``                    tie cell, constant 0         ``head[26]`` through the existing inverter
cells added, removed, resized       n/a                          0, 1, 0 (the removed one is the unloaded tie)
cells moved                         n/a                          0
nets rerouted                       n/a                          2 (the port's net and the inverter's old net)
placed cells                        75,944                       75,944
wire length                         716,147 um                   716,207 um
timed endpoints                     86,051                       86,053
setup slack, SS                     +35.5 ps                     +35.5 ps
hold slack, FF                      +8.7 ps                      +8.7 ps
``out_data[26]`` setup, SS          constant                     +192.3 ps (budget 310 ps outside)
``out_data[26]`` hold, FF           constant                     +66.1 ps
port skew                           22.0 ps (limit 34.5 ps)      22.0 ps
clock skew                          35.3 ps                      35.3 ps
static drop, VSS                    2.87%                        2.87%
power at SS                         66.1 mW                      66.1 mW
synthesized cells (reference)       66,863                       66,856 (patched RTL)
=================================== ============================ ================================================

The sign-off command counts one cell as removed. The only cell whose connections changed is the tie, which no longer drives anything, while its placement and its layers are unchanged (frozen placement and base layers 0 changes).
The head register was already a port register of the output interface, since it loads on ``out_ready``, so the port registers and the port skew did not change.

What was run
------------

=========================================================================== ===============================================================
command                                                                     result
=========================================================================== ===============================================================
``make eco1``                                                               run eco1: 0 violations, 0 antenna violations, no cell added, removed, resized or moved
``make eco1-equiv``                                                         the ECO's routed netlist against the synthesized patched RTL: equivalent (exit 0)
the same job against the release 1.1 RTL                                    not equivalent, difference at ``out_data[26]`` (exit 1), as it must be
``signoff run signoff/dpd_engine_eco1.toml --only frozen,structure,goals``  frozen 7 of 7 passed; ``cells_added`` 0, ``cells_moved`` 0, ``nets_rerouted`` 2
``signoff run signoff/dpd_engine_eco1.toml --only timing,layout``           14 passed, antenna not applicable
``make eco1-signoff ECO1_SIGNOFF_FLAGS=--record``                           run eco1-record: SIGNOFF PASS, 31 passed, antenna, levels and record not applicable; own checks passed; wrote the ECO's rows of ``runs/signoff.csv``
``signoff run signoff/dpd_engine_eco1.toml --only drc --seed 9``            PASS, for the ECO's windows (below)
the patched bench on the release 1.1 RTL                                    fails in every run with output, at the first stripe end (testbench notes, section ECO 1 bench)
``make signoff``, clean checkout of 1b4b4c4, ``build/`` empty               run release-1.2: release 1.1 SIGNOFF PASS, 31 passed, record among them; ECO SIGNOFF PASS, 32 passed, record, frozen and goals among them; own checks passed on both layouts; 73 minutes
``signoff run signoff/dpd_engine_eco1.toml --release``, same checkout       SIGNOFF PASS, 32 passed, record, frozen and goals among them; 33 minutes; excerpt in ``runs/release12_signoff.json``
``.ci/run``, clean clone of 1b4b4c4, empty HOME                             passed (exit 0) in 24.5 minutes beside the clean-checkout sign-off, the ECO stage and its equivalence proof included
=========================================================================== ===============================================================

Release 1.1 still rebuilds
--------------------------

The clean checkout rebuilt the release 1.1 layout from the frozen sources, and the ECO on it, with these checksums.
The ECO's DEF and netlist came out the same in the working build, in the CI clone and in the clean checkout.

======================= ================================== ================================== ==================================
file                    release 1.1 as released            release 1.1 rebuilt (release-1.2)  ECO layout (release-1.2)
======================= ================================== ================================== ==================================
``dpd_engine.def``      f14d4ce40afe5265e69374277bcd3cfc   f14d4ce40afe5265e69374277bcd3cfc   65827b396c96b2f7f121dde45acd1b2b
``dpd_engine.v``        340a98d072cc1f32d438f63e44d04b84   340a98d072cc1f32d438f63e44d04b84   6f02347175b5223577f42ba294f8ce17
======================= ================================== ================================== ==================================

The GDS files differ from build to build only in their date stamps, as for release 1.1.
The figures of run release-1.2 equal those of run eco1-record, the simulation time aside.

A few lines of run eco1-record (``build/so/eco1-full``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 566 s
   PASS  frozen       7 of 7 items passed, 730 s
   PASS  lvs          7 of 7 items passed, 1015 s
   PASS  rtl          6 of 6 items passed, 1262 s
   PASS  gatesim      20 of 20 items passed, 1368 s
   PASS  drc          3 of 3 items passed, 1906 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 148 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpd_engine_eco1: 31 passed; not applicable: antenna, levels, record

The goals' items in the report read ``cells_added: 0 (at most 0)``, ``cells_moved: 0 (at most 0)`` and ``nets_rerouted: 2 (at most 5)``, and the frozen items ``0 changes`` for ports, pins, pin order, outline, clock tree, placement and base layers.

The own checks on the ECO's layout printed: 16 chains shifted, 1024 bits checked, 0 mismatches; SLVT 4.6%; M7 straps 24.7% and M6 13.0%; insertion 216.9 to 319.9 ps on ``clk``; utilisation 67.4% of the routed cells without filler.
The placement check reads the routed DEF for the ECO, because the ECO has no placement stage of its own, and it now leaves filler and decap cells out of the utilisation.

DRC windows of the ECO
----------------------

``scripts/eco_drc_windows.py`` compares the nets of the release 1.1 and ECO layouts and names the windows (9.72 x 9.61 um, column and row from the south-west corner) that hold the changed wiring.
It reads each run's clips as ``scripts/drc_windows.py`` does, and fails while a window has not been drawn.
The new wiring lies in six windows, column 29 and rows 13 to 18, along the east edge.
Run eco1-record and both runs of release-1.2 (the default draw) drew rows 13, 14, 15 and 18, and the run with seed 9 drew rows 13, 15, 16 and 17, so every window of the ECO was checked at least once, and every one of these runs passed with no judged marker.
Seed 9 was chosen because on the release 1.1 layout it had drawn rows 16 and 17, which the default draw leaves out, and it drew the same windows on the ECO's layout.

Not run or not judged
---------------------

* The layout picture stays that of release 1.1, because a 60 um wire on the die's edge does not show at the picture's scale.
* The ECO inherits the open items of release 1.1: DRC on a sample of windows, LVS to cell and macro pins, SRAM timing and power as estimates.
* In the release run the faults check noted that the project is over 3 GB with its build, so its copies lacked 99 built files of over 1 MB; both planted faults were still caught.
* The clean-checkout ``make signoff`` ran once, at 1b4b4c4. The commits after it change documents and run records only.
