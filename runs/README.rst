Runs
====

Every run that reached a stage is listed here, latest last.
Timing is at SS with the 5% derates and the clock uncertainties of ``constraints/func.sdc``, with ideal clocks before the clock tree and the flow's own extraction after routing. Hold is at FF.
Overflow counts the routing tracks that global routing found missing. For the placed runs it is the trial route of ``make congestion``, and for the routed runs the final global route, where every edge over its adjusted capacity still had free tracks.
DRC is the count of router violations left after detailed routing.
Area is the standard-cell area without the 22,823 um2 of macros.
Up to frozen-4 the SRAMs were timed with their typical model and a 10% derate, and from closure-1 with slow and fast views scaled from it; every figure that crosses a macro is an estimate either way.
The closure runs give the flow's routed slack check, and release-1, release-1.1, eco1, release-1.2, leak-record and release-1.3 give sign-off's figures; release-2.0-release is the release run (``--release``) of release 2.0. Run release-1x-check is ``make signoff-1x`` (releases 1.1 to 1.3) at commit 3c5111b; its row gives release 1.3's figures from that run, area as sign-off's cell area (the release-1.3 row above gives the flow's), and the record check found its figures equal to run leak-record's.
The g16 runs are the 1.6 GHz grade at 625 ps (run record 1.6 GHz grade): their global-route figures are ``flow/stage_report.tcl`` at SS on the flow's own estimate, and their sign-off figures come from runs of the sign-off command on its timing, power and drop groups; the DRC column of g16-x2 counts the router's violations left. The leak run's figures are its own sessions on sign-off's parasitics, one corner a session. The cmp runs are the compact derivative, release 3.0 (run record Compact derivative): cmp-1 and cmp-2 give sign-off's figures from its timing group on the swapped layout (cmp-1's hold is the ``shift`` miss at FF), cmp-m5a the flow's own global-route report (the run was stopped after detailed routing ended clean), cmp-lvt ``flow/stage_report.tcl`` after the tree, cmp-record the sign-off of release 3.0, release-3.0 its clean-checkout ``make signoff`` at commit e24e285, and release-3.0-release the release run on that build.
The r14, r21 and r31 runs are releases 1.4, 2.1 and 3.1 from the mended sources (run record Mends at the ports), with sign-off's figures: r14-full is release 1.4's first sign-off at commit 459cff1 (every check but the record passed), r31-slew release 3.1's first sign-off, which failed one slew limit (its figures were not kept), r31-insertion its sign-off after the slew ECO (SIGNOFF PASS, but the own insertion check failed), r14-record, r21-record and r31-record the sign-offs with ``--record`` (r31-record after the clock-buffer ECO), and clean-mends ``make signoff`` in a clean checkout of commit 4322204, which gave SIGNOFF PASS for all three with their recorded figures (its row gives release 3.1's), and r14-frame ``make r14-signoff`` at commit 31edea1, after release 1.2's frame DEF got its generator's comment line: the layout rebuilt in the standing build folder with views equal to the committed ones, SIGNOFF PASS with 32 checks and the recorded figures; area is sign-off's cell area. The -drop runs are the three releases laid out again from the sources with the queue-drop mend, from a build folder that was empty at the start, and signed off with ``--record`` (run record Queue drop at fine idle): r14-drop at commit 2939d51 and r31-drop at 9690ec9 gave SIGNOFF PASS, r21-drop at 5a35067 failed the drop check alone (2.92% on VSS against 2.85%), and r21-m6a, r21-m6b and r21-east are the grid changes for its drop, judged at SS on sign-off's parasitics by the leakage stage's sessions and not signed off: the M6 pitch of 5.4 um from the floorplan on (commit 496152a, the setup ECO stopped), the same pitch from global route on (3a0b4d1, the leakage stage stopped on a limit), and extra M6 pairs in the east half (6ba7465, after the leakage stage, with a slew limit broken that the slew ECO stopped on), r21-eco the sign-off of the last with the routing ECO for that limit (commit 22dee35, SIGNOFF PASS, own M6 strap share 22.3%), r21-rails the sign-off of the extra straps taken to 20 on VSS and 7 on VDD, with the routing ECO for a buffer and an inverter (commit edc4816, SIGNOFF PASS, M6 share 19.6%), and clean-rails ``make signoff`` in a new clone of commit b0bb247 with an empty build folder, which rebuilt the three layouts with the main build's DEF and netlists and gave SIGNOFF PASS for all three with the record check comparing their recorded figures (its row gives release 2.1's), and rel-14, rel-21 and rel-31 the release runs (``--release``) on the main build at commit 2c8d67c, SIGNOFF PASS with 32 checks each; the DRC column counts the router's violations left and area is sign-off's cell area.

=================== ================ ========== ========== ========= ========== ====== ===========
run                 stage reached    WNS (ps)   TNS (ps)   hold (ps) overflow   DRC    area (um2)
=================== ================ ========== ========== ========= ========== ====== ===========
scratch-1           global route     -1037.0    -3137.7    -7.0      23         n/a    3,223
base-1              global route     -459.4     -64,088    -5.9      31         n/a    10,901
lvt-1               detailed route   -673.9     n/a        n/a       n/a        5      n/a
lvt-2               GDS              +22.6      0          +2.5      0          0      11,809
base-2              GDS              +45.8      0          +6.9      0          0      13,519
base-3              GDS              +45.2      0          +6.1      0          0      13,490
base-4              GDS              +57.6      0          +4.4      0          0      13,443
base-5              GDS              +52.9      0          +4.6      0          0      13,426
frozen-1            GDS              +38.6      0          +14.7     0          0      13,937
frozen-2            GDS              -79.8      -79.8      -1.7      0          2      13,624
frozen-3            GDS              +12.1      0          +8.7      0          0      13,387
frozen-4            GDS              +10.8      0          +9.4      0          0      13,682
closure-1           detailed route   +3.5       n/a        +10.2     0          0      13,800
closure-2           detailed route   +20.9      n/a        +0.6      0          0      13,632
closure-3           detailed route   -12.2      n/a        +3.5      0          0      13,578
closure-4           detailed route   +29.2      n/a        +8.8      0          0      12,820
release-1           GDS, sign-off    +35.5      0          +8.7      0          0      12,820
closure-5           detailed route   +15.1      n/a        +5.5      0          0      12,822
lanes8-trial        placement        -246.5     -25,311.7  -20.1     183        n/a    11,947
release-1.1         GDS, sign-off    +35.5      0          +8.7      0          0      12,820
eco1-record         ECO, sign-off    +35.5      0          +8.7      0          0      12,820
release-1.2         ECO, sign-off    +35.5      0          +8.7      0          0      12,820
leak                swap, GDS        +31.0      0          +12.2     0          0      12,820
leak-record         swap, sign-off   +31.0      0          +12.1     0          0      12,820
release-1.3         swap, sign-off   +31.0      0          +12.1     0          0      12,820
g16-grt1            global route     -55.4      -1,181.2   n/a       0          n/a    n/a
g16-grt2            global route     +11.3      0          n/a       0          n/a    n/a
g16-route2          GDS, sign-off    +26.5      0          +7.8      0          0      n/a
g16-m5              global route     +11.9      0          n/a       0          n/a    n/a
g16-tree            global route     +7.1       0          n/a       0          n/a    n/a
g16-grt3            global route     -5.2       n/a        n/a       0          n/a    n/a
g16-route4          GDS, sign-off    +13.6      0          +7.4      0          0      n/a
g16-e1              global route     n/a        n/a        n/a       overflow   n/a    n/a
g16-e3              global route     n/a        n/a        n/a       overflow   n/a    n/a
g16-e4              global route     n/a        n/a        n/a       0          n/a    n/a
g16-e5              global route     n/a        n/a        n/a       overflow   n/a    n/a
g16-e6              global route     -64.9      n/a        n/a       0          n/a    n/a
g16-e7              global route     -56.5      n/a        n/a       0          n/a    n/a
g16-e8              global route     n/a        n/a        n/a       overflow   n/a    n/a
g16-e9              global route     n/a        n/a        n/a       0          n/a    n/a
g16-x2              GDS, sign-off    +9.3       0          +7.5      0          2      n/a
g16-leak1           swap, sign-off   +13.6      0          +9.7      0          0      n/a
g16-pins            global route     -70.3      n/a        n/a       0          n/a    n/a
g16-grt6            global route     -13.8      n/a        n/a       0          0      n/a
g16-record          swap, sign-off   +8.2       0          +9.0      0          0      12,715
release-2.0         swap, sign-off   +8.2       0          +9.0      0          0      12,715
release-2.0b        swap, sign-off   +8.2       0          +9.0      0          0      12,715
release-2.0-release release run      +8.2       0          +9.0      0          0      12,715
release-1x-check    swap, sign-off   +31.0      0          +12.1     0          0      12,710
cmp-1               swap, sign-off   +10.7      0          -2.3      0          0      n/a
cmp-m5a             detailed route   +16.7      0          n/a       0          0      n/a
cmp-m5b             global route     n/a        n/a        n/a       0          n/a    n/a
cmp-lvt             clock tree       +3.1       0          n/a       n/a        n/a    n/a
cmp-2               swap, sign-off   +27.7      0          +10.1     0          0      12,764
cmp-record          swap, sign-off   +27.7      0          +10.1     0          0      12,764
release-3.0         swap, sign-off   +27.7      0          +10.1     0          0      12,764
release-3.0-release release run      +27.7      0          +10.1     0          0      12,764
r14-full            swap, sign-off   +29.3      0          +10.4     0          0      12,773
r31-slew            swap, sign-off   n/a        n/a        n/a       0          0      n/a
r21-record          swap, sign-off   +5.8       0          +7.3      0          0      12,667
r14-record          swap, sign-off   +29.3      0          +10.4     0          0      12,773
r31-insertion       swap, sign-off   +21.0      0          +10.8     0          0      12,740
r31-record          ECO, sign-off    +17.7      0          +10.8     0          0      12,740
clean-mends         ECO, sign-off    +17.7      0          +10.8     0          0      12,740
r14-frame           swap, sign-off   +29.3      0          +10.4     0          0      12,773
r14-drop            swap, sign-off   +27.9      0          +9.5      0          0      12,831
r31-drop            ECO, sign-off    +9.3       0          +9.3      0          0      12,904
r21-drop            ECO, sign-off    +8.1       0          +9.5      0          0      12,954
r21-m6a             ECO (stopped)    -37.9      n/a        +6.1      0          0      n/a
r21-m6b             swap (stopped)   -18.9      n/a        n/a       0          0      n/a
r21-east            slew ECO         +12.5      n/a        +9.9      0          0      n/a
r21-eco             ECO, sign-off    +9.8       0          +9.8      0          0      12,965
r21-rails           ECO, sign-off    +4.7       0          +9.2      0          0      12,879
clean-rails         ECO, sign-off    +4.7       0          +9.2      0          0      12,879
rel-14              release run      +27.9      0          +9.5      0          0      12,831
rel-21              release run      +4.7       0          +9.2      0          0      12,879
rel-31              release run      +9.3       0          +9.3      0          0      12,904
=================== ================ ========== ========== ========= ========== ====== ===========

Records
-------

* ``scratch_floorplan.rst``: first pass of the floorplan, grid and placement scripts on the scratch top.
* ``base_first_placement.rst``: first synthesis and placement of the integrated RTL, with the cell count by unit.
* ``lvt_first_route.rst``: LVT as the main flavour, scan stitching, the SRAM clocks on the register tree and the first routed GDS (runs lvt-1 and lvt-2).
* ``base_routed.rst``: the pipelined RTL through GDS, port buffers, reset removal in shift, the stack without V9, the own checks and the sign-off runs (runs base-2 to base-5), with excerpts of the sign-off reports in ``base3_signoff.json`` (whole run) and ``base5_signoff.json`` (slack, electrical, routing and clocks).
* ``frozen_outline.rst``: the outline fixed at RTL freeze, the supply grid for the end feed, the SRAM clock taps, the pixel input registers and the hold margin (runs frozen-1 to frozen-4).
* ``frozen_signoff.rst``: the whole sign-off of frozen-4, with excerpts of its report in ``frozen4_signoff.json``.
* ``closure.rst``: the SRAM slow and fast views, the SRAM clock buffers, the scan order by clock leaf and the hold margin, which took the hold buffers from 13,834 to 3,136 (runs closure-1 to closure-4 and release-1), with the remaining buffers by class.
* ``worst_paths.rst``: the ten worst setup paths at SS and hold paths at FF of release-1, their classes and what would be tried next.
* ``release_1.0.rst``: what was run for release 1.0 and with what result, with excerpts of the sign-off report in ``release1_signoff.json``.
* ``lanes_proof.rst``: the RTL that works at 8 lanes, synthesized at 16, against the frozen RTL (byte-identical netlists, proved equal).
* ``lanes8.rst``: the eight-lane variant, its size by unit, its trial placement (run lanes8-trial) and its function and logic sign-off.
* ``release_1.1.rst``: what was run for release 1.1 (run release-1.1, the layout of release-1 rebuilt), the DRC runs with further seeds and their coverage, with excerpts of the sign-off report in ``release11_signoff.json``.
* ``eco1.rst``: ECO 1, the end-of-stripe flag on ``out_data[26]`` made metal-only on the routed release 1.1 database (run eco1), its sign-off runs and the DRC windows of its new wiring, with excerpts of the reports in ``eco1_signoff.json`` (run eco1-record) and ``release12_signoff.json`` (the release run of release-1.2), both written by ``scripts/signoff_excerpt.py``.
* ``leakage.rst``: the leakage recovery of release 1.3, threshold-voltage swaps in place on the routed release 1.2 layout (run leak), its starting point, the swaps by class, the SRAM and port paths before and after, and its sign-off (run leak-record) with the DRC windows drawn, with excerpts of the reports in ``leak_signoff.json`` (run leak-record) and ``release13_signoff.json`` (the release run of release-1.3), both written by ``scripts/signoff_excerpt.py``.
* ``grade_1g6.rst``: the 1.6 GHz grade (release 2.0): its sources and constraints, the starting point at 625 ps, the RTL timing changes with their reasons, the grid against the 2.85% drop, the tree, the pins of release 1.2, the leakage stage with guards from its start, the closure steps with leakage and SLVT share, and its sign-off (runs g16-grt1 to g16-grt6, release-2.0, release-2.0b and the release run release-2.0-release), with excerpts of the sign-off reports in ``release20_signoff.json`` (run g16-record) and ``release20_release.json`` (run release-2.0-release).
* ``compact_3_0.rst``: the compact derivative (release 3.0): its sources, floorplan and regions, pins, the starting point (run cmp-1), the grid and tree changes with their gains (trials cmp-m5a, cmp-m5b and cmp-lvt, run cmp-2), the drop and its calibrated estimate, the leakage by closure step and its sign-off (run cmp-record), with excerpts of the sign-off reports in ``release30_signoff.json`` (run cmp-record) and ``release30_release.json`` (run release-3.0-release).
* ``port_mends.rst``: the five faults at the ports and their mends, the runs that failed before and pass after, the slot from committed files, the layouts of releases 1.4, 2.1 and 3.1, release 3.1's slew and clock-buffer ECOs, and the sign-offs r14-record, r21-record and r31-record, with excerpts of their reports in ``release14_signoff.json``, ``release21_signoff.json`` and ``release31_signoff.json``.
* ``r14_frame_signoff.txt``: the check lines and verdict of run r14-frame, cut from its make log by the command in its header.
* ``queue_drop.rst``: the queue drop at fine idle, its mend, the runs that failed before and pass after, the hand-made mutants, the layouts from an empty build folder, release 2.1's setup ECO, M6 pitch and extra M6 straps, release 3.1's clock-buffer ECO, and the sign-offs r14-drop, r21-drop, r21-eco and r31-drop, the grid changes r21-m6a, r21-m6b and r21-east for release 2.1's drop, the routing ECO,, with excerpts of their reports in ``release14_drop_signoff.json``, ``release21_drop_signoff.json``, ``release21_eco_signoff.json`` and ``release31_drop_signoff.json`` (``scripts/signoff_excerpt.py``) and their check lines in ``r14_drop_signoff.txt``, ``r21_drop_signoff.txt``, ``r21_eco_signoff.txt`` and ``r31_drop_signoff.txt``.
* ``release14_routed.png``, ``release21_routed.png``, ``release31_routed.png`` and ``release31_flavour.png``: the routed layouts of releases 1.4, 2.1 and 3.1 by unit, and release 3.1 by flavour (``scripts/layout_picture.py``).
* ``release30_placed.png``, ``release30_routed.png``, ``release30_flavour.png`` and ``release30_congestion.png``: release 3.0 placed and routed by unit, by flavour, and its global-route usage of M6 and M7.
* ``release20_routed.png``, ``release20_flavour.png`` and ``release20_congestion.png``: the layout of release 2.0 by unit and by flavour, and its global-route usage of M6 and M7.
* ``release12_flavour.png`` and ``release13_flavour.png``: the layouts of releases 1.2 and 1.3 with cells coloured by threshold flavour (``scripts/layout_picture.py --by-flavour``).
* ``dpd_engine_routed.png`` and ``dpd_engine_congestion.png``: the release layout, cells coloured by unit, and its global-route usage of M6 and M7.
