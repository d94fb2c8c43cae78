Third full sign-off: SIGNOFF PASS
=================================

Run: ``signoff run signoff/cuckoo_reg.toml -j 8 --record`` on the layout of
commit 1cf9460 (M5 straps at 5.4 um), 2026-12-23, about 13 minutes, on a
layout rebuilt by ``make gds`` at 8 threads. The same layout then passed
``make check-own``.

Result
------

::

    PASS  lock, placement, size, structure, grid, design, crossings, equiv,
          parasitics, electrical, lvs, corners, slack, macros, bench, coverage,
          power, ir, routing, clocks, constrained, exceptions, sdc, gatesim,
          drc, mutants, rtl, goals
    N/A   frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cuckoo_reg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes that the run printed and that limit what it shows:

* paths that touch ``fakeram_256x128`` are estimates, because its timing view
  is typical only, and power and IR drop count the SRAMs at 3.5 mW each;
* ``rtl``: 916 of 36,377 compare points (resampler outputs) rest on 20,000
  random cycles, not on a proof;
* ``drc``: the deck ran on 69 of the die's 345 windows, and 33,461 markers in
  14 rules that stock blocks break too are not judged; ASAP7 has no LVS deck,
  so the GDS's metal and vias were traced to the cells' pins;
* ``crossings`` takes the test-mode reset entry on its reason alone;
* the activity for power comes from a run without cell delays.

Figures
-------

======================================== ===========================
figure                                   value
======================================== ===========================
setup slack, ``func`` SS / TT / FF       +42.3 / +163.7 / +225.2 ps
hold slack, ``func`` SS / TT / FF        +25.4 / +14.9 / +8.9 ps
setup slack, ``shift`` SS                +7,284.5 ps
worst setup path (SS)                    ``u_image.u_resampler.diff_fraction[3][1]`` to
                                         ``product_low[3][20]``, +42.3 ps
clock latency (mean, SS / TT / FF)       307.0 / 225.5 / 178.8 ps
clock skew / port skew / clock slew      22.1 / 8.0 ps / 24.8 ps
static IR drop, VDD                      1.40% (9.8 mV)
power, workload at TT                    60.3 mW (SRAMs 37.3 mW)
synthesized cells                        47,350
placed cells (final, without fill/taps)  58,090
cell area / SRAM area                    9,238.9 / 8,426.9 um2
core / die                               222.048 x 138.780 / 226.368 x 143.100 um
wire length                              456,477 um (M2 to M7)
lines / branches covered                 98.95% / 97.22%
mutants caught (all / control)           93.3% / 85.0%
======================================== ===========================

The project's own checks on the same layout (``make check-own``): scan shift
through all nine chains PASS; four-state runs of the synthesized and routed
netlists PASS; SLVT 3.8% of the synthesized and 3.6% of the routed cells;
``feedback`` group at SS +102.6 ps; clock insertion at SS at most 342.1 ps,
skew 25.7 ps, mean 306.0 ps, pixel-port registers 278.5 to 328.9 ps.

The figures above are in ``runs/signoff.csv``, which this run wrote.

Rebuild from a clean checkout
-----------------------------

``make signoff`` on a fresh clone of commit 96d2002, with an empty build
folder, rebuilt everything from synthesis to GDS, ran the full sign-off and
the own checks: SIGNOFF PASS with 28 checks passed, ``record`` included (its
figures within 2% of ``runs/signoff.csv``), and every own check passed; the
command exited 0.
