Runs
====

Each row is one run of the flow from synthesis through placement, or on from
a placement. Slack is that of the functional mode, with scan flops, clock
gates, 5% derates and the clock uncertainty in: setup at the slow corner and
hold at the fast one. At placement the clocks are ideal and hold is not yet
repaired; after the tree they propagate, and routed runs are timed on
extracted wires. Overflow counts the gcell edges over the reserved capacity,
after a trial global route up to the tree and after the last global route of
a routed run, with the placer's final overflow in parentheses. DRC is the
detailed router's count of markers left. Area is the standard-cell area
without taps, fill and decaps, with the utilization of cells, taps and macros
over the core.

========= ============= ============== ============== ============== ============= ======== =====================
run       commit        stage reached  WNS (ps)       TNS (ps)       hold (ps)     DRC      area
========= ============= ============== ============== ============== ============= ======== =====================
place1    7f07f76       placement      -21.6          -260.1         -5.5          not run  6,964.9 um2, 58.1%
place2    5834f84       placement      -3.1           -3.1           -6.1          not run  6,903.7 um2, 58.1%
place3    31cd375       placement      15.4           0.0            -6.7          not run  6,902.5 um2, 58.2%
cts3      78e92ec       clock tree     41.8           0.0            14.8          not run  7,368.5 um2, 60.3%
place4    be1d8f7       placement      3.8            0.0            -10.2         not run  6,806.1 um2, 58.5%
cts4      be1d8f7       clock tree     26.6           0.0            15.0          not run  7,421.5 um2, 61.2%
route1    728d4e8       GDS            68.9           0.0            7.5           5        7,827.5 um2, 61.6%
route2    728d4e8       GDS            96.4           0.0            -4.9          0        7,697.1 um2, 61.0%
route3    9329bb4       GDS            93.7           0.0            -2.5          0        7,709.5 um2, 61.0%
eco3      9329bb4       ECO, GDS       93.7           0.0            5.1           0        7,712.7 um2, 61.1%
route4    0f0b15e       GDS            74.2           0.0            -3.0          0        7,720.6 um2, 61.1%
eco4      0f0b15e       ECO, GDS       74.2           0.0            5.1           0        7,722.4 um2, 61.1%
route5    0f0b15e       GDS            74.2           0.0            -3.0          0        7,720.6 um2, 61.1%
route6    3b4e6cd       GDS            78.4           0.0            2.5           0        7,720.4 um2, 61.1%
route7    3b4e6cd       GDS            60.4           0.0            1.5           0        7,717.9 um2, 61.1%
route7e   3b4e6cd       ECO, GDS       60.4           0.0            4.2           0        7,719.0 um2, 61.1%
route8    a98f9ff       GDS            72.5           0.0            1.6           0        7,725.5 um2, 61.1%
route9    0ec029d       GDS            72.5           0.0            1.6           0        7,725.5 um2, 61.1%
route9e   0ec029d       ECO, GDS       72.5           0.0            5.1           0        7,726.2 um2, 61.1%
route10   0ec029d       GDS            45.5           0.0            -2.1          0        7,757.3 um2, 61.1%
route10e  a06308b       ECO, GDS       45.5           0.0            5.1           0        7,766.7 um2, 61.2%
signoff2  e6b3457       sign-off PASS  51.6           0.0            4.1           0        7,766.7 um2, 61.2%
release1  f751e7e       sign-off PASS  51.6           0.0            4.1           0        7,766.7 um2, 61.2%
release2  8a9aee3       sign-off, FAIL 20.7           0.0            4.5           0        7,740.2 um2, 61.1%
record2   8a9aee3       sign-off PASS  20.7           0.0            4.5           0        7,740.2 um2, 61.1%
rtl0      bb237e7       ECO, GDS       21.5           0.0            5.1           0        7,740.2 um2, 61.1%
rtl2      11fddc8       ECO, GDS       34.3           0.0            5.2           0        7,746.4 um2, 61.2%
base      a0f6615       ECO, GDS       20.7           0.0            4.5           0        7,740.2 um2, 61.1%
hold12    9a42ea5       ECO, GDS       35.3           0.0            9.6           0        7,836.4 um2, 61.5%
release3  a678422       sign-off, FAIL 40.1           0.0            9.2           0        7,826.5 um2, 61.5%
record3   a678422       sign-off PASS  40.1           0.0            9.2           0        7,826.5 um2, 61.5%
rel1.0    2abda9a       sign-off PASS  40.1           0.0            9.2           0        7,826.5 um2, 61.5%
rel1.0r   2abda9a       release PASS   40.1           0.0            9.2           0        7,826.5 um2, 61.5%
eco1a     023829d       ECO, sign-off  40.1           0.0            6.4           0        7,850.2 um2, 61.6%
eco1b     6da8110       ECO, sign-off  40.1           0.0            9.1           0        7,850.9 um2, 61.6%
eco1c     166ee49       ECO, timing    40.1           0.0            9.2           0        not read
eco1      4076792       ECO, timing    40.1           0.0            9.3           0        not read
rel1.1    4076792       sign-off PASS  40.1           0.0            9.3           0        7,848.7 um2, 61.6%
rel1.1r   4076792       release PASS   40.1           0.0            9.3           0        7,848.7 um2, 61.6%
g1        1623279       sign-off, FAIL 47.2           0.0            10.8          0        7,886.6 um2, 61.8%
g1r       1623279       sign-off OPEN  47.2           0.0            10.8          0        7,886.6 um2, 61.8%
rel1.2    7b4ef3d       sign-off OPEN  47.2           0.0            10.8          0        7,886.6 um2, 61.8%
rel1.2r   7b4ef3d       release FAIL   47.2           0.0            10.8          0        7,886.6 um2, 61.8%
bench1    b6f5b01       sign-off, FAIL 47.2           0.0            10.8          0        7,886.6 um2, 61.8%
bench1r   b6f5b01       sign-off PASS  47.2           0.0            10.8          0        7,886.6 um2, 61.8%
rel1.2.1  1badf2c       sign-off PASS  47.2           0.0            10.8          0        7,886.6 um2, 61.8%
rel1.2.1r 1badf2c       release PASS   47.2           0.0            10.8          0        7,886.6 um2, 61.8%
c1p       bb36a8f       placement      83.1           0.0            -7.6          not run  7,059.9 um2, 68.4%
c1        99f6849       sign-off, FAIL 67.6           0.0            9.3           0        7,826.0 um2, 72.3%
c1r       99f6849       sign-off PASS  67.6           0.0            9.3           0        7,826.0 um2, 72.3%
rel1.3    4ad9b7f       sign-off PASS  67.6           0.0            9.3           0        7,826.0 um2, 72.3%
rel1.3r   4ad9b7f       release PASS   67.6           0.0            9.3           0        7,826.0 um2, 72.3%
s1        c9ed4d3       sign-off PASS  74.0           0.0            7.3           0        7,882.6 um2, 72.6%
s1rel     566ed24       release PASS   74.0           0.0            7.3           0        7,882.6 um2, 72.6%
e1        c9ed4d3       ECO, sign-off, 74.0           0.0            7.3           0        7,882.6 um2, 72.6%
                        FAIL
