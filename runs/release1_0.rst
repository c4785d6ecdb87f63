release1.0: the release run at commit 2abda9a
=============================================

Commit 2abda9a was cloned into a new folder with an empty build folder, and
``make signoff`` was run there at 8 threads and 8 jobs (run ``release1.0``,
32 minutes 13 seconds). It rebuilt the block from synthesis to GDS with its
ECO stage (variant ``release_eco``), wrote the hand-off folder with its
manifest, ran the project's own checks and the whole sign-off command. Then
``signoff run signoff/gully_stag.toml --release -j 8 --out
build/signoff/release`` judged the same block against the release bars (run
``release1.0r``, 16 minutes 59 seconds). The clone's tree was unchanged
afterwards, the bump feed points included.

Verdicts
--------

``make signoff``::

    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS gully_stag: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run --release``::

    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS gully_stag: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The block is the one of runs ``release3`` and ``record3`` to the last
figure: the flow repeats exactly at a fixed thread count, and every figure
lies on its record.

Own checks
----------

============================= ============================================
check                         result
============================= ============================================
floorplan and scan targets    18 of 18 targets met
scan shift, 16 chains         16 chains pass
four-state reset simulation   4 of 4 runs pass
power ratio, idle             2.92% of full load (at most 15%)
power ratio, snoop-only       14.95% of full load (at most 35%)
SLVT share                    506 of 50,330 standard cells, 1.0% (at most 35%)
hand-off manifest             29 files, 16 chains of 8,233 flops
============================= ============================================

Narrow passes
-------------

These sign-off items passed with the least margin::

    ir      drop/VDD  2.17 % (at most 2.4), 15.2 mV at u_recall_buffer.u_check_bits.u_regfile (74.728, 16.08)
    goals   die_area_um2  24583 (at most 24700)
    slack   hold/func/FF  0.009201 ns (at least 0), l1_d_rcl_data[449] to u_recall_buffer.stage1_data[449]$_DFFE_PP_/D
    slack   setup/func/SS  0.04012 ns (at least 0), u_binv_engine.new_line[23]$_DFFE_PP_/QN to u_replay_tracker.l2_replay_addr[36]$_DFFE_PP_/D
    electrical  slew/func/SS  0 pins over; worst hold10274/A 0.2779 ns (at most 0.32)
    mutants  all  93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)

The IR drop is judged over the recall window of the full-load run, where the
recall buffer's three macros run at their full rate; why the hand-off maps
read less is explained in ``release3``. The die area is the frozen outline.

Hand-off
--------

The full-load drop maps and short excerpts of the power reports and drop
tables of this run stand in ``runs/release1_0/``:

* ``ir_full_load_VDD.png`` and ``ir_full_load_VSS.png``: the static drop at
  1.25 times the power of the recall window, with the macros at the
  requirements' IR figures. Worst 10.76 mV (1.54%) on VDD and 9.73 mV (1.39%)
  on VSS, within 3%.
* ``power_excerpt.txt``: groups, macros and totals of the three loads.
  Full load 50.892 mW (16.847 mW of cells), recall window 51.953 mW (17.797
  mW of cells), idle 1.910 mW, snoop-only 25.535 mW, macros as estimates.
* ``ir_excerpt.txt``: the worst drop of each rail and load.

What was not run
----------------

The antenna check has no rules for the kit, and DRC ran on 52 of the die's
260 windows, as the sign-off command samples them. The protocol models
(``make model``) were not run again for this release, since the RTL's
protocol did not change after they last passed. The CI command ``make
check`` was run separately on the same commit through ``.ci/run``, in a fresh
clone with an empty home folder, and passed in 5 minutes 26 seconds.
