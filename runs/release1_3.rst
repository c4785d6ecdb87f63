release1.3: the release run at commit 4ad9b7f
=============================================

Commit 4ad9b7f was cloned into a new folder with an empty build folder, and
``make signoff`` was run there at 8 threads and 8 jobs (run ``release1.3``,
131 minutes). It rebuilt release 1.0 from synthesis to GDS with its ECO stage
(variant ``release_eco``) and signed it off, ran the release 1.1 ECO on that
block (``release_eco1``) and signed it off, laid out and signed off the
8,533 MT/s grade (``release_8533``, ``release_8533_eco``), and then
synthesized and laid out the compact block in its slot (``release_compact``,
``release_compact_eco``), wrote its hand-off folder, ran the project's own
checks on it and the sign-off of ``signoff/gully_stag_compact.toml``. Then
``signoff run signoff/gully_stag_compact.toml --release -j 8 --out
build/signoff/release_compact`` judged the compact block against the release
bars (run ``release1.3r``, 19 minutes). The clone's tree was unchanged
afterwards, the compact level's bump feed points included.

The compact block rebuilt to the figures of run ``c1`` to the last digit,
and the three earlier levels to those of release 1.2.1.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS gully_stag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_8533: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       2 of 2 items passed, 128 s
    PASS  power        4 of 4 items passed, 744 s
    PASS  ir           2 of 2 items passed, 848 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS gully_stag_compact: 31 passed; not applicable: antenna, rebuilt, levels

``signoff run signoff/gully_stag_compact.toml --release``::

    PASS  frozen       2 of 2 items passed, 114 s
    PASS  bench        16 of 16 items passed, 560 s
    PASS  power        4 of 4 items passed, 664 s
    PASS  ir           2 of 2 items passed, 739 s
    PASS  mutants      2 of 2 items passed, 986 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS gully_stag_compact: 31 passed; not applicable: antenna, rebuilt, levels

Lines of the compact block's sign-off report:

.. code-block:: text

   setup/func/SS  0.067597 ns (at least 0), u_recall_buffer.stage1_data[509]$_DFFE_PP_/QN to u_recall_buffer.corrected_event$_SDFF_PP0_/D
   hold/func/FF   0.009261 ns (at least 0), l1_d_miss_addr[36] to u_replay_tracker.miss_in_line[1][30]$_DFFE_PP_/D
   port_skew/func/SS/clk 0.013859 ns (at most 0.05), u_tag_side_d.victim_stage_valid$_SDFF_PP0_/CLK at 0.298, mean 0.2842
   slew/func/TT   27.426 ps (at most 60), u_recall_buffer.slot_tag[37][3]$_DFFE_PP_/CLK; 0 of 8276 pins over
   drop/VDD       2.2477 % (at most 2.4), 15.7 mV at u_recall_buffer.u_check_bits.u_regfile (65.386, 16.08)
   drop/VSS       1.3339 % (at most 2.4), 9.34 mV at u_recall_buffer.u_check_bits.u_regfile (65.386, 16.08)
   die_area_um2   21000 (at most 21000)
   frozen ports 0 changes, pin_order 0 changes

Own checks
----------

================================ ============ ============ ============ ============
check                            1.0          1.1          grade        compact
================================ ============ ============ ============ ============
floorplan and scan targets       18 of 18     18 of 18     18 of 18     19 of 19
scan shift, 16 chains            pass         pass         pass         pass
reset simulation                 4 of 4       4 of 4       4 of 4       4 of 4
idle / full load                 2.92%        3.03%        2.85%        2.68%
snoop-only / full load           14.95%       15.17%       14.11%       13.74%
SLVT share                       1.0%         1.0%         0.8%         1.8%
SRAM-enable test, 8 cases        8 of 8       8 of 8       8 of 8       8 of 8
================================ ============ ============ ============ ============

The compact block's target check adds the slot check (the die within
120 x 175 um) and holds its starting utilization at 63.5%.

Figures of the compact block
----------------------------

=============================== ==================================
figure                          release1.3, ``gully_stag_compact``
=============================== ==================================
setup SS                        +67.6 ps
hold FF                         +9.3 ps
port registers off the mean     13.9 ps (limit 50 ps)
clock-pin slew (TT)             27.4 ps
placed cells                    50,454
cell area                       7,826.0 um2
die area                        21,000 um2 (120.000 x 175.000 um)
mutants, all and control        28 of 30, 20 of 20
coverage, lines and branches    99.49%, 99.13%
power, sign-off                 54.25 mW over the recall window (estimate)
drop, sign-off                  2.25% VDD, 1.33% VSS (estimate)
power, project's report         50.79 mW full load, 51.93 mW recall window (estimate)
drop, project's maps            1.28% VDD, 1.37% VSS at full load (estimate)
=============================== ==================================

The excerpts of the compact block's hand-off power reports and drop tables
are ``release1_3/power_excerpt.txt`` and ``release1_3/ir_excerpt.txt``, and
the full-load maps ``release1_3/ir_full_load_VDD.png`` and
``ir_full_load_VSS.png``. The project's maps read lower than sign-off's drop,
as they do for the other levels.

``.ci/run`` in a fresh clone of a95d33d, which differs from 4ad9b7f only in
documents and ``runs/``, with an empty HOME passed in 16 minutes 23 seconds.

Not run in this release: ``make bench-faults`` and ``make model``, whose
inputs did not change since release 1.2.1.
