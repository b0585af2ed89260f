====
Runs
====

Each run that decided something has a record here.
runs/signoff.csv holds the main figures of r27 as ``signoff run --record`` wrote them (``make signoff SIGNOFF_FLAGS=--record``).
Timing is setup at SS in the mode ``func``, with ideal clocks up to placement, with the trees and global-route parasitics in r04 and r06, and from sign-off in r08, r10, r12 to r16, r19, r22 to r24 and r27.

===  =======  ==================  ==================  =================  ============  ==========  ==========  ========================================
run  commit   stage reached       clk_in WNS / TNS    other clocks       hold at FF    overflow    DRC         cells, cell area
===  =======  ==================  ==================  =================  ============  ==========  ==========  ========================================
r01  0d06667  detailed placement  -2.7 / -34.4 ps     clk_div4 -8.4 ps   not repaired  not routed  not routed  49,537 standard cells, 6,983 um2 (N = 8)
r02  38feaf4  detailed placement  -6.4 / -22.8 ps     met                not repaired  not routed  not routed  46,736 standard cells, 6,587 um2
r03  644d244  detailed placement  -4.0 / -6.1 ps      met                not repaired  not routed  not routed  47,243 standard cells, 6,640 um2
r04  4f21481  global route        -79.3 / -13,751 ps  clk_div4 -72.2 ps  -41.9 ps      0           not routed  68,778 instances, 8,123 um2 with taps
r05  148829e  detailed placement  -4.4 / -4.8 ps      clk_div4 -16.2 ps  not repaired  not routed  not routed  47,105 standard cells, 6,636 um2
r06  9cae758  global route        not read            clk_div4 -98.8 ps  repaired      0           not routed  8,336 hold buffers, two corners loaded
r07  9dcbbcc  clock tree          +2.5 ps, placed     met, placed        RSZ-0060      not routed  not routed  48,349 standard cells, 6,783 um2 placed
r08  3520bb1  GDS, sign-off       -8.0 / -8.3 ps      met                -11.5 ps      0           2 markers   58,361 standard cells, 7,636 um2
r09  0e21d78  GDS, ECO trial      -14.4 / -22.6 ps    met                -4.7 ps       0           2 markers   52,866 standard cells on r08's placement
r10  de5481f  GDS, sign-off       +13.2 ps, met       met                +2.6 ps       0           0 (router)  54,275 standard cells, 7,319 um2
r11  1f81569  final stage again   as r10              as r10             as r10        as r10      0           r10's layout, patch wires restored
r12  d4790e2  GDS, sign-off       +16.2 ps, met       met                -5.2 ps       0           0           54,018 standard cells, 7,307 um2
r13  7e66725  ECO, sign-off       +16.1 ps, met       met                +5.4 ps       0           0           54,040 standard cells, 7,309 um2
r14  afcbc7c  GDS, sign-off       +16.1 ps, met       met                +5.4 ps       0           0           54,040 standard cells, as r13
r15  3547aec  release 1.2 ECO     +15.5 ps, met       met                +5.4 ps       0           0           54,065 standard cells, 7,311 um2
r16  3547aec  release 1.2 ECO     +15.5 ps, met       met                +5.4 ps       0           0           54,065 standard cells, 7,311 um2
r17  62014ba  detailed placement  +6.2 ps, met        met                not repaired  not routed  not routed  49,527 standard cells with 1,206 spare, 6,890 um2
r18  99d044a  clock tree          as r17, placed      as r17             FLW-0942      not routed  not routed  stopped in the first hold session
r19  4f74b2d  GDS, sign-off       +19.6 ps, met       met                -5.6ps shift  0           0           54,703 standard cells, 7,391 um2
r20  833514c  placement           stopped by hand     not run            not run       not routed  not routed  stopped for the ECO endpoint limit
r21  7767ef2  ECO stage           not read            not read           not read      0           not read    stopped to give r22 the cores
r22  35cebaa  GDS, sign-off       +21.6 ps, met       met                +5.2 ps       0           0           54,798 standard cells with 1,206 spare, 7,398 um2; electrical fails
r23  c7a076c  ECO stage onward    +21.6 ps, met       met                +5.2 ps       0           0           r22's route, driver resized; pending row stale
r24  485323e  GDS, sign-off       +21.6 ps, met       met                +5.2 ps       0           0           54,798 standard cells with 1,206 spare, 7,398 um2; SIGNOFF PASS
r25  a236eb2  ECO stage           +5.5 ps, grt        clk_div4 +53.5 ps  FLW-0978      0           not read    stopped in the first ECO hold session on a 66-load net
r26  a42de1a  ECO route           +8.2 ps, ECO        met                -1.0 ps       0           not read    stopped in the ECO route on DRT-1231
r27  675ad72  GDS, sign-off       +8.5 ps, met        met                +4.7 ps       0           0           55,232 standard cells with 1,206 spare, 7,442 um2; SIGNOFF PASS
===  =======  ==================  ==================  =================  ============  ==========  ==========  ========================================

