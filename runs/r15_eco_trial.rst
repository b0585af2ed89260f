======================================================
r15: the release 1.2 ECO tried on release 1.1's layout
======================================================

r15 developed the ECO stage of release 1.2 (implementation flow, Functional ECO) on r13's final database, which is release 1.1's (r14 rebuilt it with every figure equal), in a working build on 6 threads.
It ran twice, and each try ended in a fault that the second one fixes.

The new netlist
===============

The patched copy was synthesised with the flow's settings in 4 minutes 39 seconds.
Compared with release 1.1's final database over 4,096 patterns, 8,146 inputs of registers, macros and clock gates and output ports agree and one differs, the next state of ``u_apb_regs.apb_pslverr``, which is the one register that eco/rtl.patch changes.
The 16 ``scan_out`` ports, which scan rewires, were left out of the comparison; with them, the unpatched database and release 1.1's own synthesized netlist differ only there.

Try 1: unrouted nets and a wrong patch
======================================

The patch reused a database net wherever one had the same signature, and added 14 cells and removed 5.
Hold took no buffers at FF and SS in func and at SS in shift, and 13 BUFx2, one each, at FF in shift: 12 APB register inputs between +1.1 and +4.9 ps and ``apb_prdata[6]``'s scan input at +1.8 ps.
The route session then ran its detailed route for 55 minutes (violations 125, 36, 25, 0) and stopped on its own check::

    [ERROR FLW-0973] eco_functional: 27 nets without wires after routing

The 27 nets were the 14 outputs of the patch and the 13 outputs of the hold buffers, which earlier sessions had created.
The incremental global router takes up only the nets that change in its own session, so these had no guides, and the detailed router skipped them.
The route session now moves the pins of every listed net to a new net of the same name once the incremental route has begun, and it stops before detailed routing if any listed net has no guides.

Sign-off's equiv check on the hold database of this try then failed::

    fail registers: 1 of 6618 registers' next states differ from the synthesised netlist: u_apb_regs.apb_pslverr

The two cones, printed side by side, differed at the reset input of the last AND gate.
The patch had taken ``net4052``, the reset ANDed with a condition on ``apb_paddr[2]``, ``apb_pwrite`` and the decode state, for the reset alone, because that condition was 1 in all 4,096 patterns.
The random screen after the patch passed for the same reason.
A candidate net is now reused only when exhaustive simulation over every assignment of the leaves of both cones, at most 18, proves it equal.
The patch became 17 cells added and 5 removed, with 18 nets reused, one candidate refuted and two too wide to prove, and sign-off's equiv check passed 6 of 6 items on the patched database before placement.

The five removed cells (``_86870_`` to ``_86874_``) were the old next-state logic of the register, and they stand under ``except`` in the ECO's [frozen] table; with them, [frozen] passed 7 of 7 items on the hold database.

Try 2: sign-off passes
======================

