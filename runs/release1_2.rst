release1.2: the release run at commit 7b4ef3d
=============================================

Commit 7b4ef3d was cloned into a new folder with an empty build folder, and
``make signoff`` was run there at 8 threads and 8 jobs (run ``release1.2``,
95 minutes). It rebuilt release 1.0 from synthesis to GDS with its ECO stage
(variant ``release_eco``) and signed it off, ran the release 1.1 ECO on that
block (variant ``release_eco1``) and signed it off, and then synthesized and
laid out the 8,533 MT/s grade (variants ``release_8533`` and
``release_8533_eco``), wrote its hand-off folder, ran the project's own
checks on it and the sign-off of ``signoff/gully_stag_8533.toml``. Then
``signoff run signoff/gully_stag_8533.toml --release -j 8 --out
build/signoff/release_8533`` judged the grade against the release bars (run
``release1.2r``). The clone's tree was unchanged afterwards, the bump feed
points and the ECO's ``[frozen]`` table included.

Verdicts
--------

``make signoff``::

    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS gully_stag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  frozen       7 of 7 items passed, 194 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS gully_stag_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  frozen       4 of 4 items passed, 108 s
    OPEN  bench        15 of 16 items passed, 295 s
            fail clock/clk_cfg: period_ns is 5.0; the runs applied 4.688 ns [open: ...]
    OPEN  ir           0 of 1 items passed, 721 s
            error run: the workload's power is not known (period/clk_cfg: the workload test=full_load runs clk_cfg at 4.6875 ns, and the mode func signs it off at 5 ns; ...) [open: ...]
    OPEN  power        3 of 4 items passed, 721 s
            fail period/clk_cfg: the workload test=full_load runs clk_cfg at 4.6875 ns, and the mode func signs it off at 5 ns; ... [open: ...]
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF OPEN gully_stag_8533 (not signed off): 28 passed; open: bench, power, ir; not applicable: antenna, rebuilt, levels

``signoff run signoff/gully_stag_8533.toml --release``::

    PASS  frozen       4 of 4 items passed, 154 s
    FAIL  bench        15 of 16 items passed, 449 s
    FAIL  power        3 of 4 items passed, 901 s
    ERROR ir           0 of 1 items passed, 901 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF FAIL gully_stag_8533 (not signed off): 28 passed; failed: bench, power, ir; not applicable: antenna, rebuilt, levels

The release bars allow no open item, so the three open items fail there, and
the run took about 20 minutes.

Releases 1.0 and 1.1 rebuilt to the figures of ``release1.1`` (1.0: setup
+40.1 ps, hold +9.2 ps, 50,330 cells; 1.1: +40.1 ps, +9.3 ps, 50,490 cells),
and the grade to those of run ``g1``, since the flow repeats exactly at a
fixed thread count.

The grade is not signed off. Its three open items are one fault of the
locked release 1.1 testbench, which drives ``clk_cfg`` at five main-clock
periods, 4.6875 ns at the grade (``signoff/pending``, and Gully-STAG
verification, section The 8,533 MT/s grade). Every other check passed.

Own checks
----------

================================ ============ ============ ============
check                            1.0          1.1          grade
================================ ============ ============ ============
floorplan and scan targets       18 of 18     18 of 18     18 of 18
scan shift, 16 chains            pass         pass         pass
reset simulation                 4 of 4       4 of 4       4 of 4, clk
                                                           at 937.5 ps
idle / full load                 2.92%        3.03%        2.86%
snoop-only / full load           14.95%       15.17%       14.11%
SLVT share                       1.0%         1.0%         0.8%
================================ ============ ============ ============

Figures of the grade
--------------------

=============================== ================================
figure                          release1.2, ``gully_stag_8533``
=============================== ================================
setup SS                        +47.2 ps
hold FF                         +10.8 ps
clock skew (SS)                 21.0 ps
port registers off the mean     13.9 ps (limit 46.9 ps)
clock-pin slew (TT)             21.8 ps
placed cells                    50,696
cell area                       7,886.6 um2
die area                        24,583 um2
mutants, all and control        28 of 30, 20 of 20
coverage, lines and branches    99.49%, 99.13%
power at TT, full load          53.94 mW, recall window 55.26 mW (project's report, estimate)
drop at full load               1.23% VDD, 1.17% VSS (project's maps, estimate)
=============================== ================================

The project's power report and drop maps stand in where sign-off takes no
power. Their excerpts are ``release1_2/power_excerpt.txt`` and
``release1_2/ir_excerpt.txt``, and the full-load maps
``release1_2/ir_full_load_VDD.png`` and ``ir_full_load_VSS.png``. The maps
read lower than sign-off's drop (1.0: 1.23% against 2.17% at full load). By
sign-off's own checks with ``clk_cfg`` at the bench's period (``make
grade-power-estimate``, run ``g1``), the grade reads 57.76 mW and 2.26% on
VDD, also an estimate.

``.ci/run`` in a fresh clone of 7b4ef3d with an empty HOME passed in
10 minutes 57 seconds.
