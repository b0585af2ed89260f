=====================================================
r23: the ECO stage's transition resize on r22's route
=====================================================

r23 ran ``make signoff NUM_CORES=7`` at commit c7a076c in r22's checkout, on a copy of r22's build folder, so every stage up to the routed database was r22's and only the ECO stage, the final stage, sign-off and the own checks ran again.
Commit c7a076c gives each ECO hold session a transition step (doc/flow.rst, ECO): the driver of a net with a pin over 313.6 ps, 98% of the 320 ps limit, takes the smallest stronger cell of the same function and threshold voltage that brings every pin of the net under it, timed with the routed parasitics, and the stage stops if a pin stays over.

The ECO record of r23 reads::

    transition round 0: 34 pins over 313.6 ps, 6 drivers swapped
    transition round 1: 12 pins over 313.6 ps, 0 drivers swapped
    transition: 12 pins over after the swaps
    ...
    transition: fast corner, func mode, 1 drivers of nets over 313.6 ps
      place4018 BUFx5_ASAP7_75t_SL -> BUFx10_ASAP7_75t_SL: 326.0 -> 311.7 ps
    transition: no pin over 313.6 ps
    ...
    route: 146 nets routed again

The route step took place4018's two nets along with r22's 144 hold-buffer nets, and the four report sessions after it read no pin over 320 ps.
Sign-off's electrical check then found no pin over the transition limit (worst 0.3081 ns at SS, 0.3022 ns at TT and 0.3107 ns at FF, in both modes) and failed only on the pending row, which nothing failed under any longer::

    fail pending/slew/*/FF: nothing fails under the pending row dragontail_cdr:electrical:slew/*/FF: remove the row
    SIGNOFF FAIL dragontail_cdr (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

All 48 slack items passed, at r22's figures but for shift hold at SS (+16.2 ps against +16.7 ps); the other 27 checks passed, and the own checks gave ``7 passed, 1 failed``, the failure being sign-off.
A clean run of commit c7a076c, started beside r23, was stopped in detailed routing once r23 showed that the pending row would fail it; the row left signoff/pending at commit 485323e, which r24 built.

With ``ECO_SLEW_LIMIT`` at 290 ps on r22's swapped database, the fast func hold session stopped with ``FLW-0978 ... no stronger cell than BUFx5_ASAP7_75t_SL brings the net of place4018 under 284.2 ps (326.016815 ps)`` and wrote no database.

``make check-cases`` on r22's placed and tree databases, run whole for the first time since the spare cells, gave ``21 passed, 2 failed``: odb aborted ``slvt_swap.py`` on a dont_touch spare cell, and the crossing case, which reused the clk_div2 skew case, skewed a leaf (clknet_leaf_139_clk_div2, 16 flops) that launches or captures no crossing pair, so the crossing check passed at 17.0 ps.
Commit ab06f31 leaves the spare cells out of the swap case and gives the crossing case its own input, ten buffers ahead of the clk_div4 leaf of ``u_tie_store.drain_count[0]``; the same command then gave ``23 passed, 0 failed``, with the crossing check at ``1932 of 9653 pairs over, largest differences -197.9 ps at SS`` and the SLVT check at 54.2%.
