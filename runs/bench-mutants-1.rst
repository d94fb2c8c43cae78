Bench, coverage and mutants on the first full RTL
=================================================

Run: ``signoff run signoff/cuckoo_reg.toml --only lock,design,bench,coverage,mutants -j 6``
on commit 608d3f1 (RTL of every unit), 2026-12-22.

Result
------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        16 of 16 items passed, 30 s
    PASS  coverage     3 of 3 items passed, 31 s
    PASS  mutants      2 of 2 items passed, 172 s
    figures: bench_pixels_per_cycle=8 bench_latency_cycles=312 bench_cycles=5824

Five mutants survived while both bars passed. Each was repeated on a scratch
copy of the RTL with the mutation applied and the RTL assertions removed (as
the mutant check removes them), with the twelve bench runs and three stress
cases (gaps of 1 to 33 cycles on both start parities with extreme and clamped
fits; gaps of 0 to 40 cycles, partial segment enables and ``rst_n`` at twelve
points; segment brightness steps that make bit 10 of the means differ, with
flagged lines followed by means-only lines). In every case internal signals
differed and no output differed in any cycle, so no better test was found.

Survivors
---------

=========================================== ============================================================
mutant                                      why no output can differ
=========================================== ============================================================
26: ``later_mask`` bit 1 stuck at 0         The bit matters only when the next beat's row is already in
(resampler)                                 window slot 1. The row bus holds the same data in both
                                            capture cycles, so the second capture loads the same row.
29: ``u_solver.active`` stuck at 1          The precompute sequence keeps running between lines. Every
                                            line start resets its phase and rewrites every precompute
                                            register before the next update reads it.
97: kept-mean commit of segment 2, bit 10,  The wrong bit is overwritten at the start of segment 2 of every
on every segment (centering)                line that follows a good line. It is wrong only in means-only
                                            lines, whose shifts and saturation flags are not used.
100: solver gain saturation captured one    The flag changes only if a gain product saturates, which needs
cycle early                                 an error of 8,192 px with the P bound in force. A search of
                                            3,000 random sequences on the model found at most 0.12% of
                                            that limit. The flag is 0 in both designs.
103: ``|miss`` inverted in ``read_now``     The change acts only where no beat is planned ahead (idle,
(resampler)                                 reset, a line's last beat before a gap). Extra reads there fill
                                            slots that are marked empty or reload rows already held. A
                                            skipped read would need a miss on a line's last beat, which
                                            did not occur in 165,059 traced cycles.
=========================================== ============================================================

Not checked: no proof was run for these five; the reasoning rests on reading
the RTL and on the simulations above. Survivor 100 also shows that the solver
saturation flag (record bit 95, ``STATUS`` bit 6) cannot be set by any input
that the specification allows, now that P is bounded at 8.0.
