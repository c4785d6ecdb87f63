bench2: the bench of release 1.5.1 at every level
=================================================

Release 1.5.1 changes the testbench and no layout input. Commit d47ddc9
makes the snoop-only and idle runs print the work served in their power
windows, and commit 3f17ec8 adds a race to the races run (*Gully-STAG
verification*, section Runs). Both only add lines to
``tb/gully_stag_tb.sv``, and ``eco/bench.patch`` and
``eco/compact_bench.patch`` still apply to it with offsets alone. These runs
judged the new bench on the routed blocks of the working tree, which are
byte for byte those of release run ``release1.5``.

Record runs
-----------

Sign-off's ``record`` check failed on the ten new figures, which no row
held::

    FAIL  record       22 of 23 items passed, 0 s
            fail listed: 10 figures are not in runs/signoff.csv (--record writes them): bench_idle_evictions_per_cycle, ...

``signoff run signoff/LEVEL.toml --only design,bench --record -j 8`` at
commit 3f17ec8 (runs ``bench2r_LEVEL``, one level after the other) wrote the
32 bench figures of each of the six levels. The 22 figures already in the
rows were unchanged, so each row gained the ten new figures alone. The
full-load run is unchanged and still gives ``bench_cycles`` (8,296 at 1.0,
8,341 at the low-power level), and no timing, power or drop figure rests on
the changed runs, so no other figure was renewed.

Function checks
---------------

``signoff run signoff/LEVEL.toml --only
design,bench,coverage,mutants,gatesim,record -j 5`` at the same commit, three
levels side by side (runs ``bench2_LEVEL``), passed at every level::

    PASS  gatesim      24 of 24 items passed, 553 s
    PASS  mutants      2 of 2 items passed, 628 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PARTIAL gully_stag (not signed off): 6 passed; not run: lock, size, ...

============================ ============= ============= ==================
level                        mutants       survivors     lines, branches
============================ ============= ============= ==================
``gully_stag``               28/30, 20/20  3, 22         99.48%, 99.11%
``gully_stag_eco1``          28/30, 20/20  3, 22         99.49%, 99.13%
``gully_stag_8533``          28/30, 20/20  3, 22         99.49%, 99.13%
``gully_stag_compact``       28/30, 20/20  3, 22         99.49%, 99.13%
``gully_stag_compact_eco1``  28/30, 20/20  3, 22         99.49%, 99.13%
``gully_stag_lp``            29/30, 18/20  2, 96, 97     99.49%, 99.15%
============================ ============= ============= ==================

Mutant 111 of the low-power level is caught by the races run, and the other
scores are those of release 1.5. Gate-level runs of the new races run on the
synthesized and the routed netlist passed from three random starts and from
all ones at every level. An earlier mutant check of a low-power copy with
the same code, before two comments were reworded (run ``bench2m``, ``--only
mutants,coverage``), gave the same draw and score, and the failing lines of
mutant 111 that *Gully-STAG verification* quotes in section The low-power
build.

Mutants 96 and 97 were also simulated against the low-power copy with a
scratch harness that records every output port at every ``clk`` edge, over
the twelve runs and the resets run with seeds 2 to 40 (851,461 edges a
copy). No output differed, and the bench passed on both. The result and its
limits are in *Gully-STAG verification*, section Proofs about the
survivors.

Own power check
---------------

``make lp-power-check`` at commit d47ddc9 (run ``pw1``) measured release 1.1
and the low-power level again on the bench with the new figures and passed
with the figures of run ``lp3`` (13.334, 12.418, 1.897 and 0.463 mW). Every
served-work figure was equal on both levels::

    snoop_only        snoops                    0.250        0.250    +0.00%     0.5%
                      fills                     0.000        0.000    +0.000    0.001
    idle              snoops                    0.000        0.000    +0.000    0.001
    lp power check: PASS, build/ownchecks/lp_power/lp/power_report.json against build/ownchecks/lp_power/eco1/power_report.json

It failed on the same reports with the low-power level's snoop-only snoops
set to 0.248 a cycle, and with its idle victims figure removed::

    MISS snoop_only: the low-power level serves 0.248 snoops per cycle against 0.250 for release 1.1, -0.80% (within 0.5%)
    MISS idle: idle_victims_per_cycle only from release 1.1

CI
--

``.ci/run`` in a fresh clone of 03d1914 with an empty HOME, with no other
run on the machine (run ``ci16``), passed in 527 s (8 minutes 47 seconds),
against 1,230 s for the serial ``make check`` of release 1.5. Its steps ran
five at a time at 3 cores each, and pytest (241 tests, the new proofs among
them) took 220 s beside the layouts::

    241 passed in 219.79s (0:03:39)
    check: every step passed

A first trial of the parallel ``make check`` stopped in the stock flow's
makefile, which found no rule for ``2_1_floorplan.sdc`` under the parallel
make. The flow's makefile now runs with one job (commit df9b1f6), and a
second trial at 2 cores passed in 567 s while other runs shared the
machine.

Not run
-------

The whole sign-off of each level with the new bench was not run here: it is
the release run of release 1.5.1, still to be made from a clean clone.
``make proof-lookup-order`` was not run to its time-out of two hours.
