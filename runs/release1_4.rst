release1.4: the release run at commit 1125f88
=============================================

Commit 1125f88 was cloned into a new folder with an empty build folder, and
``make signoff SIGNOFF_JOBS=8 SIGNOFF_THREADS=8`` was run there (run
``release1.4``, 192 minutes, from 16:25 to 19:37 UTC on 2026-12-24). It
rebuilt release 1.0 from synthesis to GDS with its ECO stage (variant
``release_eco``) and signed it off, ran the release 1.1 ECO on that block
(``release_eco1``), laid out the 8,533 MT/s grade (``release_8533``,
``release_8533_eco``), laid out the compact block with its spare cells
(``release_compact``, ``release_compact_eco``), and then ran the compact
block's metal-only ECO (``release_compact_eco1``): the placement digest
check, synthesis of the patched copy, the cone comparison, the spare
rewiring and reroute, the GDS layer XOR and the hand-off. Each level got its
hand-off folder, the project's own checks and the sign-off of its
configuration.

Then the two compact levels were judged against the release bars, each with
its own output folder:

* ``signoff run signoff/gully_stag_compact.toml --release -j 6 --out
  build/signoff/release_compact`` (run ``release1.4r``, 23 minutes, started
  while ``make signoff`` ran the ECO level);
* ``signoff run signoff/gully_stag_compact_eco1.toml --release -j 8 --out
  build/signoff/release_compact_eco1`` (run ``release1.4re``, 22 minutes).

``git status`` in the clone was empty afterwards.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS gully_stag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_8533: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_compact: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  frozen       6 of 6 items passed, 157 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS gully_stag_compact_eco1: 31 passed; not applicable: antenna, rebuilt, levels

``--release`` on the compact levels::

    PASS  frozen       2 of 2 items passed, 118 s
    PASS  mutants      2 of 2 items passed, 1381 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS gully_stag_compact: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  frozen       6 of 6 items passed, 140 s
    PASS  mutants      2 of 2 items passed, 1044 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS gully_stag_compact_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Every level passed ``record`` against its row of ``runs/signoff.csv``, so no
``--record`` run was needed.

Items of the two compact levels' sign-off reports (``report.json`` of the
``make signoff`` runs), copied line by line:

.. code-block:: text

   gully_stag_compact
   frozen   ports                  0 changes
   frozen   pin_order              0 changes
   slack    setup/func/SS          0.07403 ns (at least 0), l1_d_inv_ready to u_binv_engine.credit_q[1][1]$_SDFF_PP1_/D
   slack    hold/func/FF           0.007312 ns (at least 0), l1_i_miss_addr[30] to u_replay_tracker.miss_in_line[0][24]$_DFFE_PP_/D
   clocks   port_skew/func/SS/clk  0.019109 ns (at most 0.05), wake_fill_d$_DFF_P_/CLK at 0.3056, mean 0.2865; 0 of 2732 port registers over
   clocks   slew/func/TT           26.604 ps (at most 60), u_recall_buffer.slot_uncorrectable[7]$_DFFE_PP_/CLK; 0 of 8276 pins over
   ir       drop/VDD               2.2497 % (at most 2.4), 15.7 mV at u_recall_buffer.u_check_bits.u_regfile (65.386, 16.08)
   ir       drop/VSS               1.3899 % (at most 2.4), 9.73 mV at output2516 (83.268, 48.06)
   goals    die_area_um2           21000 (at most 21000)

   gully_stag_compact_eco1
   frozen   base_layers            0 changes
   frozen   ports                  0 changes
   frozen   pins                   0 changes
   frozen   pin_order              0 changes
   frozen   outline                0 changes
   frozen   clock_tree             0 changes
   slack    setup/func/SS          0.07403 ns (at least 0), l1_d_inv_ready to u_binv_engine.credit_q[1][1]$_SDFF_PP1_/D
   slack    hold/func/FF           0.007278 ns (at least 0), l1_i_miss_addr[30] to u_replay_tracker.miss_in_line[0][24]$_DFFE_PP_/D
   clocks   port_skew/func/SS/clk  0.019108 ns (at most 0.05), wake_fill_d$_DFF_P_/CLK at 0.3056, mean 0.2865; 0 of 2732 port registers over
   ir       drop/VDD               2.2497 % (at most 2.4), 15.7 mV at u_recall_buffer.u_check_bits.u_regfile (65.386, 16.08)
   goals    cells_added            0 (at most 0)
   goals    cells_moved            0 (at most 0)
   goals    nets_rerouted          6 (at most 12)

