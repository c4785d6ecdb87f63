e1: STATUS bit 31 as a metal-only ECO on the compact block
==========================================================

``make compact-eco-flow COMPACT_VARIANT=s1 COMPACT_ECO_VARIANT=e1`` ran the
ECO of release 1.4 on the routed block of run ``s1`` on 4 threads, and
``make compact-eco-publish`` published it as
``build/gully_stag_compact_eco1``. The steps are those of Gully-STAG release
1.1 ECO, section The compact block's metal-only ECO. The whole sign-off
command judged it (run ``e1``, 6 jobs), then again with ``--record
--release`` (run ``e1r``). The settings are those of commit c9ed4d3; the
apply step was later called through the flow include (commit 566ed24), and a rerun gave the same DEF to the byte.

The digest check passed (``placement_digest: PASS, 99434 instances``). The
plan's record::

    registers compared: 8276; changed: 1
    changed register: u_cfg_port.rdata_hold[31]$_DFFE_PP_
    u_cfg_port.rdata_hold[31]$_DFFE_PP_: next state = old input _33067_ OR (net u_csr.u_selects.sel_status
      AND state u_csr.err_line_valid$_SDFFE_PP0P_), checked on 4096 random states
      nets tapped: u_csr.u_selects.sel_status, _01658_ and _33067_
      spares: spare_c04_08_ao21x1, spare_c04_00_invx2 of cluster 4, 5.0 um from the pins' centre (39.9, 19.0)
    nets to route again: 6

The only net of ``err_line_valid`` is the flop's inverted output, so the
change took an inverter beside the AO21, both from cluster 4 at (39.7,
14.7) um, next to the register port. The apply step moved seven pins, removed
the wires of six nets and routed them again; the detailed router left no
marker and the step reported ``6 nets routed again, cells unchanged``.

The GDS XOR against the base changed 12 layers, all metal or via::

    20/0 M2: xor 0.2235 um2 in 15 shapes, metal/via
    30/0 M3: xor 0.5227 um2 in 17 shapes, metal/via
    50/0 M5: xor 1.8143 um2 in 11 shapes, metal/via
    70/0 M7: xor 1.2292 um2 in 5 shapes, metal/via
    gds_layer_xor: PASS, 12 layers changed, all metal or via (46 layers compared in 32.3 s)

(M4, M6 and V1 to V6 omitted here.) No M1 shape changed, since the router
reached the spare pins from M2.

Sign-off (run ``e1``) passed every check but the record, which had no row
for the new level::

    PASS  frozen       6 of 6 items passed, 204 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF FAIL gully_stag_compact_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

``[frozen]`` read 0 changes of base layers, ports, pins, pin order, outline
and clock tree. The goals read 0 cells added, removed, moved and resized
and 6 nets rerouted, against the bound of 12.

======================= ================ ================ ======================
figure                  base ``s1``      ECO ``e1``       source
======================= ================ ================ ======================
setup, SS               +74.0 ps         +74.0 ps         sign-off ``slack``
hold, FF                +7.3 ps          +7.3 ps          sign-off ``slack``
clock-pin slew          26.6 ps          26.6 ps          sign-off ``electrical``
port-register skew      19.1 ps          19.1 ps          sign-off ``timing``
full-load power         54.22 mW         54.22 mW         sign-off ``power``
drop VDD / VSS          2.25 / 1.39%     2.25 / 1.39%     sign-off ``ir``
placed cells            51,011           51,011           sign-off ``placement``
signal wire             456,568 um       456,591 um       sign-off ``routing``
router markers          0                0                sign-off ``routing``
idle / full load        3.47%            3.47%            own power ratios
snoop-only / full load  15.66%           15.66%           own power ratios
SLVT share              1.2%             1.2%             own SLVT count
======================= ================ ================ ======================

The new path from ``sel_status`` through the AO21 into ``rdata_hold[31]``
is not among the worst, so setup and hold did not move. The own checks on
the ECO block passed: targets 20 of 20 (the two used spares as the plan
says), scan shift through 16 chains, reset simulation 4 of 4, power ratios,
SLVT share, and the SRAM-enable test on the patched RTL. The power
simulations gave the same figures as the base to the digit, since the
change acts only in a STATUS read.

Run ``e1r`` (``--record``, 8 jobs) wrote the level's row of
``runs/signoff.csv``::

    SIGNOFF PASS gully_stag_compact_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Run ``e1rel`` (``--release``, 8 jobs) then passed the release bars on the
same block::

    SIGNOFF PASS gully_stag_compact_eco1: 31 passed; not applicable: antenna, rebuilt, levels