e1r       566ed24       sign-off PASS  74.0           0.0            7.3           0        7,882.6 um2, 72.6%
e1rel     566ed24       release PASS   74.0           0.0            7.3           0        7,882.6 um2, 72.6%
rel1.4    1125f88       sign-off PASS  74.0           0.0            7.3           0        7,882.6 um2, 72.6%
rel1.4r   1125f88       release PASS   74.0           0.0            7.3           0        7,882.6 um2, 72.6%
rel1.4re  1125f88       release PASS   74.0           0.0            7.3           0        7,882.6 um2, 72.6%
lp2       186475f       sign-off, part 44.7           0.0            9.5           0        7,324.6 um2, 59.3%
lp3       a1a2c01       sign-off, FAIL 76.7           0.0            9.3           0        7,282.1 um2, 59.2%
lp3r      4ec0c2f       sign-off PASS  76.7           0.0            9.3           0        7,282.1 um2, 59.2%
lp3rel    89fd11e       release PASS   76.7           0.0            9.3           0        7,282.1 um2, 59.2%
rel1.5    4ec0c2f       sign-off PASS  74.0           0.0            7.3           0        7,882.6 um2, 72.6%
rel1.5.1  81dab05       sign-off PASS  76.7           0.0            9.3           0        7,282.1 um2, 59.2%
rel1.5.1e 81dab05       release PASS   40.1           0.0            9.3           0        7,848.7 um2, 61.6%
rel1.5.1l 81dab05       release PASS   76.7           0.0            9.3           0        7,282.1 um2, 59.2%
mend1     9acc434       sign-off PASS  86.6           0.0            10.3          0        7,848.0 um2, 61.6%
mend1e    9acc434       sign-off PASS  87.4           0.0            9.3           0        7,869.4 um2, 61.7%
mend1g    9acc434       sign-off PASS  62.7           0.0            10.6          0        7,893.4 um2, 61.8%
mend1c    9acc434       sign-off PASS  60.3           0.0            9.7           0        7,873.5 um2, 72.5%
mend1ce   9acc434       sign-off PASS  60.3           0.0            9.7           0        7,873.5 um2, 72.5%
mend1l    9acc434       sign-off PASS  48.8           0.0            11.0          0        7,374.2 um2, 59.6%
rel1.5.2  478fda6       sign-off PASS  48.8           0.0            11.0          0        7,374.2 um2, 59.6%
rel1.5.2r 478fda6       release PASS   86.6           0.0            10.3          0        7,848.0 um2, 61.6%
rel1.5.2e 478fda6       release PASS   87.4           0.0            9.3           0        7,869.4 um2, 61.7%
rel1.5.2g 478fda6       release PASS   62.7           0.0            10.6          0        7,893.4 um2, 61.8%
rel1.5.2c 478fda6       release PASS   60.3           0.0            9.7           0        7,873.5 um2, 72.5%
rel1.5.2m 478fda6       release PASS   60.3           0.0            9.7           0        7,873.5 um2, 72.5%
rel1.5.2l 478fda6       release PASS   48.8           0.0            11.0          0        7,374.2 um2, 59.6%
========= ============= ============== ============== ============== ============= ======== =====================

