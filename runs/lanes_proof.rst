Sixteen lanes against the frozen RTL
====================================

Making ``LANES`` work at 8 changed the RTL that the released block is built from (``dpd_sgm``, ``dpd_intake``, ``dpd_intake_pass``, ``dpd_regs``, ``dpd_engine`` and the new ``dpd_sgm_lane_pair``).
Before anything was rebuilt, we synthesized the frozen RTL (484dadc) and the changed RTL at ``LANES`` = 16 with the same synthesis script and constraints, and proved the two netlists equal.

The sixteen-lane code paths kept their text and their names, and the eight-lane ones sit in loops and branches that elaborate to nothing at 16 lanes (loop bounds of zero, generate branches not taken).
That is why the two netlists came out the same.

How it was run
--------------

``make frozen-equiv`` takes ``rtl/`` of 484dadc with ``git archive``, synthesizes it into ``build/frozen/synth`` with ``tools/synth.tcl`` and ``constraints/func.sdc``, compares it byte for byte with ``build/synth/base/dpd_engine.v`` (the changed RTL at 16 lanes, from ``make synth``), and then runs the equivalence checker on the two netlists, register by register, with both clocks listed and the SRAMs compared at their pins.
The checker's exact commands are in ``tools/equiv.mk``.

Result at commit bc3607a:

.. code-block:: text

   7b943badaf8a4f93bfaa13f39ac6446c  build/frozen/check/in/frozen.v
   7b943badaf8a4f93bfaa13f39ac6446c  build/frozen/check/in/current.v
   netlists byte-identical

The synthesized netlist of the changed RTL at 16 lanes is byte-identical to that of the frozen RTL, and the proof passed (exit 0), register by register, with 20,406 stores and 85 outputs on each side and the 23 SRAMs compared at their pins.
The checker's own lines are kept with the log excerpts in ``tools/logs/lanes.txt``.
The layout flow reads only that netlist and the committed scripts, so release 1.1 rebuilds the layout of release 1.0.

The check fails on a bad input
------------------------------

To see that the comparison can fail, the same command was run once on a copy of the current netlist with one ``NAND2x1`` of the register block (``u_regs._07092_``) replaced by an ``AND2x2``.
The checker found the two not equal (exit 1), with the first difference at ``u_regs.staged_h[0]``, and named the changed gate as the suspect.

Release 1.0
-----------

Release 1.0 stays buildable from its own commit, 3366a66, the last one before this change: ``git clone``, ``git checkout 3366a66`` and ``make signoff`` in a checkout beside the locked limits, with ``build/`` empty, rebuild its layout and run its sign-off, as clean checkouts of def7202 and 9638bf9 (the same design files) did for the release record of 1.0.
