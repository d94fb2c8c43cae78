Run records
===========

Each run that decided something has a short record beside this table. Slack
is at SS in ``func`` unless a column says otherwise; hold is the worst over
the corners. Placed timing is with ideal clocks.

=================== ========= ================ ========== ========= ========= ========= ====== ============ ==========================
run                 commit    stage reached    WNS (ps)   TNS (ps)  hold (ps) overflow  DRC    area (um2)   record
=================== ========= ================ ========== ========= ========= ========= ====== ============ ==========================
bench-mutants-1     608d3f1   RTL sign-off     n/a        n/a       n/a       n/a       n/a    n/a          ``bench-mutants-1.rst``
layout-first        608d3f1   routed, GDS      +58.1      0         +4.9      0         0      30,816 core  ``layout-first.rst``
layout-fixes        d3ff021   routed, GDS      +33.1      0         +9.2      0         0      30,816 core  ``layout-first.rst``
place-1             d3ff021   placed           -24.7      -92.5     n/a       n/a       n/a    8,232 cells  ``layout-first.rst``
signoff-full-1      523b57a   routed, signoff  +52.3      0         +8.0      0         0      9,171 cells  ``signoff-full-1.rst``
place-2             77e9a6a   placed           -30.2      -156.8    n/a       n/a       n/a    8,232 cells  ``clock-latency.rst``
signoff-full-2      77e9a6a   routed, signoff  +41.8      0         +9.0      0         0      9,226 cells  ``signoff-full-2.rst``
power-ir-1          1cf9460   routed, IR       n/a        n/a       n/a       0         n/a    n/a          ``signoff-full-2.rst``
signoff-full-3      1cf9460   signed off       +42.3      0         +8.9      0         0      9,239 cells  ``signoff-full-3.rst``
clock-1             14a0d4a   routed           +36.8      0         +9.2      0         n/a    n/a          ``clock-latency.rst``
clock-2             14a0d4a   routed           +35.2      0         +8.9      0         n/a    n/a          ``clock-latency.rst``
clock-3             14a0d4a   routed           +36.6      0         +8.4      0         n/a    n/a          ``clock-latency.rst``
clock-4             14a0d4a   routed           +36.7      0         +3.8      0         n/a    n/a          ``clock-latency.rst``
clock-5             71660b1   routed, trial    +39.5      0         +7.0      0         0      9,267 cells  ``clock-latency.rst``
                              sign-off
signoff-full-4      129a8c1   signed off       +39.5      0         +7.0      0         0      9,267 cells  ``signoff-full-4.rst``
release-check       878f81b   release bars     +39.5      0         +7.0      0         0      9,267 cells  ``release-1.0.rst``
release-1.0         2fa969a   clean clone,     +39.5      0         +7.0      0         0      9,267 cells  ``release-1.0.rst``
                              signed off
rebuild-steps       5717662   clean clone,     n/a        n/a       n/a       n/a       n/a    9,267 cells  ``rebuild-steps.rst``
                              views
eco1-trial          f0bf420   ECO, partial     +39.5      0         n/a       0         n/a    n/a          ``eco1.rst``
                              sign-off
eco1-signoff-1      a5e11bc   ECO, signoff     +39.5      0         +5.8      0         0      9,322 cells  ``eco1.rst``
eco1-signoff-2      b5b0360   ECO, sign-off    +39.5      0         +6.4      0         0      9,322 cells  ``eco1.rst``
                              passed
eco1-leaves-8       b5b0360   ECO, routed      +34.2      0         +7.4      0         n/a    n/a          ``eco1.rst``
eco1-leaves-8-third b5b0360   ECO, routed      +34.2      0         +6.1      0         n/a    n/a          ``eco1.rst``
eco1-signoff-3      7ef6afd   ECO, signoff     +39.5      0         +7.0      0         0      9,329 cells  ``eco1.rst``
eco1-signoff-4      7ef6afd   ECO, signed off  +39.5      0         +7.0      0         0      9,329 cells  ``eco1.rst``
release-1.1         127cce7   clean clone,     +39.5      0         +7.0      0         0      9,329 cells  ``release-1.1.rst``
                              both signed off,
                              release bars