========= ===================== ======================= ============
run       overflow              outline (die, um)       SLVT share
========= ===================== ======================= ============
place1    17 edges (0.0999)     128.574 x 190.080       5.6%
place2    30 edges (0.0991)     128.142 x 190.080       4.5%
place3    49 edges (0.0989)     127.764 x 190.080       5.1%
cts3      46 edges              127.764 x 190.080       1.3%
place4    29 edges (0.0985)     127.872 x 187.920       6.0%
cts4      35 edges              127.872 x 187.920       5.3%
route1    11 edges              129.222 x 190.080       1.2%
route2    7 edges               129.222 x 190.080       2.0%
route3    0                     129.222 x 190.080       1.8%
eco3      0                     129.222 x 190.080       1.8%
route4    0                     129.222 x 190.080       1.0%
eco4      0                     129.222 x 190.080       1.0%
route5    0                     129.222 x 190.080       1.0%
route6    1 edge                129.222 x 190.080       1.6%
route7    0                     129.222 x 190.080       1.6%
route7e   0                     129.222 x 190.080       1.6%
route8    0                     129.222 x 190.080       1.3%
route9    0                     129.222 x 190.080       1.3%
route9e   0                     129.222 x 190.080       1.3%
route10   1 edge                129.438 x 190.080       1.1%
route10e  1 edge                129.438 x 190.080       1.1%
rtl0      0                     129.330 x 190.080       0.8%
rtl2      0                     129.330 x 190.080       1.0%
base      0                     129.330 x 190.080       not read
hold12    0                     129.330 x 190.080       not read
release3  0                     129.330 x 190.080       1.0%
rel1.0    0                     129.330 x 190.080       1.0%
eco1a     not reported          129.330 x 190.080       not read
eco1b     not reported          129.330 x 190.080       1.0%
eco1c     not reported          129.330 x 190.080       not read
eco1      not reported          129.330 x 190.080       not read
rel1.1    not reported          129.330 x 190.080       1.0%
rel1.1r   not reported          129.330 x 190.080       1.0%
g1        1 edge                129.330 x 190.080       0.8%
g1r       1 edge                129.330 x 190.080       0.8%
rel1.2    1 edge                129.330 x 190.080       0.8%
rel1.2r   1 edge                129.330 x 190.080       0.8%
bench1    1 edge                129.330 x 190.080       0.8%
bench1r   1 edge                129.330 x 190.080       0.8%
rel1.2.1  1 edge                129.330 x 190.080       0.8%
rel1.2.1r 1 edge                129.330 x 190.080       0.8%
c1p       86 edges (0.0983)     120.000 x 175.000       2.9%
c1        1 edge                120.000 x 175.000       1.8%
c1r       1 edge                120.000 x 175.000       1.8%
rel1.3    1 edge                120.000 x 175.000       1.8%
rel1.3r   1 edge                120.000 x 175.000       1.8%
s1        1 edge                120.000 x 175.000       1.2%
s1rel     1 edge                120.000 x 175.000       1.2%
e1        1 edge (base)         120.000 x 175.000       1.2%
e1r       1 edge (base)         120.000 x 175.000       1.2%
e1rel     1 edge (base)         120.000 x 175.000       1.2%
rel1.4    1 edge (base)         120.000 x 175.000       1.2%
rel1.4r   1 edge                120.000 x 175.000       1.2%
rel1.4re  1 edge (base)         120.000 x 175.000       1.2%
lp2       3 edges               129.330 x 190.080       0.9%
lp3       3 edges               129.330 x 190.080       0.9%
lp3r      3 edges               129.330 x 190.080       0.9%
lp3rel    3 edges               129.330 x 190.080       0.9%
rel1.5    1 edge (base)         120.000 x 175.000       1.2%
rel1.5.1  3 edges               129.330 x 190.080       0.9%
rel1.5.1e not reported          129.330 x 190.080       1.0%
rel1.5.1l 3 edges               129.330 x 190.080       0.9%
mend1     1 edge                129.330 x 190.080       1.5%
mend1e    1 edge (base)         129.330 x 190.080       1.5%
mend1g    1 edge                129.330 x 190.080       1.2%
mend1c    1 edge                120.000 x 175.000       0.6%
mend1ce   1 edge (base)         120.000 x 175.000       0.6%
mend1l    1 edge                129.330 x 190.080       0.6%
rel1.5.2  1 edge                129.330 x 190.080       0.6%
rel1.5.2r 1 edge                129.330 x 190.080       1.5%
rel1.5.2e 1 edge (base)         129.330 x 190.080       1.5%
rel1.5.2g 1 edge                129.330 x 190.080       1.2%
rel1.5.2c 1 edge                120.000 x 175.000       0.6%
rel1.5.2m 1 edge (base)         120.000 x 175.000       0.6%
rel1.5.2l 1 edge                129.330 x 190.080       0.6%
========= ===================== ======================= ============

