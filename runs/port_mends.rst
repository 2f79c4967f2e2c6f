Mends at the ports
==================

Five faults seen at the ports were in every release up to 3.0, at 16 and 8 lanes and at both clock rates.
We mended them in the RTL (and through it in the ECO 1 copy and the grade's sources) and laid out each product again: release 1.4 (the 1.45 GHz product in release 1.2's slot), release 2.1 (the 1.6 GHz grade) and release 3.1 (the compact derivative).
Releases 1.1 to 3.0 stay buildable at commit ecb4ddc.

Faults and mends
----------------

* An access acknowledged before a core reset ended normally with read data 0, or without ``apb_pslverr`` for an access in error, because the core cleared its answer under the reset while the bridge still saw the acknowledge. ``dpd_regs`` now holds ``ack_rdata`` and ``ack_err`` without a reset.
* A stale request could execute after a short core reset, because the request synchroniser was cleared by the reset and the core armed itself on that cleared sample. The synchroniser now has no reset, and ``core_active`` rises only once the core has seen the request low, so the bridge always ends a stale request with ``apb_pslverr`` first.
* A queued half-resolution stripe whose ``fr_sos`` was lost was popped only by a later ``fr_sos``, which a reader keeping the lead from both sides never sends once the ring is full. ``dpd_intake`` now pops the queue head (``HR_DROPPED``) when the coarse pass waits for ring rows that it holds, the fine pass is outside a stripe with no start held, and the full-resolution stream is dropping a stripe body. A two-cycle wait after every pop keeps a stale ``room_ok`` from popping a second entry.
* A fine slot's low ring row was applied only when the next fine slot started, which a reader in exact lockstep holds back until the coarse pass moves. The row is now applied one slot spacing after its own slot starts, which is when the next slot starts at full rate, so a read in flight keeps the same margin (the intake unit bench measures at least 2·64/``LANES``\ +3 cycles from the last reader's slot strobe to a coarse slot of the same field: 11 at 16 lanes, 19 at 8).
* With ENABLE at 0, a stripe whose first start had been taken never paired, because each stream's ``ready`` outside a stripe followed ENABLE alone. The full-resolution stream now also takes beats while the settings queue holds an entry, and the half-resolution stream while a full-resolution start is held with the queue empty.

Tests
-----

Every new run failed on the unmended RTL and passes on the mended one, in Verilator at 16 and 8 lanes.

========================= =============================================================================== ======================================================================================================
run                       un                                                                              mended RTL                                                                   mended RTL (16 / 8 lanes)
========================= =============================================================================== ======================================================================================================
``ack_reset_cut``         read of CAPABILITY cut 14.4 ns after its setup edge ended normally with 0       PASS, 31,540 cycles
``stale_request``         pclk 7 ns: 74 of 82 cut HEIGHT writes took effect; 625 ps and 5.814 ns: 2 of 75 PASS at all three clock pairs
``lost_fr_start``         watchdog, fr stripe 1 beat 6,144, hr stripe 2 beat 261                          PASS, 135,207 / 259,055
``lockstep_late``         watchdog, stripe 0 pixel 1,535, fr beat 4,100, hr stripe 1 beat 1               PASS, 129,765 / 249,287
``enable_between_starts`` ``fr_sos`` of stripe 1 not taken 4,001 cycles after it was offered              PASS, 171,823 / 335,461
``enable_held_start``     ``hr_sos`` of stripe 1 not taken 4,001 cycles after it was offered              PASS, 171,823 / 335,461
========================= =============================================================================== ======================================================================================================

The register and intake unit benches gained cases for each change and failed on the unmended RTL (``dpd_regs_tb`` 373 errors at each lane count, ``dpd_intake_tb`` stopped or failed on each of its three new checks); ``make unit`` passes 14 of 14.
The ten earlier bench runs give the cycle counts they gave before at both lane counts.
The grade's sources ran the two ENABLE runs at 625 ps (172,632 cycles, PASS).

The bench printed ``BENCH PASS`` after a failure reported from its main thread, which runs on in Verilator; it now prints it only without one.

Sign-off takes at most twelve bench runs, so the design files list the ten earlier runs, ``lost_fr_start`` and ``enable_between_starts``, and ``make bench-ports`` runs the other six at both lane counts in CI.

Layouts
-------

Every layout now reads release 1.2's slot from committed files: ``views/release-1.2/dpd_engine_frame.def``, written by ``scripts/def_frame.py`` from the routed release 1.2 DEF (rebuilt at ecb4ddc with its released checksum 65827b39), holds its outline, rows, macros, pins and M7 straps, and ``views/release-1.2/dpd_engine_pins.tcl`` its pin placement.
Release 1.4 lays out the ECO 1 copy with the product's flow settings and those pins, then runs the leakage stage, as the grade and the derivative do.
ECO 1's layout stage (``mk/eco1_layout.mk``, ``flow/eco1.tcl``) is no longer needed and stays in the tree outside the build.