rebuild-period      e05fe97   clean clone,     n/a        n/a       n/a       n/a       n/a    9,329 cells  ``rebuild-period.rst``
                              both views
grade-trial-1       n/a       grade, routed    +2.2       0         +10.1     0         n/a    n/a          ``grade.rst``
grade-signoff-1     78c039f   grade, signoff   +6.0       0         +6.9      0         0      9,330 cells  ``grade.rst``
grade-record        e0124c0   grade, record    +6.0       0         +6.9      0         0      9,330 cells  ``grade.rst``
                              written
release-1.2         7f2a6f4   clean clone,     +6.0       0         +6.9      0         0      9,330 cells  ``release-1.2.rst``
                              three signed
                              off, release
                              bars
compact-place-1     n/a       placed           -54.5      -215.1    n/a       0         n/a    8,267 cells  ``compact.rst``
compact-place-2     n/a       placed (0.70,    +9.0,      0         n/a       0         n/a    8,267 cells  ``compact.rst``
                              0.85)            +6.1
compact-route-1     n/a       routed, IR       +59.8      0         +9.9      0         0      25,656 core  ``compact.rst``
compact-route-2     n/a       routed (0.70,    +59.7,     0         +9.4,     0         0      25,656 core  ``compact.rst``
                              0.85)            +54.7                +10.2
compact-route-3     n/a       routed, clock    +72.1      0         +5.1      0         0      25,656 core  ``compact.rst``
                              check failed
compact-route-4     dc6f31a   routed           +23.2      0         +9.9      0         0      25,656 core  ``compact.rst``
rebuild-compact     dc6f31a   clean clone,     n/a        n/a       n/a       n/a       n/a    n/a          ``rebuild-compact.rst``
                              three views
compact-signoff-1   39e5c98   signoff, fault   +29.8      0         +8.5      0         0      9,201 cells  ``compact.rst``
                              not judged
compact-signoff-2   160fdac   signed off       +29.8      0         +8.5      0         0      9,201 cells  ``compact.rst``
release-1.3         d412485   clean clone,     +29.8      0         +8.5      0         0      9,201 cells  ``release-1.3.rst``
                              four signed
                              off, release
                              bars
spares-place-1      n/a       placed           +6.1       0         n/a       0         n/a    8,357 cells  ``spares.rst``
spares-route-1      n/a       routed, clock    +66.6      0         +6.7      0         0      25,656 core  ``spares.rst``
                              check failed
spares-route-2      96569ec   routed (two      +78.4      0         +7.6      0         0      25,656 core  ``spares.rst``
                              chains)
spares-route-3      n/a       routed (14, 12   +59.7,     0         +9.8,     0         0      25,656 core  ``spares.rst``
                              sinks), clock    +56.2                +6.0
                              check failed
rebuild-spares      688f16e   clean clone,     n/a        n/a       n/a       n/a       n/a    n/a          ``rebuild-spares.rst``
                              four views
spares-signoff-1    96569ec   signed off       +83.2      0         +7.0      0         0      9,423 cells  ``spares.rst``
release-1.4         773349e   clean clone,     +83.2      0         +7.0      0         0      9,423 cells  ``release-1.4.rst``
                              five signed
                              off, release
                              bars
eco2-edit-1         n/a       edited           n/a        n/a       n/a       n/a       n/a    9,423 cells  ``eco2.rst``
eco2-route-1        n/a       route stopped    n/a        n/a       n/a       0         2      9,423 cells  ``eco2.rst``
                              (min. area)
eco2-route-2        n/a       routed, pins     n/a        n/a       n/a       0         0      9,423 cells  ``eco2.rst``
                              left open
eco2-route-3        3424a84   routed, GDS      +78.4      0         +7.6      0         0      9,423 cells  ``eco2.rst``
eco2-signoff-1      3424a84   sign-off, views  +83.2      0         +7.0      0         0      9,423 cells  ``eco2.rst``
                              not committed