The second try ran the whole ECO stage again from release 1.1's final database: the patch of 17 cells, the same 13 hold buffers in ``shift`` at FF, and a route of the 63 changed nets in 52 minutes (violations 140, 49, 61, 0), after which every listed net had wires.
No pin was left near the transition limit, so the slow session swapped no driver.
The patch and the hold buffers, from the stage's patch.json and record.txt (nets are those of the database)::

    added   apb_error_cell_0   OR5x1_ASAP7_75t_SL     A=_26457_ B=_26460_ C=_26463_ D=_26478_ E=_26491_ -> apb_error_net_0
    added   apb_error_cell_1   AOI21x1_ASAP7_75t_L    A1=_26493_ A2=apb_error_net_0 B=u_apb_regs.status\[3\] -> apb_error_net_1
    added   apb_error_cell_2   INVx1_ASAP7_75t_L      A=apb_error_net_1 -> apb_error_net_2
    added   apb_error_cell_3   OR3x1_ASAP7_75t_L      A=net178 B=net177 C=_26502_ -> apb_error_net_3
    added   apb_error_cell_4   INVx1_ASAP7_75t_L      A=apb_error_net_3 -> apb_error_net_4
    added   apb_error_cell_5   AND2x2_ASAP7_75t_L     A=net209 B=_26499_ -> apb_error_net_5
    added   apb_error_cell_6   NOR2x1_ASAP7_75t_L     A=net5990 B=net176 -> apb_error_net_6
    added   apb_error_cell_7   AND3x1_ASAP7_75t_L     A=apb_error_net_4 B=apb_error_net_5 C=apb_error_net_6 -> apb_error_net_7
    added   apb_error_cell_8   MAJx2_ASAP7_75t_L      A=net185 B=net196 C=apb_error_net_2 -> apb_error_net_8
    added   apb_error_cell_9   OR2x2_ASAP7_75t_L      A=net176 B=net209 -> apb_error_net_9
    added   apb_error_cell_10  AO21x1_ASAP7_75t_L     A1=net178 A2=apb_error_net_9 B=net177 -> apb_error_net_10
    added   apb_error_cell_11  OR2x2_ASAP7_75t_SL     A=net5990 B=net176 -> apb_error_net_11
    added   apb_error_cell_12  BUFx2_ASAP7_75t_SL     A=apb_error_net_11 -> apb_error_net_12
    added   apb_error_cell_13  AO21x1_ASAP7_75t_L     A1=net209 A2=apb_error_net_12 B=net178 -> apb_error_net_13
    added   apb_error_cell_14  AO21x1_ASAP7_75t_L     A1=apb_error_net_10 A2=apb_error_net_13 B=_26502_ -> apb_error_net_14
    added   apb_error_cell_15  AO222x2_ASAP7_75t_L    A1=_44522_ A2=apb_error_net_2 B1=apb_error_net_7 B2=apb_error_net_8 C1=apb_error_net_14 C2=_26499_ -> apb_error_net_15
    added   apb_error_cell_16  AND2x2_ASAP7_75t_L     A=_26667_ B=apb_error_net_15 -> apb_error_net_16
    removed _86874_            AND2x2_ASAP7_75t_L     inputs _26667_ _44526_, output _08710_
    removed _86873_            AO21x1_ASAP7_75t_L     inputs _26494_ _44522_ _44525_, output _44526_
    removed _86872_            AOI21x1_ASAP7_75t_L    inputs _26504_ _44523_ _44524_, output _44525_
    removed _86871_            NAND2x1_ASAP7_75t_L    inputs _26494_ net196, output _44524_
    removed _86870_            OAI21x1_ASAP7_75t_L    inputs _26494_ net185 net196, output _44523_
    pin     u_apb_regs.apb_pslverr$_SDFF_PN0_/D: _08710_ -> apb_error_net_16
    hold    u_apb_regs.ui_q[0]$_SDFFE_PN0P_/D: 1.1 ps, 1 BUFx2, 10.9 ps before routing
    hold    u_apb_regs.gains_q[0]$_SDFFE_PN0P_/D: 1.1 ps, 1 BUFx2, 11.0 ps before routing
    hold    u_apb_regs.apb_prdata[6]$_SDFF_PN0_/SI: 1.8 ps, 1 BUFx2, 8.5 ps before routing
    hold    u_apb_regs.gains_q[1]$_SDFFE_PN0P_/D: 2.6 ps, 1 BUFx2, 12.5 ps before routing
    hold    u_apb_regs.levels_q[0]$_SDFFE_PN0P_/D: 3.0 ps, 1 BUFx2, 12.5 ps before routing
    hold    u_apb_regs.levels_q[5]$_SDFFE_PN1P_/D: 3.7 ps, 1 BUFx2, 12.3 ps before routing
    hold    u_apb_regs.levels_q[23]$_SDFFE_PN1P_/D: 4.0 ps, 1 BUFx2, 13.2 ps before routing
    hold    u_apb_regs.gains_q[5]$_SDFFE_PN1P_/D: 4.1 ps, 1 BUFx2, 13.3 ps before routing
    hold    u_apb_regs.levels_q[21]$_SDFFE_PN1P_/D: 4.4 ps, 1 BUFx2, 13.6 ps before routing
    hold    u_apb_regs.levels_q[15]$_SDFFE_PN1P_/D: 4.4 ps, 1 BUFx2, 12.9 ps before routing
    hold    u_apb_regs.levels_q[1]$_SDFFE_PN0P_/D: 4.6 ps, 1 BUFx2, 14.4 ps before routing
    hold    u_apb_regs.ui_q[1]$_SDFFE_PN0P_/D: 4.7 ps, 1 BUFx2, 14.5 ps before routing
    hold    u_apb_regs.levels_q[6]$_SDFFE_PN1P_/D: 4.9 ps, 1 BUFx2, 14.0 ps before routing

