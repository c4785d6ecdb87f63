release1.1: the release run at commit 4076792
=============================================

Commit 4076792 was cloned into a new folder with an empty build folder, and
``make signoff`` was run there at 8 threads and 8 jobs (run ``release1.1``,
68 minutes 56 seconds). It rebuilt release 1.0 from synthesis to GDS with its
ECO stage (variant ``release_eco``), wrote its hand-off folder, ran the
project's own checks and the sign-off of ``signoff/gully_stag.toml``. It then
synthesized the patched copy (variant ``release_eco1``), ran the 1.1 ECO on
the routed 1.0 block, wrote the 1.1 hand-off folder, ran the own checks on
the 1.1 block and the sign-off of ``signoff/gully_stag_eco1.toml``. Then
``signoff run signoff/gully_stag_eco1.toml --release -j 8 --out
build/signoff/release_eco1`` judged the 1.1 block against the release bars
(run ``release1.1r``, 21 minutes 20 seconds). The clone's tree was unchanged
afterwards, the bump feed points and the ECO's ``[frozen]`` table included.

Verdicts
--------

``make signoff``::

    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS gully_stag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  frozen       7 of 7 items passed, 187 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS gully_stag_eco1: 31 passed; not applicable: antenna, rebuilt, levels

``signoff run signoff/gully_stag_eco1.toml --release``::

    PASS  frozen       7 of 7 items passed, 157 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS gully_stag_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The 1.0 block is the one of ``release1.0`` to the last figure, since the
flow repeats exactly at a fixed thread count. The 1.1 block is that of run
``eco1``. Its record rows in ``runs/signoff.csv`` come from ``eco1r``, the
block before the last two ECO changes, which moved only clock leaves, the
places of the new cells and their delay cells; every figure lies within 2%
of them.

Frozen figures
--------------

====================== ======= ========
figure                 1.1     bound
====================== ======= ========
cells added            234     310
cells removed          74
cells resized          0
cells moved            0       0
nets routed again      573     740
====================== ======= ========

Ports, pins, pin order, outline, placement and clock tree show no change
beyond the ``[frozen]`` exceptions, and every exception matches a change.

Before and after
----------------

============================ =============== ===============
figure                       1.0             1.1
============================ =============== ===============
setup at SS                  +40.1 ps        +40.1 ps
hold at FF                   +9.2 ps         +9.3 ps
clock-pin slew at TT         21.8 ps         24.8 ps
port register skew at SS     14.8 ps         14.7 ps
full-load power (recall)     54.26 mW        54.33 mW
IR drop, VDD                 2.17%           2.17%
standard-cell area           7,826.5 um2     7,848.7 um2
placed cells                 50,330          50,490
flip-flops in chains         8,233           8,264
============================ =============== ===============

Power and IR drop are estimates, on the kit's typical-only SRAM views. The
full-load drop maps of the 1.1 hand-off and excerpts of its power reports
and drop tables are in ``runs/release1_1/``; the hand-off maps read 1.54% on
VDD at 1.25 times full-load power, as for 1.0 (``release3`` explains why they
differ from the sign-off figure).

Own checks
----------

============================= ======================= =======================
check                         1.0                     1.1
============================= ======================= =======================
floorplan and scan targets    18 of 18                18 of 18
scan shift, 16 chains         16 chains pass          16 chains pass
four-state reset simulation   4 of 4 runs pass        4 of 4 runs pass
power ratio, idle             2.92%                   3.03%
power ratio, snoop-only       14.95%                  15.17%
SLVT share                    506 of 50,330, 1.0%     517 of 50,490, 1.0%
hand-off manifest             29 files, 8,233 flops   29 files, 8,264 flops
============================= ======================= =======================

The idle share rose because eleven of the new flops sit beside the event
registers on the ungated main clock, and the eight ``result_set`` flops on
the tag clock.

Narrow passes
-------------

These sign-off items of the 1.1 block passed with the least margin::

    ir          drop/VDD  2.1704 % (at most 2.4), 15.2 mV at u_recall_buffer.u_check_bits.u_regfile (74.728, 16.08)
    goals       die_area_um2  24583 (at most 24700)
    slack       hold/func/FF  0.009346 ns (at least 0), l1_d_rcl_data[449] to u_recall_buffer.stage1_data[449]$_DFFE_PP_/D
    slack       setup/func/SS  0.040069 ns (at least 0), u_binv_engine.new_line[23]$_DFFE_PP_/QN to u_replay_tracker.l2_replay_addr[36]$_DFFE_PP_/D
    electrical  slew/func/SS  0 pins over; worst hold10274/A 0.2963 ns (at most 0.32)
    mutants     all  93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)

The worst data slew rose from 0.2779 to 0.2963 ns at the same 1.0 hold
buffer, within its limit. Its cause was not traced.

Not checked
-----------

``.ci/run`` ran in a fresh clone of commit eccefde (this record's commit
less this note) with an empty ``HOME`` and passed in 7 minutes 53 seconds,
the release 1.1 design and bench checks included; its lock check had nothing
to compare there. The 1.1 hand-off views were written and listed in the manifest, but no
top-level timing or IR was run with them.