eco2-signoff-2      3424a84   signed off       +83.2      0         +7.0      0         0      9,423 cells  ``eco2.rst``
ci-1.5              49451ed   CI, clean clone  n/a        n/a       n/a       n/a       n/a    n/a          ``eco2.rst``
eco2-models-1       8bea550   models compared  n/a        n/a       n/a       n/a       n/a    n/a          ``eco2.rst``
ci-1.5-2            9436b1b   CI, clean clone  n/a        n/a       n/a       n/a       n/a    n/a          ``eco2.rst``
release-1.5         2eed6d8   clean clone,     +83.2      0         +7.0      0         0      9,423 cells  ``release-1.5.rst``
                              six signed off
                              (two parts),
                              release bars
ci-1.5-3            2eed6d8   CI, clean clone  n/a        n/a       n/a       n/a       n/a    n/a          ``release-1.5.rst``
ci-1.5-4            6d06db4   CI, clean clone  n/a        n/a       n/a       n/a       n/a    n/a          ``release-1.5.rst``
standin-1           n/a       routed, clock    +40.3      0         +8.3      n/a       n/a    25,656 core  ``power.rst``
                              check failed
restitch-1          n/a       routed, clock    +27.2      0         +5.4      n/a       0      25,656 core  ``power.rst``
                              check failed
tree-1              n/a       routed, clock    +5.6       0         +7.1      n/a       0      25,656 core  ``power.rst``
                              check failed
recovm3             n/a       recovery trial   +3.3       0         +6.9      n/a       0      25,656 core  ``power.rst``
tree-3              n/a       routed, clock    -5.8       -5.8      +10.0     n/a       0      25,656 core  ``power.rst``
                              check failed
tree-4              n/a       routed           +22.8      0         +5.6      n/a       0      25,656 core  ``power.rst``
patched-1           n/a       routed, clock    +20.0      0         +9.6      n/a       0      25,656 core  ``power.rst``
                              check failed
patched-2           n/a       routed, slew     +19.8      0         +7.3      n/a       0      25,656 core  ``power.rst``
                              failed
final-3             n/a       routed, clock    +6.1       0         +8.2      n/a       n/a    25,656 core  ``power.rst``
                              check failed
final-4             n/a       routed, clock    +4.8       0         +7.3      n/a       n/a    25,656 core  ``power.rst``
                              check failed
final-5             n/a       routed, GDS,     +11.7      0         +5.0      n/a       0      25,656 core  ``power.rst``
                              sign-off timing
final-6             n/a       rebuilt, final   +5.8       0         +5.9      n/a       0      25,656 core  ``power.rst``
                              DEF identical
power-baseline-1    f0272d0   1.5 measured in  n/a        n/a       n/a       n/a       n/a    n/a          ``power-analysis.rst``
                              the window
final-7             n/a       routed, GDS      n/a        n/a       n/a       n/a       0      25,656 core  ``power.rst``
power-signoff-1     n/a       sign-off, disk   n/a        n/a       n/a       n/a       n/a    25,656 core  ``power.rst``
                              full
power-signoff-2     n/a       sign-off, rtl    +29.1      0         +5.1      0         0      25,656 core  ``power.rst``
                              failed
final-8             3d9d9b2   routed, GDS      +25.3      0         +5.5      n/a       0      25,656 core  ``power.rst``
final-9             7a91d6a   routed, GDS      +12.8      0         +7.5      n/a       0      25,656 core  ``power.rst``
power-signoff-5     7a91d6a   signed off       +21.4      0         +7.1      0         0      25,656 core  ``power.rst``
power-whole-1       7a91d6a   whole-run power  n/a        n/a       n/a       n/a       n/a    n/a          ``power.rst``
power-check-own-1   7a91d6a   own checks       n/a        n/a       n/a       n/a       n/a    n/a          ``power.rst``
ci-1.6-1            e3385c0   CI, clean clone  n/a        n/a       n/a       n/a       n/a    n/a          ``power.rst``
ci-1.6-2            ec4fb7c   CI, clean clone  n/a        n/a       n/a       n/a       n/a    n/a          ``power.rst``
event-cycles-1      43f20da   RTL probe, ports n/a        n/a       n/a       n/a       n/a    n/a          ``event-cycles.rst``
eq-power-1          b45f550   equivalence,     n/a        n/a       n/a       n/a       n/a    n/a          ``power.rst``
                              inconclusive
