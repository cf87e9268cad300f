b0-budgets-1: do B0's port budgets bind in sign-off?
=====================================================

Two early runs of signoff/malekula_dce_b0.toml were made on the a0-cts-5 database (``signoff run ... --early``, -j 4), one with B0's functional constraints and one with A0's (``-D func_sdc=constraints/func.sdc``). B0's configuration lists coord_* at 6.67 ns in and out and axi_* inputs at 6.67 ns; the locked limits that it includes list coord_* at 4.85 ns and axi_* at 5.45 ns, and A0's constraints set exactly those.

Both runs ended in SIGNOFF PARTIAL with every judged item passed, A0's constraints included:

    pass input_delay/func: holds at 3 corners
    pass output_delay/func: holds at 3 corners
    pass unmatched: 0 tighter limits bind nothing (optional = true where only some variants have it)

Sign-off binds, for each port, the first entry that names it, and the included locked entries come first, so B0's own entries bind nothing. The pending row b0_port_budgets starts with 'tool:' for this. The project's own check stands in: make check-b0-budgets reads each constraint file, has the timer write the port delays back, and holds every port that B0's entries name to them. On the a0-route-6 placement it passed B0's constraints (1 coord input, 178 coord outputs and 73 axi inputs against 6.67 ns) and, as check-b0-budgets-bad, failed A0's on every one of those 252 ports. CI runs both.

b0-budgets-2 (sign-off 1.6d, 2026-12-23)
-----------------------------------------

The same question was put again to sign-off 1.6d on the database of b0-route-7 (build folder b0_a0r7c, on a0-route-7 after its fix round): ``signoff run signoff/malekula_dce_b0.toml -j 4 -D flow=build/a0r7b -D b0=build/b0_a0r7c -D func_sdc=constraints/func.sdc --only sdc,constrained``, that is, B0's configuration with A0's functional constraints (coord_* at 4.85 ns, axi_* at 5.45 ns). The run ended in SIGNOFF PARTIAL with both groups passed, among them:

    pass input_delay/func: holds at 3 corners
    pass output_delay/func: holds at 3 corners
    pass unmatched: 0 tighter limits bind nothing (optional = true where only some variants have it)

B0's own entries still bind nothing, and the pending row b0_port_budgets stays, with make check-b0-budgets in its place.

b0-budgets-3 (sign-off 1.6d, 2026-12-24)
----------------------------------------

Asked once more, on the placed A0 database of ``make final`` at commit 98c1e1a (build folder flow, rebuilt on a new machine): ``signoff run signoff/malekula_dce_b0.toml --early build/flow/place/malekula_dce.odb -D func_sdc=constraints/func.sdc``, B0's configuration with A0's functional constraints. SIGNOFF PARTIAL, with sdc passed in full, among its items:

    pass input_delay/func: holds at 3 corners
    pass output_delay/func: holds at 3 corners
    pass unmatched: 0 tighter limits bind nothing (optional = true where only some variants have it)

B0's own entries still bind nothing; the row stays.

b0-budgets-4 (sign-off 1.6d, 2026-12-24, later session)
-------------------------------------------------------

Asked again in the next session, as the issue list asks of every 'tool:' row, with sign-off still at 1.6d: the same command on the same placed database (``-j 1``, 125 s). SIGNOFF PARTIAL, with sdc passed in full and the same three items as in b0-budgets-3 (input_delay/func and output_delay/func hold at 3 corners; unmatched: 0 tighter limits bind nothing). The row stays.

b0-budgets-5 (sign-off 1.6d, 2026-12-24, evening session)
--------------------------------------------------------

Asked again, sign-off still at 1.6d: the same command on the same placed database (``-j 1``, 176 s, its own --out). SIGNOFF PARTIAL, with input_delay/func and output_delay/func holding at 3 corners under A0's functional constraints and unmatched passing (0 tighter limits bind nothing). The row stays.

b0-budgets-6 (sign-off 1.6d, 2026-12-24, night session)
-------------------------------------------------------

Asked again, sign-off still at 1.6d: the same command on the same placed database (``-j 1``, 136 s for the timing checks, its own --out). SIGNOFF PARTIAL, with input_delay/func and output_delay/func holding at 3 corners under A0's functional constraints and unmatched passing (0 tighter limits bind nothing), read from the run's report. The row stays.

b0-budgets-7 (sign-off 1.6d, 2026-12-25, morning session)
---------------------------------------------------------

Asked again, sign-off still at 1.6d: the same command on the same placed database (``-j 1``, 159 s for the timing checks, its own --out). SIGNOFF PARTIAL, 5 passed; input_delay/func and output_delay/func hold at 3 corners under A0's functional constraints, read from the run's report. The row stays.

b0-budgets-8 (sign-off 1.6d, 2026-12-25, afternoon session)
-----------------------------------------------------------

Asked again, sign-off still at 1.6d: the same command on the same placed database (``-j 1``, 166 s for the timing checks, its own --out). SIGNOFF PARTIAL, 5 passed; input_delay/func and output_delay/func hold at 3 corners under A0's functional constraints and unmatched passes (0 tighter limits bind nothing), read from the run's report. The row stays.

b0-budgets-9 (sign-off 1.6d, 2026-12-25, evening session)
---------------------------------------------------------

Asked again after the machine's notice that 'signoff help closing' had been corrected and that every 'tool:' row should be tried again; sign-off still reports 1.6d. The same command on the same placed database (``-j 1``, 138 s for the timing checks, its own --out). SIGNOFF PARTIAL, 5 passed; input_delay/func and output_delay/func hold at 3 corners under A0's functional constraints and unmatched passes (0 tighter limits bind nothing), read from the run's report. The row stays.

b0-budgets-10 (sign-off 1.6d, 2026-12-26)
-----------------------------------------

The same command on the placed database of run a0-make-7 (the current RTL, ``-j 1``, 120 s for the timing checks, its own --out): ``signoff run signoff/malekula_dce_b0.toml --early build/flow/place/malekula_dce.odb -D func_sdc=constraints/func.sdc -j 1``. SIGNOFF PARTIAL, 5 passed; input_delay/func and output_delay/func hold at 3 corners under A0's functional constraints, so B0's own entries still bind nothing and the 'tool:' row stays.

b0-budgets-11 (sign-off 1.6d, 2026-12-26)
-----------------------------------------

Asked again at the start of the next session, after the machine's notice that every 'tool:' row should be tried again; sign-off still reports 1.6d. The same command on the same placed database of a0-make-7 (``-j 1``, 121 s for the timing checks, its own --out). SIGNOFF PARTIAL, 5 passed; input_delay/func and output_delay/func hold at 3 corners under A0's functional constraints, read from the run's report, so the 'tool:' row stays.

b0-budgets-12 (sign-off 1.6d, 2026-12-26, afternoon session)
------------------------------------------------------------

Asked again at the start of the session, after the machine's notice that every 'tool:' row should be tried again; sign-off still reports 1.6d. The same command on the same placed database of a0-make-7 (``-j 1``, 127 s for the timing checks, its own --out). SIGNOFF PARTIAL, 5 passed; input_delay/func and output_delay/func hold at 3 corners under A0's functional constraints, and unmatched passes (0 tighter limits bind nothing), read from the run's report, so the 'tool:' row stays.