``signoff1``, ``signoff2`` and ``release1`` are whole runs of the sign-off command:
``signoff1`` on the placed design of variant ``lead1``, with no routed layout
(its figures are in its record), and ``signoff2`` on ``route10_eco``, timed by
the sign-off's own extraction, whose hold figure is at the fast corner.
``release1`` and ``release2`` are ``make signoff``, which rebuilds the block
from synthesis; ``release2`` failed only its record check, and ``record2``
(``release2_record``) is the sign-off of the same block with ``--record``.
``rtl0`` is the frozen RTL built again, and ``rtl2`` the RTL whose line
registers were recoded under closure review finding C3, each with its ECO stage
(the variants ``rtl0_eco`` and ``rtl2_eco``). Their record is ``rtl2``, which
also covers ``rtl1``, the victim engine recoded alone.

``base`` is the frozen RTL rebuilt on the frozen outline, and ``hold12`` the
same with a hold margin of 12 ps; both were timed by the sign-off's timing or
slack group on their ECO variants, and ``hold12`` records both.
``release3`` is ``make signoff`` on the closed design, which failed only its
record check, and ``record3`` (``release3_record``) is the sign-off of the
same block with ``--record``; ``release3`` records both.

``rel1.0`` (``release1.0``) is ``make signoff`` from a clean clone of commit
2abda9a with an empty build folder, and ``rel1.0r`` (``release1.0r``) the
sign-off of its block with ``--release``; their record is ``release1_0``.

``eco1a`` to ``eco1`` are the release 1.1 ECO on the routed block of
``release_eco`` (the 1.0 block), each published and judged by the sign-off
command: ``eco1a`` and ``eco1b``
by the whole command, ``eco1b`` with ``--record`` (``eco1r``), and ``eco1c``
and ``eco1`` by its ``slack``, ``clocks`` and ``frozen`` checks. The ECO's
incremental global route reports no overflow figure, and the detailed router
left no marker. Their record is ``eco1``.
``rel1.1`` (``release1.1``) is ``make signoff`` from a clean clone of commit
4076792, which rebuilt 1.0 and then the ECO, and ``rel1.1r``
(``release1.1r``) the sign-off of the 1.1 block with ``--release``; the
figures in these two rows are those of the 1.1 block, and their record is
``release1_1``.

