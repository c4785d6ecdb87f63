Run lp2: the tree for power, routed on release 1.1's function
==============================================================

Before any RTL change, the release 1.1 copy was laid out with the settings
that run ``lp1`` chose (ICGx3 clock gates, a BUFx4 at the head of each gated
branch, BUFx4 to BUFx12f in the tree, a 45 ps slew aim). The flow ran from
synthesis to GDS and its ECO stage in about four minutes at eight threads
(``make lp-flow`` with the patches of release 1.1 alone, variant ``lpr1``),
and sign-off ran its timing, clock, electrical, frozen, power and goal checks
on the published block (``signoff run`` with ``--only
slack,clocks,power,goals,electrical,frozen``, 18 minutes).

Every check run passed but ``goals``, whose only real misses were three goals
of the ECO level that the first copy of the configuration still held; they
were taken out of ``signoff/gully_stag_lp.toml``. The other goals that
failed were figures of checks that were not run (the bench's intervals and
the die area)::

    PASS  frozen       4 of 4 items passed, 117 s
    PASS  electrical   13 of 13 items passed, 186 s
    PASS  slack        42 of 42 items passed, 186 s
    PASS  power        4 of 4 items passed, 353 s
    PASS  clocks       16 of 16 items passed, 914 s
    figures: power_mw=50.742 period_ns=1 setup_slack_ns=0.044711 hold_slack_ns=0.009535 cell_power_mw=13.978

================================= ============ ============
figure                            release 1.1  ``lpr1``
================================= ============ ============
cell power, recall window (mW)    17.561       13.978
clock network (mW)                7.859        4.348
registers (mW)                    4.558        4.536
combinational (mW)                5.144        5.094
setup at SS (ps)                  +40.1        +44.7
hold at FF (ps)                   +9.3         +9.5
port-register skew (ps)           14.7         18.5
clock skew (ps)                   28.1         34.4
clock-pin slew at TT (ps)         24.8         31.8
mean clock arrival at SS (ps)     305.9        278.5
mean clock arrival at FF (ps)     188.1        162.7
================================= ============ ============

Cell power fell by 3.58 mW (20.4%) against the 15.18 mW goal, all of it in
the clock network. The census of the routed tree from sign-off's
per-instance power: 144 BUFx12f (1.786 mW), 650 BUFx6f (1.317 mW, mostly at
the head of gated branches), 266 BUFx4 (0.458 mW), 21 BUFx8 and 568 ICGx3
gates (0.657 mW), against 1.1's 988 BUFx24, 221 BUFx12f, 397 BUFx8, 30
BUFx16f and 1,134 ICGx1 (7.86 mW in all). The tree builder took BUFx6f for
most gated branches, where a gate of thirteen flops is a larger load than
one of six. Hold cells were 4,650 at 0.507 mW (1.1: 4,580 at 0.469 mW).

The flow's own report on extracted wires read setup +39.5 ps at the slow
corner and hold +12.1 ps at the fast one, 49,267 standard cells (3,332
hold cells, 1,081 clock buffers), 7,324.6 um2 of cell area at 59.3%
utilization, no router marker and a static drop of 1.92% on VDD.

The tree's mean arrival at the registers is 27 ps earlier at SS and 25 ps
earlier at FF than release 1.1's. A chip that balanced its tree to 1.1's
views must take the new views' clock latency (Gully-STAG design review,
finding L17).

Not run here: the bench, equivalence, mutants, DRC, LVS, the drop check and
the own checks. The block carries none of the RTL patch, so it is a step,
not a candidate.
