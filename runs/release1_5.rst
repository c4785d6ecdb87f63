release1.5: the release run at commit 4ec0c2f
=============================================

Commit 4ec0c2f was cloned into a new folder with an empty build folder, and
``make signoff SIGNOFF_JOBS=8 SIGNOFF_THREADS=8`` was run there (run
``release1.5``, from 23:13 UTC on 2026-12-24). It rebuilt and signed off
the five levels of release 1.4 as before (release 1.0 with its ECO stage,
the release 1.1 ECO, the grade, the compact block with its spare cells and
its metal-only ECO), and then laid out the low-power level from synthesis
(``release_lp``, ``release_lp_eco``), wrote its hand-off, ran its own checks
and the own power check against the release 1.1 block of the same run, and
signed it off. A fresh clone of aa65997 ran ``.ci/run`` beside it, and the
level's ``--record`` and ``--release`` runs (``lp3r``, ``lp3rel``) ran in the
working tree on the block of run ``lp3``.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS gully_stag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_8533: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_compact: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_compact_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Every one of these five passed ``record`` against its row of
``runs/signoff.csv`` (37 of 37 items each), so no figure moved. The
low-power level was the last step. Its flow, hand-off, own checks and the
own power check against the release 1.1 block of the same run passed, the
last with the figures of run ``lp3`` (13.334, 12.418, 1.897 and 0.463 mW,
74.63%, 73.42%, 73.94% and 90.50% of release 1.1, the work served equal).
The level's sign-off then passed every check but ``record``, which failed
only for want of the row that commit 89fd11e added::

    SIGNOFF FAIL gully_stag_lp (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels


The clone holds no record row for the level, since the row was committed
after 4ec0c2f. Its figures equal those of ``lp3``: setup +76.7 ps, hold +9.3
ps, ``cell_power_mw`` 13.017.

The same level was judged under its own configuration in the working tree,
on the block of run ``lp3``:

* ``lp3r`` (``--record``, commit 4ec0c2f's inputs)::

      SIGNOFF PASS gully_stag_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

* ``lp3rel`` (``--release``, commit 89fd11e, which adds only the row)::

      SIGNOFF PASS gully_stag_lp: 31 passed; not applicable: antenna, rebuilt, levels

Two builds compared
-------------------

``scripts/compare_builds.py`` read each level's published DEF, netlist and
bump file byte for byte, and its GDS with the header dates left out, in the
clone and in the working tree's build. All six were the same::

    compare_builds: PASS, 4 files of build/gully_stag and /work/rel15/build/gully_stag
    compare_builds: PASS, 4 files of build/gully_stag_eco1 and /work/rel15/build/gully_stag_eco1
    compare_builds: PASS, 4 files of build/gully_stag_8533 and /work/rel15/build/gully_stag_8533
    compare_builds: PASS, 4 files of build/gully_stag_compact and /work/rel15/build/gully_stag_compact
    compare_builds: PASS, 4 files of build/gully_stag_compact_eco1 and /work/rel15/build/gully_stag_compact_eco1
    compare_builds: PASS, 4 files of build/gully_stag_lp and /work/rel15/build/gully_stag_lp

The clean clone's low-power block is therefore the block on which
``lp3r`` and ``lp3rel`` passed.

Own checks
----------

================ ====== ====== ====== ======= ========= =========
check            1.0    1.1    grade  compact comp. ECO low-power
================ ====== ====== ====== ======= ========= =========
targets          18/18  18/18  18/18  20/20   20/20     18/18
scan shift       16     16     16     16      16        16
reset simulation 4/4    4/4    4/4    4/4     4/4       4/4
idle ratio       2.92%  3.03%  2.85%  3.47%   3.47%     3.73%
snoop-only ratio 14.95% 15.17% 14.11% 15.66%  15.66%    15.28%
SLVT share       1.0%   1.0%   0.8%   1.2%    1.2%      0.9%
SRAM enables     8/8    8/8    8/8    8/8     8/8       8/8
hand-off files   29     29     29     29      32        29
================ ====== ====== ====== ======= ========= =========

The reset simulation now checks all 2,048 tag entries after the sweep at
every level, and every level passed it. The low-power hand-off holds the
views, the three power reports and the drop maps, with 16 chains of 8,265
flops.

CI
--

``.ci/run`` in a fresh clone of aa65997 (4ec0c2f and documents) with an
empty HOME passed in 1,230 s (20 minutes 30 seconds), while the release run
and the ``lp3r`` sign-off shared the machine.

Not done
--------

No sign-off of the low-power level ran in the clone at a commit that holds
its row. ``git status`` of the clone was not
read after the run.