eq-power-2          b45f550   equivalence,     n/a        n/a       n/a       n/a       n/a    n/a          ``power.rst``
                              inconclusive
ci-1.6-3            b5c2272   CI, clean clone  n/a        n/a       n/a       n/a       n/a    n/a          ``release-1.6-a.rst``
release-1.6-a       b5c2272   clean clone,     n/a        n/a       n/a       n/a       n/a    n/a          ``release-1.6-a.rst``
                              1.0 to 1.5
                              signed off,
                              stopped
ci-1.6-4            c75b068   CI, clean clone  n/a        n/a       n/a       n/a       n/a    n/a          ``release-1.6-a.rst``
=================== ========= ================ ========== ========= ========= ========= ====== ============ ==========================

Area is the core area for a layout run, and the standard-cell area for the
placed and signed-off runs (the six SRAMs add 8,427 um2). The clock runs
are the attempts on the clock-latency margin, each from the placed database
of signoff-full-3's netlist with the flow of commit 14a0d4a changed in one
respect. Their slack is the router's own figure on its extraction, except
for clock-5, which had a trial sign-off of every layout and timing check.
The eco1 runs are sign-offs of ECO 1's layout under
``signoff/cuckoo_reg_eco1.toml``; eco1-trial stands for three partial runs on
the first builds of the ECO. The two eco1-leaves runs are trials of the clock
leaves on the edit of commit b5b0360 with its clock groups changed as
``eco1.rst`` says, routed and repaired, with the router's own figures.
The grade runs are at 1.000 ns under ``signoff/cuckoo_reg_1ghz.toml``;
grade-trial-1 is the ECO's own gate on the routed layout of the trial whose
hold repair padded 176 buffers, with the router's figures, on the stages as
they stood before commit 78c039f, which made the repair run only below the
margin.
The compact runs lay release 1.1's netlist out on the derivative's outline.
Their placed and routed slack is the router's own figure on its extraction,
and the signoff runs are under ``signoff/cuckoo_reg_compact.toml``. The
global routes of the compact runs went over the router's adjusted capacity
(by 383 to 474 tracks on the placements) only where free tracks remained, so
their overflow is given as 0; ``compact.rst`` gives the adjusted figures.
compact-place-2 and compact-route-2 ran the derivative's settings with the
density alone changed, and compact-route-1 to 3 ran settings that were
changed before commit dc6f31a, as ``compact.rst`` says.
The spares runs lay the same netlist out with the spare grid of
``spares/settings.tcl``, from the derivative's global placement. Their
placed and routed slack is the router's own figure, and their global routes
went over the adjusted capacity only where free tracks remained.
spares-route-2 gives the figures of the all-LVT chain that the settings
name, and spares-route-1 and 3 ran settings that were changed before commit
96569ec, as ``spares.rst`` says.
The eco2 runs are ECO 2's stages on the routed layout of release 1.4, so the
area column is the unchanged cell area. eco2-route-3's slack is the finish
stage's own figure on its extraction, and its DRC count the router's check
of the whole layout (the four dead ends of the listed stubs aside).
eco2-route-1 and 2 ran route stages that were changed before commit 3424a84,
as ``eco2.rst`` says, and eco2-signoff-2 is the full sign-off with
``--record`` of the same layout, byte for byte, as eco2-signoff-1.
The power runs lay release 1.5's function out again from the floorplan
with ``power/settings.tcl``, standin-1 and final-3 to final-6 in
``build/power`` and the others in ``build/powertrial``. Their slack is the
router's own figure after the finish, except patched-2's and final-5's,
which are sign-off's, and their overflow was not read. standin-1 to tree-4
ran ECO 2's netlist in place of the patched one, and every run before
final-5 ran settings or stages that were changed after it, as
``power.rst`` says. final-6 is final-5 built again from the committed files.
final-7 to final-9 are ``make power-gds`` in ``build/power``, and their
slack is the router's. final-7 and its sign-off runs power-signoff-1 and
power-signoff-2 ran on files that were committed later, with the changes
that ``power.rst`` names. Runs power-signoff-3 and power-signoff-4 were
stopped at their start, the first because it lacked ``--record`` and the
second because the recovery stage was found to size on a database without
parasitics, and decided nothing.