``g1`` is the 8,533 MT/s grade, the release 1.1 copy synthesized and laid
out at 937.5 ps by ``make grade-flow`` (variant ``g1``, published from
``g1_eco``) and judged by the whole sign-off command of
``signoff/gully_stag_8533.toml``; it failed ``record``, which had no row for
the level, and power, bench and drop, on one fault of the locked bench.
``g1r`` is the sign-off of the same block with ``--record``, open on that
fault alone. ``make grade-power-estimate`` on the same block gave sign-off's
power and drop with ``clk_cfg`` at the bench's period, as an estimate. Their
record is ``g1``. Figures of the grade rows are those of the
``gully_stag_8533`` block.

``rel1.2`` (``release1.2``) is ``make signoff`` from a clean clone of
commit 7b4ef3d, which rebuilt and signed off 1.0 and 1.1 (both PASS) and
built the grade, and ``rel1.2r`` (``release1.2r``) the sign-off of the grade
with ``--release``, where the open items fail. The figures in these two rows
are those of the grade, and their record is ``release1_2``.

``bench1`` is the sign-off of the grade's block of ``make signoff`` at
357d079 after the testbench was changed to run ``clk_cfg`` at 5 ns (commit
b6f5b01), which passed bench, power and drop and failed only ``record``,
which had no power figure for the grade. ``bench1r`` is the same with
``--record``. ``bench1a`` and ``bench1b`` ran the function, power, drop and
fault checks of 1.0 and 1.1 on their blocks with the same bench, all passing,
and have no row because they timed nothing. Their record is ``bench1``.

``rel1.2.1`` (``release1.2.1``) is ``make signoff`` from a clean clone of
commit 1badf2c, the first with the register clock at 5 ns, which rebuilt and
signed off all three levels, and ``rel1.2.1r`` (``release1.2.1r``) the
sign-off of the grade with ``--release``. The figures in these two rows are
those of the grade, and their record is ``release1_2_1``.

``c1p``, ``c1`` and ``c1r`` are the first layout of the compact block
``gully_stag_compact`` in its slot of 120 x 175 um: ``c1p`` its placement,
judged by ``make flow-place-report`` on the variant ``c1``, ``c1`` the same
placement taken to GDS and judged by the whole sign-off command, which failed
only ``record`` because the level had no recorded row yet, and ``c1r`` the
same block signed off with ``--record``. The routed rows' figures are those
of the sign-off, and their record is ``c1``.

``rel1.3`` (``release1.3``) is ``make signoff`` from a clean clone of
commit 4ad9b7f, which rebuilt and signed off all four levels, and
``rel1.3r`` (``release1.3r``) the sign-off of the compact block with
``--release``. The figures in these two rows are those of the compact block,
and their record is ``release1_3``.

``mix1`` rebuilt the frozen RTL with ``make flow-all FLOW_VARIANT=mix`` only to
measure the power of the two full-load windows, and has no row above.

Each run has a record of its own in this folder, named after it, with the
cause and the fix behind it; ``cts5`` holds the trials of the tree on the
``place4`` placement, ``route3`` also covers ``eco3``, ``route4`` covers
``eco4``, and ``route6`` covers ``route5`` to ``route7`` and the ECO of
``route7`` (``route7e``, the variant ``route7_eco``), and ``route8`` covers
``route9`` and its ECO (``route9e``, the variant ``route9_eco``).
``route10`` and its ECO (``route10e``, the variant ``route10_eco``) are the
published block, built from the RTL of commit 9c29256. ``route6`` ran with the gap of commit 3b4e6cd before that
commit added the M6 reserve, and ``route8`` with the straps of a98f9ff before
it was committed. Up to ``cts4`` the figures come from ``make flow-place-report`` and
``make flow-place-check``, and every run passed the placement check in both
modes and the early sign-off check on its DEF. Routed runs take theirs from
``make flow-report``. For ``route1`` and ``route2`` the commit is that of the
RTL, since they ran with the flow's settings of their record before those
were committed; ``route3`` and ``route4`` ran from their commits.