r01 chose CROSSINGS_PER_WORD = 6 from the first synthesis.
r02 placed the first N = 6 netlist, and r03 placed commit 644d244 from a clean clone after the CI command.
r04 is a trial of the tool's own clock trees and global route, which showed the hold buffers and tree targets to fix before detailed routing.
r05 is the placement of the landing's RTL and flow, made from a clean clone after the CI command.
r06 built the project's own trunk and root balancing on the r05 netlist and found the causes of the hold buffers.
r07 was the first clean run of the frozen RTL and stopped in hold repair with both corners loaded (RSZ-0060).
r08 was the first full pass from a clean checkout to GDS and sign-off.
r09 took r08's placement through the new clock tree, the hold sessions by mode and corner and routing, and tried the ECO stage; its timing is read with extracted parasitics and the sign-off constraints by the ECO stage's sessions, not by sign-off.
r10 was the closure run from a clean checkout: timing met in both modes at all three corners, with electrical, routing, drc, lvs and the die-area goal failing for the causes in its record.
r11 took r10's routed database through the corrected ECO stage and the final stage, and ran sign-off's routing, drc and lvs checks on it.
r12 was the closure run from a clean checkout with the pinned outline and scan_en free, and with the SRAM clock buffers and root trim of commit d4790e2 from the clock tree on: the clock report and goals passed, and hold on two scan input paths and 8 transitions failed.
r13 took r12's routed database through the ECO stage with hold buffers and driver swaps, and through the final stage and sign-off.
r14 built release 1.1 (commit afcbc7c) from a clean checkout without interruption and confirmed r13's figures.
r15 developed release 1.2's functional ECO on r13's final database in a working build; its first try left 27 nets unrouted and reused a wrong net, and its second, with the fixes of commits 14a8edc and ac76ccc, passed sign-off.
r16 made release 1.2 from a clean checkout by make signoff with --record and gave SIGNOFF PASS with r15's figures.
r17 placed release 2.0's merged RTL with the spare clusters in a working build and judged them at placement (runs/r17_spare_placement.rst).
r18 was the first release 2.0 run from a clean checkout and stopped in the first hold session on the spare flops' tied clocks (runs/r18_hold_session_stop.rst).
r19 built release 2.0 from a clean checkout to sign-off, which failed shift hold at TT and FF, and the clock report one crossing group (runs/r19_shift_hold_and_group.rst).
r20 (commit 833514c) was stopped in placement for the ECO stage's endpoint limit, and r21 (commit 7767ef2) was stopped in its ECO stage once the tree fix of commit 35cebaa had been checked on r22's tree, to give r22 the cores.
r22 built release 2.0 from a clean checkout by one make signoff with --record: every check but electrical (12 pins at 0.326 ns against 0.32 ns at FF) passed, and the own checks but sign-off (runs/r22_release_2_0.rst).
r23 ran the ECO stage's new transition resize and everything after it on a copy of r22's build: electrical passed, and sign-off failed only on the pending row that nothing failed under any longer (runs/r23_eco_transition.rst).
r24 built release 2.0 from a clean checkout by one make signoff with --record and signed it off, with every own check passing (runs/r24_release_2_0.rst).
r25 took the first form of the back-pressure mend to the ECO stage, where a hold session stopped on the transition of a 66-load net (runs/r25_backpressure_trial.rst).
r26 took the second form to the ECO route, where the detailed router stopped on a pin without an access point (runs/r26_eco_route_access.rst).
r27 built release 2.1 from a clean checkout by one make signoff with --record and signed it off, with every own check passing (runs/r27_release_2_1.rst).
