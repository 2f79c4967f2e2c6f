Release 1.0
===========

Release 1.0 is the layout of run release-1 (``runs/closure.rst``), with the RTL frozen at 484dadc and 16 lanes.
Its figures were recorded at commit f0ba9e8, and a clean checkout of commit def7202 rebuilt the same layout, with an identical DEF and netlist, and the same figures.

What was run
------------

======================================================== ================================================================
command                                                  result
======================================================== ================================================================
``make signoff SIGNOFF_FLAGS=--record``                  SIGNOFF PASS, 30 checks passed, frozen, antenna, levels and record not applicable; own checks passed; wrote ``runs/signoff.csv``
``signoff run signoff/dpd_engine.toml --release``        SIGNOFF PASS, 31 passed, record among them, frozen, antenna and levels not applicable; nothing open in either pending list; 40 minutes
``make signoff`` in a clean checkout, ``build/`` empty   at def7202: SIGNOFF PASS, 31 passed, lock and record among them; own checks passed; 42 minutes from an empty ``build/``
``make signoff SIGNOFF_FLAGS=--record``, clean checkout  at 9638bf9: SIGNOFF PASS, 30 passed; own checks passed; wrote a ``runs/signoff.csv`` equal to the committed one, byte for byte; 38 minutes
``.ci/run`` in a clean checkout with an empty HOME       passed (exit 0) at dde5fb6 in 24 minutes and at 9638bf9 in 18 minutes
``make closure-reports``, ``make hold-estimates``        the records ``closure.rst`` and ``worst_paths.rst``
``make port-clocks``                                     the clock tables of the integration notes
======================================================== ================================================================

A few lines of the recording run (``build/so/full``):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        45 of 45 items passed, 467 s
   PASS  clocks       16 of 16 items passed, 1124 s
   PASS  ir           2 of 2 items passed, 1769 s
   PASS  drc          3 of 3 items passed, 1728 s
           note: the deck ran on 114 of the die's 570 windows; --seed draws others
   PASS  power        4 of 4 items passed, 1502 s
           note: the power of fakeram7_256x32, fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: ... power_mw=66.068 period_ns=0.6896 setup_slack_ns=0.035458 hold_slack_ns=0.008744 ...
   SIGNOFF PASS dpd_engine: 30 passed; not applicable: frozen, antenna, levels, record

The drop items read ``drop/VDD 2.6398 % (at most 3), 16.6 mV at clkbuf_6_18__f_clk (280.314, 97.47)`` and ``drop/VSS 2.8684 % (at most 3), 18.1 mV at clkbuf_6_16__f_clk (279.936, 110.16)``, both at the east edge of the centre band.
``runs/release1_signoff.json`` holds the verdict, the main figures, every check's status and the notes.

The own checks on the same layout:

.. code-block:: text

   scan shift: 16 chains, 1024 bits checked, 0 mismatches
   ok   SLVT share 4.6 % within 28 %
   ok   M6 straps take 371 of 2852 tracks (13.0 %, at most 20 %)
   ok   M7 straps take 1125 of 4556 tracks (24.7 %, at most 25 %)
   clk    20362 pins  latency  216.9 to  319.9 ps  skew  103.0 ps  over 380 ps: 0
   ok   utilisation 66.6 % within 58 to 70 %
   placement check: passed

The four-state reset check (``make reset-x``) passed as well.

Views
-----

================================== ======================= ==================================================
view                               built by                committed
================================== ======================= ==================================================
GDS, routed netlist, SPEF x3       ``make handoff``        no, build outputs
LEF abstract                       ``make handoff``        ``views/dpd_engine.lef``
Liberty at SS, TT and FF           ``make handoff``        ``views/dpd_engine_ss.lib``, ``_tt``, ``_ff``
stand-alone SDC, func and shift    ``make handoff``        no, written from the layout
scan chain file                    ``make handoff``        ``views/dpd_engine_scan_chains.txt``
stack script                       ``make handoff``        ``scripts/make_stack.tcl``
port clock report                  ``make port-clocks``    in the integration notes
================================== ======================= ==================================================

``make release-views`` copies the built LEF, Liberty and chain file into ``views/``; sign-off's rebuilt check found the five committed views equal to those of the release layout.

What stays unchecked
--------------------

* DRC ran on 114 of the die's 570 windows, as the sign-off command samples them.
* LVS compares each pin of each instance; the insides of cells and macros are not traced.
* The SRAMs are the kit's fakeram models, typical only. Their slow and fast views are scaled by this project, so every timing and power figure through them is an estimate.
* The block was timed alone, not flat in a chip top.
* ``LANES`` = 8 is not implemented, so only 16 lanes are built and checked.
* Five mutants survive that no port can observe, argued in the testbench notes.
