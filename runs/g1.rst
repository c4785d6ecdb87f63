g1: the 8,533 MT/s grade from synthesis to GDS
==============================================

``make grade-flow GRADE_VARIANT=g1`` synthesized the release 1.1 copy of
``make grade-src`` against ``constraints/gully_stag_8533.func.sdc`` and laid
it out with the flow of release 1.0 unchanged, on 8 threads: the frozen
outline, the same macro places, pins, grid and bumps, and a placement and
clock tree of its own. The routed block (variant ``g1_eco``) was published
as ``build/gully_stag_8533`` and judged by the whole sign-off command (run
``g1``, 8 jobs) and by the project's own checks. It ran with the settings of
commit 1623279 before they were committed.

Before and after
----------------

The starting point is the routed 1.0 block re-timed at 937.5 ps in *Gully-STAG
design review*, section Release 1.2 grade review: 31 endpoints failed, worst
-29.5 ps. The same script and timer (the router's, with the flow's extracted
parasitics, some 7 ps below sign-off) were run on ``g1_eco``. Slacks are in
ps at SS.

========================== ========================= ==========================
group                      1.0 block at 937.5 ps     ``g1`` at 937.5 ps
========================== ========================= ==========================
register to register       -29.5 (replay pick)       +39.1 (SEC-DED stage)
replay pick, G1            -29.5                     +54.9
tag bypass, G2             -14.9 (L1D)               +46.0 (L1D), +51.8 (L1I)
miss readies, G3           -3.7                      +91.6
``snp_`` inputs, G3        +3.6                      +75.6
``l1_`` inputs             +20.2                     +66.9
``l2_`` inputs             +37.3                     +79.4
SEC-DED stage              +13.5                     +43.9
fill check                 +84.4                     +85.0
tag macro read             +311.5                    +286.7 (L1I)
``clk_cfg`` to ``clk``     +156.4                    +114.0
========================== ========================= ==========================

Sign-off read the grade at:

.. code-block:: text

   setup/func/SS  0.047197 ns (at least 0), u_recall_buffer.stage1_data[153]$_DFFE_PP_/QN to u_recall_buffer.uncorrectable_event$_SDFF_PP0_/D
   hold/func/FF   0.010838 ns (at least 0), l1_i_miss_addr[12] to u_replay_tracker.miss_in_line[0][6]$_DFFE_PP_/D
   port_skew/func/SS/clk 0.013922 ns (at most 0.046875), u_tag_side_d.evict_in_set[3]$_DFFE_PP_/CLK at 0.2969, mean 0.283

Cause
-----

The 1.0 block was sized for 1,000 ps, so paths with 30 to 90 ps of slack
there had been left alone by synthesis and repair. Synthesized against
937.5 ps, the cones that the review named were rebuilt for the tighter
clock. Synthesis estimated a miss of 17 ps (SLVT share 6.0% of its cells),
and the layout's repair met the clock. The replay pick, which had one SLVT
cell of 17 on its worst path, now has six of 23, which is the fix that G1
proposed. The tag bypass of G2 passes with LVT cells alone. The block ends
with 419 SLVT cells of 50,696 (0.8%), fewer than 1.0's 1.0%, since the
flow's power recovery takes back what the final slack allows. The later
levers of the plan (clock tree, useful skew, an RTL change) were not needed,
and the skew at the port registers stayed at 13.9 ps.

================================ ============ ============
figure                           1.0          ``g1``
================================ ============ ============
setup SS, sign-off (ps)          +40.1        +47.2
hold FF, sign-off (ps)           +9.2         +10.8
clock skew, SS (ps)              24.6         21.0
port registers off the mean (ps) 14.8         13.9
clock-pin slew (ps)              21.8         21.8
placed cells                     50,330       50,696
cell area (um2)                  7,826.5      7,886.6
SLVT share                       1.0%         0.8%
global route overflow            0            1 edge
router markers                   0            0
================================ ============ ============

Sign-off
--------

Run ``g1`` ended ``SIGNOFF FAIL gully_stag_8533: 27 passed; failed: power,
ir, record; open: bench``. ``record`` had no row for the new level, and was
recorded by run ``g1r`` on the same block. The other three are one fault of
the locked release 1.1 bench, which sets ``cfg_period_ns = 5.0 * period_ns``:

.. code-block:: text

   fail clock/clk_cfg: period_ns is 5.0; the runs applied 4.688 ns
   fail period/clk_cfg: the workload test=full_load runs clk_cfg at 4.6875 ns, and the mode func signs it off at 5 ns; pass the bench that period in power.workload
   error run: the workload's power is not known (period/clk_cfg: ...)

The bench has no plusarg for the register clock, so sign-off takes no power
for the grade and computes no drop. The three items are in
``signoff/pending``. The project's power report and drop maps at the grade's
clock stand in (``make handoff-8533``): full load 53.94 mW and recall window
55.26 mW at TT, and a worst drop of 10.79 mV on VDD (1.54% of the supply at
1.25 times full load, 1.23% at full load) and 10.26 mV on VSS, against 1.54%
and 1.39% for 1.0 with the same method. Those maps read lower than sign-off
(1.0: 2.17% at full load), for the reasons in run ``release3``.

``make grade-power-estimate`` ran sign-off's power and drop checks on the
same block with ``clk_cfg`` at 4.6875 ns in both the design file and the
constraints, as the bench drives it. That is an estimate, not a sign-off:

.. code-block:: text

   power total 57.76 mW on the run test=full_load, mode func, corner TT
   ir drop/VDD 2.2603 % (at most 2.4), 15.8 mV at u_recall_buffer.u_check_bits.u_regfile (74.728, 16.08)
   ir drop/VSS 1.4577 % (at most 2.4), 10.2 mV at u_recall_buffer.u_check_bits.u_regfile (74.728, 16.08)

The register clock, 6.7% faster than its 5 ns, is the only difference from
the grade's own configuration, and its domain (the register port's front
end, 63 flops) is a small part of the block.

An earlier bench run of the grade, at the design file's default precision of
1 ps, also failed ``+test=errors`` with ``bench error: two writes met the
stream 2 and 3 cycles after their requests``. At 1 ps the half periods of
468.75 and 2,343.75 ps were rounded, so the two clocks ran at 938 and
4,688 ps, out of the ratio of five that the bench keeps, and the register
port's crossing took a different number of cycles from one write to the
next. The grade's design file sets the bench's precision to 1 fs, and the
run passes.

Own checks on ``g1``: targets 18 of 18, scan shift through 16 chains, reset
simulation 4 of 4 (still with a 1 ns clock, before the simulation took the
design file's period), idle 2.86% and snoop-only 14.11% of full load, SLVT 0.8%.
The bump feed points equal those of 1.0 (``cmp`` in ``make grade-flow``),
and sign-off's ``frozen`` found no change of ports, pins, pin order or
outline against the 1.0 routed DEF.

.. image:: g1/layout.png
