release1.5.2: the release run at commit 478fda6
===============================================

Commit 478fda6 holds every change of release 1.5.2 that the build reads: the
reset mends in the RTL and the low-power patch, the bench with the new reset
checks and its 1.1 patch, the regenerated frozen table and placement digest,
the low-power power check against the relaid 1.1 block, and the record rows
of run ``mend1``. It was cloned into a new folder with an empty build
folder, and ``make signoff SIGNOFF_JOBS=8 SIGNOFF_THREADS=8`` was started
there at 17:38 UTC on 2026-12-25 (run ``release1.5.2``).

How it ran
----------

``make signoff`` runs the levels one after another, and after 1.0 had taken
72 minutes it would not have ended within the session. Once it had passed
the 1.1 level's sign-off, the make process was stopped and ended, and the
rest of its recipe ran by hand in the same clone with the same variables
(``/var/cache`` scripts, not committed):

* ``make signoff-grade`` at 19:07, ``make signoff-compact`` and
  ``make signoff-lp`` at 19:08, after the grade's synthesis, and ``make
  signoff-compact-eco1`` once the compact block was published. Each of these
  copies or reads the 1.1 sources, which ``make eco-src`` rewrites, so each
  was started while no other step read them. The same rewrite happened twice
  while the 1.1 sign-off of the clone was running its mutants; that sign-off
  passed.
* The grade's and the compact block's hand-offs failed at their power
  reports, because every level's report uses the same work folder
  (``build/ownchecks/power_report``) and two ran at once::

    power report: not made: driver _48598_/CON without parasitics is not in the netlist

  The compact ECO's and the low-power level's hand-offs, which were running
  side by side too, were stopped. The four hand-offs then ran one after
  another (``make handoff-8533``, ``handoff-compact``,
  ``handoff-compact-eco1`` and ``handoff-lp``, 19:19 to 19:59), each
  level's own checks and sign-off starting once its hand-off had ended.
  The low-power level's own checks, ``make lp-power-check`` and sign-off
  followed its hand-off.

The ``--release`` runs ran in the working tree on the same blocks (``make
compare-builds`` below): those of 1.0, 1.1 and the grade one after another
from 17:39, and those of the compact levels and the low-power level from
20:31 and 20:46, once the release run had ended its sign-offs or nearly.

Verdicts
--------

Sign-off, each against its row of ``runs/signoff.csv``::

    SIGNOFF PASS gully_stag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_8533: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_compact: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_compact_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_lp: 31 passed; not applicable: antenna, rebuilt, levels

The last sign-off, the low-power level's, ended at 20:35 UTC, 2 hours 57
minutes after the start.

``record`` passed at every level (47 of 47 items, 48 at the low-power
level), so every figure lies within 2% of the rows that run ``mend1`` wrote.

``--release`` in the working tree::

    SIGNOFF PASS gully_stag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_8533: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_compact: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_compact_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_lp: 31 passed; not applicable: antenna, rebuilt, levels

``make compare-builds OTHER_BUILD=`` the clone's build folder read
``final.def``, ``final.gds``, ``synth.v`` and the bump feed points of all six
blocks equal to the working tree's. The clone's ``git status`` was clean
after the run, so the frozen table, the placement digest and the bump feed
points that it wrote again equal the committed ones.

Own checks
----------

================ ====== ====== ====== ======= ========= =========
check            1.0    1.1    grade  compact comp. ECO low-power
================ ====== ====== ====== ======= ========= =========
targets          18/18  18/18  18/18  20/20   20/20     18/18
scan shift       16     16     16     16      16        16
reset simulation 4/4    4/4    4/4    4/4     4/4       4/4
idle ratio       2.86%  2.96%  3.00%  3.64%   3.64%     2.62%
snoop-only ratio 13.96% 14.18% 14.27% 14.85%  14.85%    15.33%
SLVT share       1.5%   1.5%   1.2%   0.6%    0.6%      0.6%
SRAM enables     8/8    8/8    8/8    8/8     8/8       8/8
hand-off files   29     29     29     29      32        29
================ ====== ====== ====== ======= ========= =========

The chains hold 544 or 545 flops on ``clk`` at 1.0 and 546 or 547 at the
other levels, and 62 on ``clk_cfg`` (63 before the mend, which took out one
register port flop). The compact levels keep 27 spare clusters with a worst
reach of 25.0 um, and the compact ECO used ``spare_c04_00_invx2`` and
``spare_c04_08_ao21x1``.

``make lp-power-check``::

    full_load_recall  low-power  13.744 mW   77.41%    85%, 15.18 mW  PASS
    full_load         low-power  12.801 mW   76.73%    85%, 14.37 mW  PASS
    snoop_only        low-power   1.963 mW   82.95%     85%, 2.18 mW  PASS
    idle              low-power   0.335 mW   67.85%   100%, 0.512 mW  PASS
    lp power check: PASS

Release 1.1 read its new hand-off figures to 0.07% and every served figure
was equal between the two levels.
