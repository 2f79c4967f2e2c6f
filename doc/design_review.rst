Design review
=============

The implementation plan was reviewed before any design work by readers who had no part in it and saw only the requirements and the plan.
Each worked concrete cases through the plan and reported only faults that they could show with a failing case.
A second reading of the plan later added four cases (R2-1 to R2-4).
The table keeps each case, its severity, the fix now in the specification, and the test or run that covers it.
Every row was checked against the release layout (release-1) and its sign-off run.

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
