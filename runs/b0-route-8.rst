b0-route-8: the B0 ECO on a0-route-7 after its patch round
==========================================================

eco/b0.tcl of main at the time (that of 2638ebe, which made b0-route-7) was run on the final database of a0-route-7 after its patch round (build folder a0r7d), with A0's own ss extraction as the starting parasitics, at 6 threads, in build folder b0_a0r7p; the GDS followed with flow/stream.sh. Both ended without error.

=============================================== ==============================
Figure                                          b0-route-8
=============================================== ==============================
Changed, each once (added, resized, moved)      198, within the limit of 3%
Clock pins over 10 ps at ss, the script's own   265, worst 37.9 ps (``u_interp/g_lane[3].u_lane/x[3]``)
count against its start
=============================================== ==============================

The clock arrival is the B0 script's own figure at ss against its own start, not make compare-clocks; it is worse than b0-route-7's (278 over, worst 31.5 ps, by the same count) in its worst pin and better in its count.

Not run: make compare-clocks, the own checks on B0's database (check-clocks, check-outline) and sign-off of signoff/malekula_dce_b0.toml. The machine that held the build folders was replaced first, and with it the database; the separate counts of added, resized and moved instances went with the log. The README's B0 column therefore stays with b0-route-7, made from the fix round's A0.
