Scratch top through placement
=============================

The floorplan, pin, tap, grid, scan swap and placement scripts were brought up on a scratch top while the RTL units were written.
The scratch top has the real ports and the 23 SRAM wrappers under their final instance paths, with a register on every macro pin and a few pipelined adders per unit.
It synthesized to 13,892 cells (5,825 flops) and 2,565 um2, so its utilisation (43%) says nothing about the real outline.

Floorplan
---------

The macros were placed by query as planned, flush with the south and north core edges, with 15.12 um channels and a centre band of 25.8 um.
The floorplan report after the grid gave these strap shares:

.. code-block:: text

   layer  region       tracks   straps    share     left
   M6     core           3029      398    13.1%     2631
   M6     north          1313      173    13.2%     1140
   M7     core           4856     1067    22.0%     3789
   M7     north          2588      572    22.1%     2016

After placement the same report counted the nets that must cross a macro row:

.. code-block:: text

   layer  region       needed     left
   M6     south           487     1141
   M7     south           231     3568
   M6     north           318     1140
   M7     north            32     2016

The trial global route reported 15% use of M6 and 10% of M7, with 23 overflowing gcell edges in all (``runs/scratch_congestion.png``).

Bring-up faults and fixes
-------------------------

* The platform track and RC scripts name M8, M9, V7 and V8, which the seven-layer LEF does not have (``IFP-0010``, ``EST-0205``). We now use our own track script and a linked copy of the platform with our own RC script, because detailed placement sources the RC script by its platform path.
* The scan flop has SE and SI beside the pins of the plain flop, so a master swap was refused. The swap script now creates the scan flop under the old name and joins SE to ``scan_en`` and SI to the flop's own QN.

Timing
------

The worst path at SS runs from a PC read register of ``u_sgm.u_pc_ul_odd`` to ``u_sgm.dout[15]``, an XOR across all six PC macros that exists only in the scratch top:

.. code-block:: text

     1   30.0  381.6  140.0  236.1 ^ rebuffer4179/Y (INVx1_ASAP7_75t_L)
     1   34.2 1021.5  788.4 1024.4 v u_sgm._3402_/SN (FAx1_ASAP7_75t_SL)
                            -1037.0   slack (VIOLATED)

The path itself is not a design finding, but the 1.0 ns slew is.
Placement repair found 8 slew violations and left this one, a full adder driving about 100 um of wire.
This must be watched on the real netlist, where the PC words also cross the south row.

Not checked
-----------

* Sign-off's early check was not run, because ``signoff/dpd_engine.toml`` does not exist yet.
* The real design was not run, because the top level is not wired to the units yet.
* The congestion picture shows the share of M6 and M7 tracks that the route guides use in 2 um bins, against the tracks that the straps leave. It counts a net once in every bin that its guide touches, so it overstates the use of short nets.
* The placement check fails on this run, as it must, on utilisation (43.2% against 55 to 70%). On a copy of the placed DEF with one PC macro turned to S and ``fr_left[0]`` moved south of the centre band it also reported both faults and exited with 1.
