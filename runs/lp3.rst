Run lp3: the low-power build
============================

This is the first block of level ``gully_stag_lp`` with the RTL patch:
the release 1.1 copy with ``eco/lp_rtl.patch`` of commit a1a2c01 (load
enables on the banks that 1.1 clocked while they held, and the sweep
counter's gate), synthesized with ICGx3 clock gates and laid out with the
tree of run ``lp1``. ``make lp-flow`` (variant ``lpr2``, eight threads) took
about four minutes to GDS. Sign-off ran every check on the published block
from a copy of the configuration named ``lp_try`` (21 minutes), and the own
checks of the level and the own power check ran beside it.

Sign-off passed everything but ``record``, which had no row for the copy's
name::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 140 s
            error run: runs/signoff.csv has no row for lp_try: run once with --record, and commit it
    SIGNOFF FAIL lp_try (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The copy predated the level's second fault (``sweep_term``), so only the
stuck-rail fault ran there. The sweep-term fault was run by itself on the
level's own configuration (``signoff run signoff/gully_stag_lp.toml --only
faults``, run ``lp_faults``).

Figures
-------

Sign-off's figures, in the recall window of the full-load run for power:

================================= ============ ============ ============
figure                            release 1.1  ``lp2``      ``lp3``
================================= ============ ============ ============
cell power (goal at most 15.18)   17.561 mW    13.978 mW    13.017 mW
clock network                     7.859 mW     4.348 mW     4.120 mW
registers                         4.558 mW     4.536 mW     3.897 mW
combinational                     5.144 mW     5.094 mW     5.000 mW
setup at SS (goal at least +30)   +40.1 ps     +44.7 ps     +76.7 ps
hold at FF (goal at least +7)     +9.3 ps      +9.5 ps      +9.3 ps
port-register skew (at most 50)   14.7 ps      18.5 ps      15.8 ps
clock-pin slew at TT (at most 60) 24.8 ps      31.8 ps      30.6 ps
mean clock arrival at SS          305.9 ps     278.5 ps     309.3 ps
mean clock arrival at FF          188.1 ps     162.7 ps     176.7 ps
static drop (at most 2.4%)        2.17%        not run      2.07%
placed cells                      50,490       49,267       48,720
mutants, control mutants          28/30, 20/20              29/30, 17/20
================================= ============ ============ ============

The registers' share fell by 0.64 mW with the load enables, and the clock
network by another 0.23 mW, since 831 more flops sit behind gates. The
flow's report on extracted wires read setup +62.7 ps at SS, hold +12.1 ps at
FF, 3,170 hold cells, 1,061 clock buffers, 7,282.1 um2 of cell area at 59.2%
utilization and no router marker.

The tree after routing, from sign-off's per-instance power: 132 BUFx12f
(1.602 mW), 477 BUFx6f (0.922 mW), 425 BUFx4 (0.603 mW), 27 BUFx8 (0.200 mW),
660 ICGx3 gates (0.777 mW) and the seven ICGx2 gates (0.016 mW). The 8,277
flops draw 3.897 mW and the 4,433 HB delay cells 0.467 mW (1.1: 4,580 at
0.469 mW).

Power by unit
-------------

The project's power report in the recall window (6,747 to 7,947 ns), from
the same ``make lp-power-check`` call as below, mW. Logic that synthesis
named by number is given to the unit whose cells drive it or that it
drives.

=============== ============= ============= =============== =============
unit            1.1 cells     1.1 power     low-power cells low-power
=============== ============= ============= =============== =============
tag side I      2,792         0.836         2,479           0.807
tag side D      2,921         0.502         2,598           0.476
arbiter         117           0.114         91              0.055
snoop pipe      1,253         0.008         1,251           0.008
victim engine   6,954         1.683         6,737           1.215
replay tracker  14,494        1.262         14,148          1.150
recall buffer   9,205         4.166         8,935           3.931
register port   655           0.014         758             0.014
checkers        2,062         0.109         2,521           0.146
top level       241           0.143         284             0.118
clock tree      1,636         6.893         1,061           3.376
repair buffers  7,430         2.127         7,308           2.038
=============== ============= ============= =============== =============

Most of the saving is the clock tree's 3.5 mW. The victim engine lost 0.47
mW with its entries' load enables, the recall buffer 0.24 mW with its check
pairs and pointers, the tracker 0.11 mW and the arbiter 0.06 mW with the
sweep counter's gate.

Clock census after
------------------

``make power-census`` on the published block (``CENSUS_BLOCK`` the lp
block, ``CENSUS_DESIGN`` its design file, ``CENSUS_SIGNOFF`` this run's
sign-off folder), insertion at the slow corner with derates, power in
sign-off's recall window. Run ``lp0`` gives the same table for release 1.1.

=========================== ====== ======= ====== ======= ====== =========== ======
part                        gates  buffers levels wire    sinks  insertion   mW
                                                  (um)    a leaf (ps)
=========================== ====== ======= ====== ======= ====== =========== ======
clk, no unit gate           4      66      8-10   1,374   4.4    330-346     0.307
``u_gate_tag``              67     139     6-8    4,351   7.7    340-359     0.496
``u_gate_snoop``            14     52      7-9    1,047   5.7    329-343     0.001
``u_gate_victim``           162    179     6-8    6,064   6.9    326-351     0.739
``u_gate_tracker``          190    309     7-8    9,643   7.1    327-348     0.820
``u_gate_recall``           225    278     6-7    6,211   7.4    317-340     1.486
``u_gate_csr``              1      5       8      148     19.8   329-334     0.000
macro clocks, tag           0      9       5      155     1.0    270-287     0.173
macro clocks, recall        0      4       5      92      1.3    275-289     0.082
``clk_cfg``                 4      20      4-5    191     5.3    136-139     0.016
=========================== ====== ======= ====== ======= ====== =========== ======

Of the 660 ICGx3 gates, 304 drive two buffers and most of the rest drive
their flops directly, five to sixteen each. With ``clk_cfg``'s, the tree
holds 132 BUFx12f (100 inside the tree, 19 at leaves and 13 at the
macros), 477 BUFx6f, 425 BUFx4 and 27 BUFx8.

Worst paths
-----------

From sign-off's reports: setup at SS from
``u_recall_buffer.stage1_data[161]`` to ``u_recall_buffer.corrected_event``
(+76.7 ps), then from ``u_binv_engine.new_line[32]`` to
``u_replay_tracker.l2_replay_addr[22]`` (+79.7 ps); hold at FF from the
input ``l1_d_rcl_data[272]`` to ``u_recall_buffer.stage1_data[272]`` (+9.3
ps) and its neighbours, the L1 recall data inputs as in release 1.1.

Own checks
----------

``make lp-power-check`` (both levels measured in the same make call, eight
minutes)::

    window            level          from ns    to ns  clock network  registers  combinational  standard cells    ratio            bound  verdict
    full_load_recall  release 1.1     6747.0   7947.0          7.892      4.639          5.336          17.867  table 17.867 mW, +0.00%
                      low-power       6747.0   7947.0          4.180      3.967          5.188          13.334   74.63%    85%, 15.18 mW  PASS
    full_load         release 1.1     1547.0   5547.0          7.777      4.088          5.050          16.914  table 16.914 mW, +0.00%
                      low-power       1547.0   5547.0          4.193      3.300          4.925          12.418   73.42%    85%, 14.37 mW  PASS
    snoop_only        release 1.1      958.0   3358.0          1.568      0.447          0.551           2.566  table 2.566 mW, +0.01%
                      low-power        958.0   3358.0          1.038      0.317          0.543           1.897   73.94%     85%, 2.18 mW  PASS
    idle              release 1.1      958.0   3358.0          0.370      0.092          0.050           0.512  table 0.512 mW, -0.01%
                      low-power        958.0   3358.0          0.336      0.079          0.048           0.463   90.50%   100%, 0.512 mW  PASS
    lp power check: PASS

The work served in both full-load windows was equal on the two levels to
the bench's last digit. The snoop-only and idle runs print no served work,
so those windows were held to the same start and end alone.

The level's own checks on the published block: targets 18 of 18 (53.5%
starting utilization, 8,265 flops in 16 chains, 667 clock gates on
``scan_en``), scan shift through all 16 chains, the reset simulation 4 of 4
with every tag entry invalid after the sweep and the six unit gates and
``u_gate_sweep`` shut at power-up, idle 3.73% and snoop-only 15.28% of this
level's full load, SLVT 0.9% (433 of 48,720 cells), and the SRAM-enable
test 8 of 8.

The level's own configuration
-----------------------------

The same published block was then judged under ``signoff/gully_stag_lp.toml``
itself, with ``build/lp`` made again by ``make lp-src``:

* run ``lp3r``, ``--record`` (``-j 4``, 35 minutes, beside the release run),
  which wrote the level's row of ``runs/signoff.csv`` (commit 89fd11e)::

      PASS  faults       2 of 2 items passed, 186 s
      N/A   record       36 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS gully_stag_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

* run ``lp3rel``, ``--release`` (``-j 6``, 36 minutes)::

      PASS  mutants      2 of 2 items passed, 1659 s
      PASS  goals        7 of 7 items passed, 0 s
      PASS  faults       2 of 2 items passed, 156 s
      PASS  record       38 of 38 items passed, 0 s
      SIGNOFF PASS gully_stag_lp: 31 passed; not applicable: antenna, rebuilt, levels

Both faults, the stuck rail and the dropped sweep term, were caught.

What was not checked here
-------------------------

The hand-off views of this block were not written here, and the block was
built in the working tree. Both are part of the release run. The mutant run
left four survivors, listed in *Gully-STAG verification*, section The
low-power build; survivor 111 is a real case that the locked bench does not
reach.
