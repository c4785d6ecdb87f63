mend1: every level laid out again with the reset mends
======================================================

Two reset faults in the RTL that all levels share were mended at commit
569034c: the unit gates (and the low-power level's sweep gate) now open from
the assertion of the synchronized reset, and the register port disarms only
a request that is high at the first ``clk_cfg`` edge of its reset. The bench
gained the checks that find both faults (commit 2273d97). Run ``mend1`` laid
every level out again in the working tree from those commits and signed
each off with ``--record``.

Tests before the mend
---------------------

On the RTL of release 1.5.1 (commit 7fabf19), with the new bench, in the
simulator:

=========================================== ===========================================
run                                         result
=========================================== ===========================================
resets, zero start                          ``register write raised after edge 1 of a
                                            register port reset not acknowledged in 100
                                            edges``, and the same after edges 2 and 3;
                                            the write raised after edge 4 and the one
                                            high at the first edge behave as specified
idle, unknown start (four states)           pass, since an unknown gated clock still
                                            gives edges that reset the units
idle, random starts, seeds 1 to 8           6 of 8 fail at edge 1, for example
                                            ``l2_rcl_valid high during reset or sweep``,
                                            ``snp_rsp_valid``, ``l2_vic_done_valid``,
                                            ``l1_i_fill_cancel`` and readies
=========================================== ===========================================

The random starts first failed on the mended RTL too, with readies high at
edge 1: the bench drove ``rst_n`` low from time 0, so a flop with an
asynchronous reset that started at 1 saw no falling edge and cleared only at
the first ``clk`` edge. Both resets now assert at 0.1 ns. On the mended RTL
the resets run and all nine starts of every level's idle run pass.

Layout
------

``make flow-all`` (1.0), ``eco-synth``, ``eco-flow`` and ``eco-publish``
(1.1 on the new 1.0 block), ``grade-flow``, ``compact-flow`` with
``compact-digest`` and ``compact-eco-flow`` and ``lp-flow`` ran with
``FLOW_THREADS=8`` and the release variant names, two at a time. The first
``eco-src`` failed: the 1.1 bench patch no longer applied after the new
resets case, so the patch was moved to the new context. ``make eco-frozen``
and ``make compact-digest`` rewrote the 1.1 ECO's frozen table and the
compact base's digest (commit 9acc434). No constraint, floorplan or flow
setting changed.

The 1.1 ECO added 233 cells, removed 85, resized and moved none and routed
404 nets again by its own count. The compact ECO took the spares
``spare_c04_08_ao21x1`` and ``spare_c04_00_invx2`` of cluster 4 and routed 6
nets again, and its layer XOR found only metal and via layers changed (8 of
46).

Sign-off
--------

Each level ran ``signoff run ... --record -j 6`` or ``-j 8``, at most two at
a time, the levels other than 1.0 in worktrees of commit 9acc434 that share
the build folder. The rows were merged into ``runs/signoff.csv`` (commit
478fda6). Every level gave ``SIGNOFF PASS``, 29 passed at 1.0 and 30 at the
others, with ``record`` not applicable since it wrote the row.

========================== ========= ========= ========= ========= ========= =========
figure                     1.0       1.1       grade     compact   comp. ECO low-power
========================== ========= ========= ========= ========= ========= =========
setup at SS, 1.5.1         +40.1 ps  +40.1 ps  +47.2 ps  +74.0 ps  +74.0 ps  +76.7 ps
setup at SS, mend1         +86.6 ps  +87.4 ps  +62.7 ps  +60.3 ps  +60.3 ps  +48.8 ps
hold at FF, 1.5.1          +9.2 ps   +9.3 ps   +10.8 ps  +7.3 ps   +7.3 ps   +9.3 ps
hold at FF, mend1          +10.3 ps  +9.3 ps   +10.6 ps  +9.7 ps   +9.7 ps   +11.0 ps
full-load power, mend1     54.15 mW  54.22 mW  57.80 mW  54.21 mW  54.21 mW  50.19 mW
drop on VDD, 1.5.1         2.17%     2.17%     2.26%     2.25%     2.25%     2.07%
drop on VDD, mend1         2.13%     2.13%     2.26%     2.25%     2.25%     2.06%
placed cells, mend1        49,921    50,069    51,041    50,878    50,878    49,491
mutants, mend1             28/30,    28/30,    28/30,    28/30,    28/30,    29/30,
                           20/20     20/20     20/20     20/20     20/20     18/20
========================== ========= ========= ========= ========= ========= =========

Sign-off counts 571 nets rerouted and 233 cells added at the 1.1 ECO (bounds
740 and 310) and 6 nets at the compact ECO (bound 12). The low-power level's
standard-cell power in the recall window is 13.44 mW (goal at most
15.18 mW, 13.02 mW at 1.5.1). Every bench figure equals release 1.5.1's.
The same survivors remain (3 and 22 at the five older levels, 2, 96 and 97
at the low-power level).

Own checks
----------

On the 1.0 block the floorplan and scan targets, the scan shift through 16
chains, the reset simulation (4 of 4), the power ratios (idle 2.86%,
snoop-only 13.96%), the SLVT share (1.5%) and the SRAM-enable test (8 of 8)
passed. The own checks of the other levels ran in the release run.

``make lp-power-check`` failed at first::

    MISS full_load: release 1.1 reads 16.683 mW, -1.37% from its hand-off 16.914 mW (within 1%)
    MISS snoop_only: release 1.1 reads 2.366 mW, -7.79% from its hand-off 2.566 mW (within 1%)
    MISS idle: release 1.1 reads 0.494 mW, -3.45% from its hand-off 0.512 mW (within 1%)

The table in ``scripts/lp_power_check.py`` held release 1.1's old hand-off
figures, and the relaid 1.1 block draws less. ``make handoff-eco`` gave the
new hand-off figures (17.755, 16.683, 2.366 and 0.494 mW), which the table
now holds, with the plan's bounds unchanged (commit 81e147b). The check then
passed: the low-power level draws 77.41%, 76.73%, 82.95% and 67.85% of
release 1.1 in the recall, full-load, snoop-only and idle windows, with
every served figure equal.
