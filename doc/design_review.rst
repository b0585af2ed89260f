=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan.
Each fault below was shown with a concrete failing case.
A second review of the plan against the requirements added DR13 to DR18.
The fix of each fault is part of the specification, and the last column names the testbench run, assertion or flow run that exercises it.
Bench runs are named by their ``+test`` argument.

=====  ========  =====================================================================  =====================================================================  ======================================
id     severity  failing case                                                           fix                                                                    covered by
=====  ========  =====================================================================  =====================================================================  ======================================
DR1    high      At 0.5% frequency offset the loop error left out the frequency         The loop works in recovered UI: w = s·g, e = frac(r + w),              bench ``offset``; model tests of lock
                 state, so a 5-UI run gave 0.025 UI of TIE on clean data and a          r <= e - Kp·e, g <= g - Ki·e                                           at 0.5% and 2% with runs of 1 to 31 UI
                 2% offset slipped a whole UI over a 31-UI run
DR2    high      A second record_start during a capture claimed the other half          record_start is accepted only while armed, with no record in           bench ``records``
                 while one packer served the first record                               capture and a half free; the others are counted
DR3    medium    One configuration shadow served a record in the loop and the           UI, R, Kp and Ki are copied into a parameter set of each half          bench ``config``
                 next one in capture, so a re-ARM changed R under 3,600 edges           when it is claimed
DR4    medium    A UI write followed 10 ns later by ARM copied a partial                ARM waits with ``apb_pready`` low while the divider is busy; ARM       bench ``apb``
                 reciprocal; levels 60/128/100 qualified edges before mid               with a UI below one sample or levels outside lower < mid <= upper
                                                                                        ends with PSLVERR
DR5    medium    A record with no edges gave no packet, so the host paired the          Every record ends with a trailer beat carrying tlast, the count        bench ``records``
                 next packet with the wrong trigger and the TIE store was never         and the cause; the TIE store is released on it
                 released
DR6    medium    A request raised just before a reset of one side was acted on          The pclk side withdraws a request in flight and flags it lost;         bench ``resets``
                 after the reset, or an ARM ran twice                                   after a reset each side acts on or raises a line only after
                                                                                        seeing the other side's line low once
DR7    medium    An aborted record's last entries reached the store after the           An end marker travels behind the last entries; the half is             bench ``records``; packer assertions
                 loop had already read that row                                         declared full only after the last row write
DR8    medium    The logic band started near 64%, because the channels between          Channels count with the halos in the 53% rule                          floorplan and placement runs, floorplan
                 macro pairs were counted as free area                                                                                                         check script
DR9    medium    Port registers inside the 80 ps domain skew could still sit 51 ps      Port registers within 25 ps of their clock's port-register mean        clock report and sign-off clocks check
                 from their mean, beyond the 44 ps sign-off bar                                                                                                in r13 and r14 (within 9.6 ps, r13)
DR10   medium    Equal mean arrivals with 80 ps skew per domain gave 80 ps at one       Every crossing group balanced at its own leaves, each side within      arrival-difference report at SS and FF
                 crossing pair, and cell padding left 12 ps more at FF                  25 ps of its mean, means within 20 ps                                  in r13 and r14 (pairs within 29.3 ps)
DR11   medium    The 18-cycle latency had no reference word, and a slow edge            Latency counts from the qualifying word; stated in the                 front-end depth assertion and packer
                 crossed mid 4.5 words before it qualified                              specification                                                          write assertions, in every bench run
DR12   none      889 - 445 - 27 ps leaves 417 ps against a 420 ps insertion at the      No change: port budgets count from the mean clock arrival at the       sign-off sdc and clocks checks
                 output registers                                                       registers, so only their spread counts
DR13   medium    An ARM during a capture changed the levels of the running record,      All settings load into one pending set in one clk_in cycle; a          bench ``config``
                 and a later ARM could change UI and R while a half was claimed         record takes its levels and its loop parameters from that set in
                                                                                        the cycle it is accepted
DR14   high      With mid equal to upper, a falling edge right after a rising one       The falling crossing is s[j-1] >= mid > s[j] (crossings are            bench ``config`` and ``stress``; model
                 took an old carried crossing, so time ran backwards                    transitions of s >= mid), with a fraction of up to 64                  tests of samples equal to each level
DR15   high      A record that started right after a full last row needed a second      record_start is ignored and counted in the three clk_in cycles         bench ``records``; packer overflow
                 write of the carry while the next record wrote, and entries were       after a record's last word                                             assertion
                 lost
DR16   medium    A short rst_n pulse between two pclk edges left the ARM handshake      The pclk view of the clk_in reset asserts asynchronously and           bench ``resets``
                 hung, since the pclk side never saw the reset                          releases on pclk, so a pulse of any width withdraws the request
DR17   medium    The divided domains could leave reset while the gates still            The divided resets are released by synchronisers on the divided        release assertion of the divided
                 passed every clk_in pulse, against logic timed for the divided         clocks, after the clk_in reset has started the dividers                resets, in every bench run
                 period
DR18   low       The plan did not say what ends the armed state, nor what an            The block stays armed until ABORT or a clk_in reset; ABORT always      bench ``config`` and ``apb``
                 ABORT with no record running does                                      disarms and ends a running record with a trailer; with no record
                                                                                        it sends none
=====  ========  =====================================================================  =====================================================================  ======================================