The AND gate's input ``_26667_`` is the APB reset, and the OR5 gathers the command-error terms, whose cone was too wide to prove as a whole, from five nets that were proved.
The hold session read the twelve APB register inputs at 1.1 to 4.9 ps, most likely because nets that the patch touched lose their parasitics in that session, which makes hold pessimistic; no run has confirmed the cause, and with one BUFx2 each they cost 12 cells of the 200.
Release 1.1's sign-off had no hold path in ``shift`` at FF below +1.8 ps.

The ECO's own sessions, extracted, read before and after (ps):

===========  =======================  =======================
mode, check  before, SS / FF          after, SS / FF
===========  =======================  =======================
func setup   +16.1 / +197.9           +15.6 / +197.7
func hold    +20.1 / +5.4             +16.5 / +5.4
shift setup  +4,939.3 / +5,236.7      +4,949.8 / +5,244.3
shift hold   +6.6 / +1.8              +16.7 / +5.4
===========  =======================  =======================

Sign-off of the ECO'd layout (``signoff run signoff/dragontail_cdr_eco.toml -j 6``) then ended::

    SIGNOFF PASS dragontail_cdr: 30 passed; not applicable: antenna, rebuilt, levels, faults

with these lines among others::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  goals        9 of 9 items passed
            note: cells_resized = 0, with no bound
            note: nets_rerouted = 107, with no bound
    figures: ... cells_added=30 cells_removed=5 cells_moved=0 ... placed_cells=54065 ... setup_slack_ns=0.015546 hold_slack_ns=0.005415

The worst path of each mode, corner and check is in runs/r15_worst_paths.txt, and the layout in runs/r15_final.png.
Sign-off counts 107 nets whose wires differ from release 1.1's, against the 63 that the ECO listed for routing; the rest are taken to be neighbours whose wires the detailed router moved, which no check here has listed one by one.

=========================  ==============  ===============
figure                     release 1.1     release 1.2
=========================  ==============  ===============
standard cells             54,040          54,065
cell area                  7,309 um2       7,310.8 um2
wire                       336,681 um      336,768 um
power at the SS workload   92.4 mW         92.4 mW
IR drop, worst rail        1.48%           1.48%
=========================  ==============  ===============

The bench
=========

eco/tb.patch adds the test ``access_errors`` and turns the ``apb`` test's read-only and unmapped expectations to the new rule.
Run on release 1.1's RTL (a copy of the patched copy with the unpatched ``cdr_apb_regs.sv``), the patched bench failed 2 of its 13 items, as it must::

    BENCH FAIL [test=access_errors] at 1008.870 ns: RECIPROCAL write while the divider is busy: write of 0x014 completed without PSLVERR
    BENCH FAIL [test=access_errors] at 1698.870 ns: unmapped offset: write of 0x028 completed without PSLVERR
    BENCH FAIL [test=access_errors] 69 check(s) failed
    BENCH FAIL [test=apb] at 588.870 ns: RECIPROCAL write: write of 0x014 completed without PSLVERR

On the patched RTL sign-off's bench passed 13 of 13 items.
With the patched design, sign-off's mutant check drew no mutant inside the new logic (``unmapped``, ``read_only``, ``access_error``), so 31 mutants of it were tried by hand in a scratch copy: ``access_errors`` caught 30, and the last, the upper bound of ``read_only`` raised from 9 to 11, is equivalent, since offsets 0x028 and 0x02C are errors either way.
These hand-made mutants are not part of any check.

Own checks of the ECO on bad inputs
===================================

``make eco-cases`` ran both ECO checks on their bad inputs, and both failed as they must::

    case eco_patch_large: fails as expected: FAIL patch_added: 101 cells added by the functional patch (at most 100)
    case unpatched_start: fails as expected: eco_patch: differs: ('input', 'u_apb_regs.apb_pslverr', 'D')

The route session's check for nets without wires (FLW-0973) failed in try 1, as quoted above.
Its check for listed nets without guides before detailed routing (FLW-0975) came after that try and has not yet been seen to fail.