The ECO stage's own lines in the ``make signoff`` log:

.. code-block:: text

   placement_digest: PASS, 99434 instances of .../release_compact_eco/6_final.def placed as in build/gully_stag_compact/final.def
   eco_spare: spare_c04_08_ao21x1/A1 to u_csr.u_selects.sel_status
   eco_spare: spare_c04_00_invx2/A to _01658_
   eco_spare: spare_c04_00_invx2/Y to eco_u_cfg_port_rdata_hold_31__DFFE_PP_a2
   eco_spare: spare_c04_08_ao21x1/A2 to eco_u_cfg_port_rdata_hold_31__DFFE_PP_a2
   eco_spare: spare_c04_08_ao21x1/B to _33067_
   eco_spare: spare_c04_08_ao21x1/Y to eco_u_cfg_port_rdata_hold_31__DFFE_PP_next
   eco_spare: u_cfg_port.rdata_hold[31]$_DFFE_PP_/D to eco_u_cfg_port_rdata_hold_31__DFFE_PP_next
   eco_spare: 6 nets routed again, cells unchanged
   gds_layer_xor: PASS, 12 layers changed, all metal or via (46 layers compared in 36.5 s)

The digest line names the committed digest's own source, the block of run
``s1``; the DEF that it checked is the clean clone's.

Own checks
----------

================================ ========== ========== ========== ========== ==========
check                            1.0        1.1        grade      compact    compact
                                                                             ECO
================================ ========== ========== ========== ========== ==========
floorplan and scan targets       18 of 18   18 of 18   18 of 18   20 of 20   20 of 20
scan shift, 16 chains            pass       pass       pass       pass       pass
reset simulation                 4 of 4     4 of 4     4 of 4     4 of 4     4 of 4
idle / full load                 2.92%      3.03%      2.85%      3.47%      3.47%
snoop-only / full load           14.95%     15.17%     14.11%     15.66%     15.66%
SLVT share                       1.0%       1.0%       0.8%       1.2%       1.2%
SRAM-enable test, 8 cases        8 of 8     8 of 8     8 of 8     8 of 8     8 of 8
hand-off manifest, files         29         29         29         29         32
================================ ========== ========== ========== ========== ==========

The compact levels' target check adds the slot and the spare grid (27
clusters of 13 cells, worst reach 25.0 um at (51.7, 52.7) um; at the ECO
level it also names the two spares used, ``spare_c04_00_invx2`` and
``spare_c04_08_ao21x1``).

Two builds compared
-------------------

``make compare-builds OTHER_BUILD=/work/rel14/build``, run in the working
tree after the release run, compared each level's published block of the
working tree's build with the clean clone's: ``final.def`` and ``synth.v``
byte for byte, ``final.gds`` record by record with the dates of its library
and structure headers left out, and the bump file. The working tree's blocks
are those of runs ``s1`` and ``e1`` (commit c9ed4d3 for the build) and,
for the three other levels, the blocks that an earlier build in the working tree
published there (variants ``release_eco``, ``release_eco1`` and
``release_8533_eco``), whose commit was not recorded. All five levels read ``SAME`` in all four files::

    compare_builds: PASS, 4 files of build/gully_stag_compact and /work/rel14/build/gully_stag_compact
    compare_builds: PASS, 4 files of build/gully_stag_compact_eco1 and /work/rel14/build/gully_stag_compact_eco1

The same script reads ``DIFFER`` on the compact base against the compact ECO
block (DEF, GDS and netlist) and exits 1, and its tests
(``tests/test_compare_builds.py``) fail it on a moved shape, a changed
text, a missing file and a cut GDS. Both builds ran at 8 threads; no build at
another thread count was compared.

Not run in this release run: ``make check`` (CI runs it) and ``make
bench-faults``, whose results for release 1.4 are those of the working tree
(Gully-STAG verification). Sign-off's own ``mutants`` check ran at every
level.

``.ci/run`` in a fresh clone of d0fdb4f (1125f88 with the build comparison
and this record) with an empty HOME passed in 16 minutes 9 seconds.
