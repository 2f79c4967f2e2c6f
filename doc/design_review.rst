Design review
=============

The implementation plan was reviewed before any design work by readers who had no part in it and saw only the requirements and the plan.
Each worked concrete cases through the plan and reported only faults that they could show with a failing case.
A second reading of the plan later added four cases (R2-1 to R2-4), a reading of the eight-lane plan added cases 16 to 20, a reading of ECO 1 added cases 21 to 23, a reading of the leakage recovery added cases 24 to 27, a reading of the 1.6 GHz grade added cases 28 to 34, and a reading of the compact derivative added cases 35 to 39.
The table keeps each case, its severity, the fix now in the specification, and the test or run that covers it.
Rows 1 to 15 and R2-1 to R2-4 were checked against the release layout (release-1) and its sign-off run, and rows 16 to 39 against the runs named in them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Stripes of H = 16 with a lone five-row flush give 5.25 cycles per pixel, above the 4.0 target
     - serious
     - stripes run back to back, a flush slot also takes the next stripe's pixel; same in the coarse pass
     - bench ``workload`` (4.000 cycles per pixel) and ``flush`` (a late stripe whose flush runs alone)
   * - 2
     - Lane 15 takes lane 0's cost as its d+1 term at a window end; a window move of 2 feeds wrong neighbours
     - serious
     - each lane masks its own, d-1 and d+1 terms to 255 unless the disparity lies in the predecessor's window
     - scenes ``h16_ends`` (bases 0 and 48) and ``h32_edges`` (moves of 2, 16, 48) in bench ``workload``, ``flush`` and ``heights``; the aggregation unit bench
   * - 3
     - One shadow load cannot serve both passes when H changes between stripes
     - serious
     - settings queue of two, filled at ``hr_sos``, popped at ``fr_sos``; a commit bit written last
     - bench ``heights`` (H = 32, 16, 32, with the next set written while a stripe runs)
   * - 4
     - The lane-count rule picks 8 lanes and halves throughput
     - serious
     - ``LANES`` stays 16 unless one level cannot be signed off
     - synthesis at the RTL freeze, 66,781 cells at 16 lanes; the release layout (release-1) holds 75,944 placed cells and passed sign-off at one level
   * - 5
     - A short core reset during an APB write hangs APB or executes a write answered with an error
     - serious
     - internal reset held 24 cycles, no request taken until seen low, stated windows
     - bench ``reset_pulses`` (1, 5 and 30 cycles at seven phases, and an access right after each reset)
   * - 6
     - A core reset between ``hr_sos`` and ``fr_sos`` pairs the passes one stripe apart
     - serious
     - pairing by stripe number, parity bit on every CD ring row
     - bench ``reset_pairing`` and ``missing_sos``
   * - 7
     - Gated flops keep stale values through reset
     - serious
     - reset ORed into every clock-gate enable
     - four-state reset check (``make reset-x``) and bench ``core_reset``
   * - 8
     - The IR check fed over whole M7 straps hides a 4% drop
     - serious
     - sources at both ends of every M7 strap, wide M5 straps
     - sign-off ir on release-1, fed at the 100 strap ends of each net: 2.64% on VDD, 2.87% on VSS
   * - 9
     - Kit Liberty charges 4 mW per SRAM
     - serious
     - flow and sign-off read copies without power groups
     - sign-off power on release-1: 66.1 mW, 27.8 mW of it in the SRAMs from the specification's memory powers
   * - 10
     - Kit SRAM models OR each write into the old word
     - serious
     - own behavioural models with plain overwrite
     - every bench run uses them
   * - 11
     - The coarse box sum gathers 384 bits across macros
     - serious
     - crossings allowed on M6 and M7; the floorplan script counts tracks
     - floorplan report and congestion map (runs, first placement record); release-1 routed with no overflow and no router violation
   * - 12
     - ``hr_ready`` took a beat every cycle
     - minor
     - one-entry input register, ready waits for the coarse slot
     - bench ``hr_valid``
   * - 13
     - Previous-row minimum built 48 times
     - minor
     - one tree per path word, broadcast
     - first synthesis: 13,191 cells for the aggregation against 25,000 planned
   * - 14
     - A beat taken at the edge where reset begins
     - minor
     - ready and valid ANDed with the asynchronously asserted reset
     - reset check in every bench run
   * - 15
     - Stage budget counted the derate once
     - minor
     - 515 to 525 ps of logic per stage
     - placed timing at SS failed at the first placement (runs); release-1 meets setup at SS by 35.5 ps at sign-off
   * - R2-1
     - A stripe arriving mid-flush puts the flush and the new stripe at different columns of one line buffer
     - serious
     - a new stripe joins only at column 0 of a flush row; from then on flush slots wait for its pixels
     - bench ``flush`` (next stripe arrives in flush row 2, joins at row 3)
   * - R2-2
     - A core reset near a stripe end pairs the streams one stripe apart for good
     - serious
     - both markers carry a 2-bit stripe number; pairing by equal number, a stripe without partner is dropped
     - bench ``reset_pairing`` and ``missing_sos`` (lead- keeping reader)
   * - R2-3
     - The double-buffered focus table has no free copy for 13 rows after a commit
     - serious
     - TABLE_BUSY from the commit until the output stage switches; table writes meanwhile end with ``apb_pslverr``
     - bench ``heights`` (64 FOCUS writes rejected while TABLE_BUSY)
   * - R2-4
     - A coarse row is overwritten while the up paths still need it for their window bases
     - serious
     - coarse row k stays allocated until fine row 2k+2 has read it; ring-full condition uses that rule
     - bench ``hr_valid`` (free-running reader, 20,000-cycle output stall); fails when the release moves one row early
   * - 16
     - At 8 lanes the stages after the lanes keep their 16-lane offsets. The up-right high half leaves stage 4 at fc_go+14 and the last sum is ready at +16, but sums are registered at +11, ``sg_go`` is at +12 and PC writes at +10 to +12, so selection reads incomplete sums and the up-right word keeps a stale high half, which corrupts the next row
     - serious
     - every strobe, memory access and credit from the lanes onward moves by 64/LANES - 4 cycles; latency table with a column for each lane count; unit benches at both counts
     - every bench run at 8 lanes against the same expected beats (sign-off's bench with ``-D variant=-lanes8``); the unit benches at both counts (``make unit``)
   * - 17
     - An 8-lane outline at 62% has no centre band. With two thirds of the logic the core is about 47,500 um2, 275.7 x 172.3 um at 1.6:1, and the macro rows (169.1 um) leave 3.2 um against the 12 um minimum; a 12 um band needs 181.1 um of core height, which at 62% takes 98% of the 16-lane cell area
     - serious
     - no 8-lane layout; LANES = 8 is built and checked at function and logic level and placed once in the released outline as a trial
     - the trial placement (runs, record Eight-lane variant)
   * - 18
     - The 8-lane estimate of 45,000 cells cannot be reached, because the lanes are a small part of the synthesis and path-cost capture, word delays and the other units do not shrink with them; a 90,000-cell ceiling would pass a netlist still at 16-lane size
     - minor
     - 8-lane size measured by unit at its first synthesis and reported against the requirements' "about a third"; no separate limits
     - synthesis at both counts (runs, record Eight-lane variant): 63,930 cells against 66,863, 4.4% fewer
   * - 19
     - Making LANES work changes the shared RTL, so a rebuild makes the 16-lane block from RTL that was never signed off
     - serious
     - the changed RTL at 16 lanes is proved equal to the frozen RTL (484dadc) through both synthesized netlists, then the 16-lane block is laid out and signed off whole again as release 1.1; release 1.0 stays buildable from its commit
     - the proof, byte-identical netlists and equal register by register (runs, record Sixteen lanes against the frozen RTL); the release 1.1 sign-off run (runs, record Release 1.1)
   * - 20
     - Lane counts between 8 and 16 cannot give 64/LANES cycles a pixel. At 12 lanes a 16-disparity window puts two disparities in some lanes, so each path still takes two lane cycles and a pixel takes 8 cycles, not 5.33
     - minor
     - the specification states that 64/LANES is exact at 8 and 16 only; any other value stops elaboration
     - an elaboration at LANES = 12 that fails (testbench notes, section Lane count check)
   * - 21
     - The FIFO head register has only an inverted output (the scan flop has QN alone), so the port cannot take the register's own output net, and a metal-only change needs a net that carries the last-of-stripe bit in true polarity
     - minor
     - the inverter that already feeds the stripe counter gives that bit in true polarity, and the port joins its net; the ECO script stops if it finds no such inverter or more than one
     - the ECO layout session (no cell added, removed, resized or moved) and the ECO sign-off's frozen check (placement and base layers unchanged)
   * - 22
     - The port of bit 26 lies at the north end of the east edge among the constant bits, about 60 um from the inverter, which is a 1x cell and now also drives that wire and the 4 fF port load
     - minor
     - none needed; the port path is timed against the output budget of 310 ps at SS and hold at FF, and its slew and capacitance against the limits
     - the ECO sign-off's slack and electrical checks (runs, record ECO 1)
   * - 23
     - The head register has no reset, so after a core reset, or after the last beat of a stripe has been taken, ``out_data[26]`` can read 1 while ``out_valid`` is low
     - minor
     - none; like every other bit of the beat, bit 26 is defined only while ``out_valid`` is high (interface, section Output)
     - the ECO bench checks bit 26 on every beat of every run, the cut stripe of ``core_reset`` included
   * - 24
     - The flow and its scripts know only L and SL cells. A first swap finds no R master; a swapped cell without a Liberty cell drops out of timing, so every swap passes the guard, and the GDS merge fails on the R cells
     - serious
     - the steps of release 1.3 load the RVT LEF, Liberty and GDS beside L and SL (``CELL_VTS``, and the flow's flavour list for the report and GDS steps), while releases 1.1 and 1.2 rebuild as before; every script that reads cell Liberty or models takes R cells in those steps; the swap stops on any instance whose master has no Liberty cell at the corner being timed
     - the swap run without the RVT Liberty, which stops on the first R cell (``make leak-no-rvt``, runs, record Leakage recovery); the equivalence proof of the swapped netlist; the release 1.3 sign-off (timing, equiv, gatesim, lvs, rebuilt) and the own scan-shift and insertion checks on the swapped layout
   * - 25
     - A 30 ps guard is less than the spread of the scaled SRAM views (about 57 ps), so swapping the logic behind the SRAM reads down to +30 ps would leave those paths on a margin smaller than the estimate's uncertainty
     - serious
     - paths that start or end at an SRAM pin keep at least 90 ps: the gates between an SRAM pin and the registers on either side, and those registers on the side facing the SRAM, carry the 90 ps guard, and every batch is checked from the SRAM clock pins and to the SRAM inputs
     - the slack of every SRAM path class before and after (runs, record Leakage recovery): the least, 96.8 ps, on the writes of the path-cost SRAMs
   * - 26
     - The swap rule has no electrical check; an R cell's output transition is about 1.23 times its L twin's, and the cells with the most slack, such as the ``scan_en`` buffers, rank first
     - serious
     - a swap stands only while no slew, capacitance or fanout limit breaks at any corner in either mode; every batch is checked, and each corner and mode is checked in a session of its own at the end of the stage
     - the stage's sessions at SS, TT and FF in both modes (no limit broken) and the release 1.3 sign-off's electrical check
   * - 27
     - Taking registers first spends scarce slack badly: the flops hold about 0.52 mW of the 0.53 mW that must move, while the same slack buys more leakage in gates
     - minor
     - every candidate is ranked by leakage saved per picosecond of slack taken, a register charged with its launch and its capture side together, and no class goes first; where a batch breaks a guard, the swap with the least saving per picosecond on the failing path is given back
     - the swaps by class and the leakage at SS (runs, record Leakage recovery)
   * - 28
     - The leakage recovery stage stops on the 1.6 GHz grade's start: its guards were fixed, and it stopped on any broken guard that it did not cause; at 625 ps paths start under the 30 ps and 90 ps guards
     - serious
     - guards taken from the stage's start: a path end under its guard before the stage keeps its figure and is no stop, and its cells and those beside it (other inputs' drivers, other loads, the registers on its clock nets and on the port budgets' reference clock) are no candidates; a move of up to 0.5 ps with no swapped cell on or beside the path is left and logged
     - the grade's leakage stage (run record 1.6 GHz grade): 78 path ends under their guard at its start, none a stop; the stage ran through and 60,228 swaps stand; sign-off of release 2.0
   * - 29
     - SLVT up to 28% cannot meet the grade's leakage goal of 1.347 mW
     - serious
     - the goal bounds SLVT; leakage and SLVT share are reported after each closure step
     - the closure table of the run record 1.6 GHz grade (leakage and SLVT share by run) and sign-off's ``leakage_power_mw`` goal
   * - 30
     - The drop plan leaves the chip top nothing at the grade's current and leans on M6
     - serious
     - the grade's locked drop limit is 2.85%; M6 stays at 13%; the cut comes from M5 and power
     - sign-off's ir check against the grade's limits and the own strap shares (run record 1.6 GHz grade, section The drop against 2.85%)
   * - 31
     - Grade RTL edits in ``rtl/`` would break the ECO 1 patch and the rebuild of releases 1.1 to 1.3
     - serious
     - ``rtl/`` stays frozen; the grade is built from a copy (RTL, ECO 1 patch, the grade's patch) with its own design file, targets and build folder
     - ``make leak`` rebuilding releases 1.1 to 1.3 with their checksums after the grade's changes, CI, and the equivalence proof of the grade's netlist against its sources
   * - 32
     - (minor) The reset rule loses its margin at 625 ps
     - minor
     - the specification restates it: 25 cycles are 15.6 ns against three ``pclk`` periods (15 ns)
     - the locked bench's reset cases on the grade's design file (``core_reset``, ``reset_pairing``, ``reset_pulses``)
   * - 33
     - (minor) The ``u_sgm`` minimum trees are not the recurrence; only the left-to-right recurrence is bound to four cycles
     - minor
     - the plan names only the recurrence as bound to the slot
     - the grade's worst-path record: the worst tree path at 625 ps was the up word's first level, a feed-forward path; it closed without an RTL change
   * - 34
     - (minor) The grade was called a base-layer change
     - minor
     - worded as a new layout
     - the specification's section 1.6 GHz grade
   * - 35
     - Release 1.2's south row does not fit a 264.98 um core, and channels cannot be shared
     - serious
     - CD and the output stage move to the north row (CD at the west end of its free area, pin edge east; the output stage at the east edge); the fine cost area keeps 30.24 um; each region's placed area is checked against the placement density and global-route congestion on M6 and M7 is read at each floorplan change
     - the run record Compact derivative (regions and densities, signal tracks on M6 and M7, global route in runs cmp-1 and cmp-2, both routed clean) and ``make compact-place-check``
   * - 36
     - A 3% drop limit leaves the chip top nothing at about 63 mW
     - serious
     - the locked limit is 2.87% per rail; the leakage stage runs from the first routed layout; the outer M7 straps of each rail stand 1.6 um inside the core edges; the own estimate is calibrated on the first routed and swapped layout
     - sign-off's ir check (run cmp-1: 2.885% and 2.971%, over; release 3.0: 2.323% and 2.393%) and the record's drop by grid change
   * - 37
     - Sign-off would feed the derivative at release 1.2's strap ends
     - serious
     - each configuration includes its own feed points, generated from its own layout's M7 straps (``make feed-points``)
     - ``--only ir`` on releases 1.3 and 2.0 (runs feed-leak and feed-1g6: 2.6744% and 2.69%, as released), ``make feed-check`` and ``scripts/check_feed_points.py`` on every layout, and ``make feed-checks-fail``
   * - 38
     - The grade's own checks fail on every compact layout
     - serious
     - the derivative has its own placement, grid, pin, feed-point and port-spread checks, with the scan, SLVT, layout and insertion checks that read their limits from its flow settings
     - ``make compact-own-checks`` and ``make compact-port-spread-check`` on release 3.0; ``make compact-checks-fail`` and ``make compact-port-spread-fail`` see each new check fail on a bad input
   * - 39
     - A leakage goal at release 1.3's own figure has no margin
     - serious
     - the cost-down chip's budget is 0.55 mW, locked; the tree builder chooses its buffers, and only its leaf buffers are swapped to LVT, with the report in the run record; leakage is reported with the tree apart
     - sign-off's ``leakage_power_mw`` goal (run cmp-1: 0.600 mW, the tree 0.292 mW; release 3.0: 0.347 mW) and the record's leakage by closure step
