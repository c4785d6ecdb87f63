release1.2.1: the release run at commit 1badf2c
================================================

Commit 1badf2c was cloned into a new folder with an empty build folder, and
``make signoff`` was run there at 8 threads and 8 jobs (run ``release1.2.1``,
115 minutes). It rebuilt release 1.0 from synthesis to GDS with its ECO stage
(variant ``release_eco``) and signed it off, ran the release 1.1 ECO on that
block (variant ``release_eco1``) and signed it off, and then synthesized and
laid out the 8,533 MT/s grade (variants ``release_8533`` and
``release_8533_eco``), wrote its hand-off folder, ran the project's own
checks on it and the sign-off of ``signoff/gully_stag_8533.toml``. Then
``signoff run signoff/gully_stag_8533.toml --release -j 8 --out
build/signoff/release_8533`` judged the grade against the release bars (run
``release1.2.1r``). The clone's tree was unchanged afterwards, the bump feed
points and the ECO's ``[frozen]`` table included.

This is the first release run with the testbench that runs ``clk_cfg`` at
its own 5.0 ns (*Gully-STAG verification*, section Register clock). The
layout scripts did not change since release 1.2, and every block rebuilt to
the same figures.

Verdicts
--------

``make signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS gully_stag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  frozen       7 of 7 items passed, 171 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS gully_stag_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  frozen       4 of 4 items passed, 128 s
    PASS  bench        16 of 16 items passed, 568 s
    PASS  power        4 of 4 items passed, 752 s
    PASS  ir           2 of 2 items passed, 1054 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS gully_stag_8533: 31 passed; not applicable: antenna, rebuilt, levels

``signoff run signoff/gully_stag_8533.toml --release``::

    PASS  frozen       4 of 4 items passed, 159 s
    PASS  bench        16 of 16 items passed, 685 s
    PASS  power        4 of 4 items passed, 787 s
    PASS  ir           2 of 2 items passed, 1181 s
    PASS  mutants      2 of 2 items passed, 1253 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS gully_stag_8533: 31 passed; not applicable: antenna, rebuilt, levels

The release bars allow no open item, and the run took 24 minutes.

The three items of the grade, before (run ``release1.2``, bench of release
1.1) and after:

=================== ============================================= ==============================================
item                release1.2                                    release1.2.1
=================== ============================================= ==============================================
``bench``           OPEN, 15 of 16: ``clock/clk_cfg`` period_ns   PASS, 16 of 16: the runs applied 5 ns
                    is 5.0; the runs applied 4.688 ns
``power``           OPEN, 3 of 4: ``period/clk_cfg``, the         PASS, 4 of 4: 57.76 mW on the run
                    workload runs clk_cfg at 4.6875 ns            test=full_load, mode func, corner TT
``ir``              OPEN, 0 of 1: the workload's power is not     PASS, 2 of 2: VDD 2.2603% (at most 2.4),
                    known                                         VSS 1.4577%, at the check-bit register file
=================== ============================================= ==============================================

Own checks
----------

================================ ============ ============ ============
check                            1.0          1.1          grade
================================ ============ ============ ============
floorplan and scan targets       18 of 18     18 of 18     18 of 18
scan shift, 16 chains            pass         pass         pass
reset simulation                 4 of 4       4 of 4       4 of 4, at
                                                           937.5 ps, 1 fs
idle / full load                 2.92%        3.03%        2.85%
snoop-only / full load           14.95%       15.17%       14.11%
SLVT share                       1.0%         1.0%         0.8%
SRAM-enable test, 8 cases        8 of 8       8 of 8       8 of 8, at
                                                           937.5 ps, 1 fs
================================ ============ ============ ============

The grade's idle ratio moved from 2.86% to 2.85% because its power runs now
simulate at 1 fs and its ``clk`` at 937.5 ps, where release 1.2 ran them at
1 ps with a 938 ps clock.

Figures of the grade
--------------------

=============================== ================================
figure                          release1.2.1, ``gully_stag_8533``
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
power, sign-off                 57.76 mW over the recall window (estimate)
drop, sign-off                  2.26% VDD, 1.46% VSS (estimate)
power, project's report         53.97 mW full load, 55.28 mW recall window (estimate)
drop, project's maps            1.23% VDD, 1.17% VSS at full load (estimate)
=============================== ================================

The excerpts of the grade's hand-off power reports and drop tables are
``release1_2_1/power_excerpt.txt`` and ``release1_2_1/ir_excerpt.txt``, and
the full-load maps ``release1_2_1/ir_full_load_VDD.png`` and
``ir_full_load_VSS.png``. The project's maps read lower than sign-off's drop,
as they do for 1.0 (1.23% against 2.17%).

``.ci/run`` in a fresh clone of a75f1fd, which differs from 1badf2c only in
``runs/``, with an empty HOME passed in 12 minutes 58 seconds.

Not run in this release: ``make bench-faults`` (run on b6f5b01's bench, 12
of 12 copies caught), ``make model`` and the mutant survivors' own proof
(``tests/test_queue_slot_proof.py`` runs in pytest).
