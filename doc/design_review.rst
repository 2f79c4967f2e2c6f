Design review
=============

The implementation plan was reviewed before any design work by readers who had no part in it and saw only the requirements and the plan.
Each worked concrete cases through the plan and reported only faults that they could show with a failing case.
A second reading of the plan later added four cases (R2-1 to R2-4).
The table keeps each case, its severity, the fix now in the specification, and the test or run that covers it.
A cover marked "planned" has not been run yet.

=====  ==========================================================  ========  ==============================================================  ==========================================
no.    failing case                                                severity  fix                                                             covered by
=====  ==========================================================  ========  ==============================================================  ==========================================
1      Stripes of H = 16 with a lone five-row flush give 5.25       serious   stripes run back to back, a flush slot also takes the next      bench ``test=workload`` (FIGURE), planned;
       cycles per pixel, above the 4.0 target                                 stripe's pixel; same in the coarse pass                         bench late-stripe run, planned
2      Lane 15 takes lane 0's cost as its d+1 term at a window      serious   each lane masks its own, d-1 and d+1 terms to 255 unless the    model scenes with planes at both window
       end; a window move of 2 feeds wrong neighbours                         disparity lies in the predecessor's window                      ends and moves of 2, 16, 48, planned
3      One shadow load cannot serve both passes when H changes      serious   settings queue of two, filled at ``hr_sos``, popped at          bench heights 32, 16, 32 and a straddling
       between stripes                                                        ``fr_sos``; a commit bit written last                           update, planned
4      The lane-count rule picks 8 lanes and halves throughput      serious   ``LANES`` stays 16 unless one level cannot be signed off         first synthesis cell count in runs/,
                                                                                                                                              planned
5      A short core reset during an APB write hangs APB or          serious   internal reset held 24 cycles, no request taken until seen      bench reset runs (1, 5, 30 cycles, each
       executes a write answered with an error                                low, stated windows                                             window), planned
6      A core reset between ``hr_sos`` and ``fr_sos`` pairs the     serious   pairing by stripe number, parity bit on every CD ring row       bench reset-between-markers and
       passes one stripe apart                                                                                                                 missing-``hr_sos`` runs, planned
7      Gated flops keep stale values through reset                  serious   reset ORed into every clock-gate enable                         four-state reset check, mid-traffic reset
                                                                                                                                              run, planned
8      The IR check fed over whole M7 straps hides a 4% drop         serious   sources at both ends of every M7 strap, wide M5 straps          sign-off ir, planned
9      Kit Liberty charges 4 mW per SRAM                            serious   flow and sign-off read copies without power groups              sign-off power report, planned
10     Kit SRAM models OR each write into the old word              serious   own behavioural models with plain overwrite                     tb/models, in every bench run
11     The coarse box sum gathers 384 bits across macros            serious   crossings allowed on M6 and M7; the floorplan script counts     floorplan report and congestion map in
                                                                              tracks                                                          runs/, planned
12     ``hr_ready`` took a beat every cycle                         minor     one-entry input register, ready waits for the coarse slot       bench ``hr_valid`` always high, planned
13     Previous-row minimum built 48 times                          minor     one tree per path word, broadcast                               first synthesis cell count, planned
14     A beat taken at the edge where reset begins                  minor     ready and valid ANDed with the asynchronously asserted reset    bench reset check in every run, planned
15     Stage budget counted the derate once                         minor     515 to 525 ps of logic per stage                                placed timing at SS, planned
R2-1   A stripe arriving mid-flush puts the flush and the new       serious   a new stripe joins only at column 0 of a flush row; from then   bench run with the next stripe arriving
       stripe at different columns of one line buffer                          on flush slots wait for its pixels                              mid-row, planned
R2-2   A core reset near a stripe end pairs the streams one stripe  serious   both markers carry a 2-bit stripe number; pairing by equal      bench reset-between-markers and
       apart for good                                                         number, a stripe without partner is dropped                     missing-``hr_sos`` runs, planned
R2-3   The double-buffered focus table has no free copy for 13      serious   TABLE_BUSY from the commit until the output stage switches;     bench table-busy rejection, planned
       rows after a commit                                                    table writes meanwhile end with ``apb_pslverr``
R2-4   A coarse row is overwritten while the up paths still need    serious   coarse row k stays allocated until fine row 2k+2 has read it;   bench long output stall with the reader
       it for their window bases                                              ring-full condition uses that rule                              ahead, planned
=====  ==========================================================  ========  ==============================================================  ==========================================
