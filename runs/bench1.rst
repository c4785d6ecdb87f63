bench1: the three levels with the register clock at 5 ns
========================================================

The sign-off command judged the routed blocks of all three levels again
after the testbench was changed to run ``clk_cfg`` at its own 5.0 ns,
asynchronous to ``clk`` (commit b6f5b01). The blocks were those of
``make signoff`` at commit 357d079 (variants ``release_eco``,
``release_eco1`` and ``release_8533_eco``), which do not depend on the
bench. Every run had 8 jobs, or 6 and 4 where two ran side by side.

============ =================================================== ======================================
run          configuration and checks                            verdict
============ =================================================== ======================================
``bench1``   grade, every check                                  FAIL, on ``record`` alone
``bench1r``  grade, every check, ``--record``                    PASS
``bench1a``  1.0, design, bench, mutants, coverage, then bench,  every check passes
             gatesim, power, ir, faults, record
``bench1b``  1.1, the same checks                                every check passes
============ =================================================== ======================================

Cause
-----

Release 1.2 judged the grade with the bench of release 1.1, which set the
register clock to five ``clk`` periods, 4.6875 ns at 937.5 ps. Sign-off
failed it (run ``release1.2r``)::

    FAIL  bench        15 of 16 items passed, 449 s
          fail clock/clk_cfg: period_ns is 5.0; the runs applied 4.688 ns
    FAIL  power        3 of 4 items passed, 901 s
          fail period/clk_cfg
    ERROR ir           0 of 1 items passed, 901 s

With the bench of release 1.2.1 the same block gives (run ``bench1``)::

    PASS  bench        16 of 16 items passed, 695 s
          clock/clk: period_ns is 0.9375; the runs applied 0.9375 ns
    PASS  power        4 of 4 items passed, 651 s
          total: 57.76 mW on the run test=full_load, mode func, corner TT
          period/clk_cfg: the workload test=full_load runs clk_cfg at 5 ns, and the mode func signs it off at 5 ns
    PASS  ir           2 of 2 items passed, 737 s
          drop/VDD: 2.2603 % (at most 2.4), 15.8 mV at u_recall_buffer.u_check_bits.u_regfile (74.728, 16.08)
          drop/VSS: 1.4577 % (at most 2.4), 10.2 mV at u_recall_buffer.u_check_bits.u_regfile (74.728, 16.08)
    SIGNOFF FAIL gully_stag_8533 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

``record`` failed because the grade's record had no ``power_mw``, which
release 1.2 could not measure. ``bench1r`` wrote it, and its bench figures,
which moved within their tolerance (``bench_cycles`` 8,341 to 8,347, window
edges by about 2 ns, since the register clock's first edge and the longer
resets moved the start of each run).

Figures
-------

===================================== ============= ============= =============
figure                                1.0           1.1           grade
===================================== ============= ============= =============
full-load power, before               54.26 mW      54.33 mW      none (57.76
                                                                  mW estimate)
full-load power, ``bench1``           54.26 mW      54.33 mW      57.76 mW
drop on VDD, before                   2.17%         2.17%         none (2.26%
                                                                  estimate)
drop on VDD, ``bench1``               2.17%         2.17%         2.26%
mutants, all and control              28/30, 20/20  28/30, 20/20  28/30, 20/20
lines and branches covered            99.48, 99.11% 99.49, 99.13% 99.49, 99.13%
===================================== ============= ============= =============

The register clock carries a few registers and the port, so its start and
its 6.7% longer period at the grade changed the power by less than the
figures' last digit. The drop stayed at 2.26% of the 2.4% allowed, so no
strap of the grid was widened (finding G5). The estimate of release 1.2,
which ran sign-off's power and drop checks with ``clk_cfg`` at 4.6875 ns,
gave the same two figures.

Not run here: the layout checks of 1.0 and 1.1 (their blocks and
configurations did not change since run ``release1.2``), and the project's
own checks, which run in the release run.