``s1`` is the compact block laid out again with 27 spare-cell clusters for
release 1.4, judged by the whole sign-off, which passed with its figures
within the record of ``c1``. ``s1rel`` is the ``--release`` run on the same
block. ``e1`` is the metal-only ECO of STATUS bit 31 on the routed ``s1``
block, whose sign-off failed only ``record`` because the level had no row
yet, ``e1r`` the ``--record`` run on it, which wrote the level's row of
``runs/signoff.csv``, and ``e1rel`` the ``--release`` run. Their records are
``s1`` and ``e1``.

``rel1.4`` (``release1.4``) is ``make signoff`` from a clean clone of
commit 1125f88, which rebuilt and signed off all five levels, ``rel1.4r``
(``release1.4r``) the sign-off of the compact block with ``--release`` and
``rel1.4re`` (``release1.4re``) that of the compact ECO block. The figures in
these rows are those of the compact ECO block (``rel1.4r``: the compact
block), which equal those of ``s1`` and ``e1``, and their record is
``release1_4``.

``lp0`` is the census of where release 1.1's power goes, from its sign-off
run in ``release1.4`` and the hand-off power report, and ``lp1`` the clock
tree trials on one placement of the 1.1 function, judged by the power
estimate of the tree stage; neither has a row. ``lp2`` is the low-power
level's tree routed on the 1.1 function, with a part of sign-off, and
``lp3`` the level with its RTL patch, whose whole sign-off failed only
``record``, because the configuration it ran under was a copy with another
name. ``lp3r`` is the ``--record`` run of the same block under the level's
own configuration, which wrote its row of ``runs/signoff.csv``, and
``lp3rel`` its ``--release`` run. Their records are ``lp0`` to ``lp3``.

``rel1.5`` (``release1.5``) is ``make signoff`` from a clean clone of
commit 4ec0c2f. Its first five levels signed off with every figure within
their record rows, and its figures in the rows are those of the compact ECO
block, as in ``rel1.4``. Its low-power block is byte for byte that of
``lp3``, its own power check passed, and its low-power sign-off failed only
``record``, for want of the level's row in that commit. Its record is ``release1_5``.

``bench2r_*`` are the ``--record`` runs of the design and bench checks of
each level at commit 3f17ec8, which wrote the ten served-work figures of the
snoop-only and idle windows into every row, and ``bench2_*`` the function
checks (bench, coverage, mutants, gate-level runs and record) of each level
with the bench of release 1.5.1, all passing. ``bench2m`` is the mutant
check of a low-power copy that first showed mutant 111 caught, and ``pw1``
the own power check with the served work of every window. ``ci16`` is
``.ci/run`` with the parallel ``make check``. None of these timed a layout,
so they have no row, and their record is ``bench2``.

``rel1.5.1`` (``release1.5.1``) is ``make signoff`` from a clean clone of
commit 81dab05, which rebuilt and signed off all six levels with the bench
of release 1.5.1, and ``rel1.5.1e`` and ``rel1.5.1l`` (``release1.5.1re``
and ``release1.5.1rl``) are the ``--release`` runs of the release 1.1 ECO
and of the low-power level in the same clone. The figures of ``rel1.5.1``
are those of the low-power block, the last level of the run. Every block
was byte for byte that of the working tree. Their record is
``release1_5_1``.

``mend1`` to ``mend1l`` are the six levels laid out again in the working
tree with the reset mends of release 1.5.2 (variants ``release_eco``,
``release_eco1``, ``release_8533_eco``, ``release_compact_eco``,
``release_compact_eco1`` and ``release_lp_eco``), each signed off with
``--record``. Slack and hold are sign-off's, area and utilization the
router's report of the final stage. Their record is ``mend1``.

``rel1.5.2`` (``release1.5.2``) is ``make signoff`` from a clean clone of
commit 478fda6, whose grade, compact, compact ECO and low-power parts ran by
hand in the same clone once the make had passed 1.1. It signed off all six
levels within the rows of ``mend1`` and rebuilt every block as the working
tree's, and its figures in the rows are those of the low-power block.
``rel1.5.2r``, ``rel1.5.2e``, ``rel1.5.2g``, ``rel1.5.2c``, ``rel1.5.2m``
and ``rel1.5.2l`` are the ``--release`` runs of the six levels on the same
blocks in the working tree. Their record
is ``release1_5_2``.
