mix1: served mix of the full-load run, closure review finding C5
================================================================

The full-load run served 0.250 snoops, 0.250 victims and 0.223 recall lines
a cycle, so the recall path, its SEC-DED stage and both 64x256 macros ran at
under half of the requirements' rate of one dirty line every other cycle,
and full-load power was taken at that mix. The run was probed, the arbiter's
share worked out, and the testbench's offered traffic changed. The RTL is that
of commit 2538f8b and was not changed.

The block for the power figures is ``make flow-all FLOW_VARIANT=mix
FLOW_THREADS=4`` at commit bb237e7, published from the variant ``mix_eco``
(2 minutes 25 seconds). The power run is ``scripts/power_ratios.py
--window full_load_recall`` at commit da040d0, with the testbench of commit
53c9650, 4 threads, 7 minutes 4 seconds.

Cause
-----

A probe module outside the project counted, in each cycle of the old
4,000-cycle window, what each array did and which readies were high
(Verilator, seed 1). The arrays were never idle, and a write was pending in
every cycle:

======================================== ==================
probe count, per cycle                   old window
======================================== ==================
lookup cycles                            0.500
write cycles                             0.500
snoop lookups, victim lookups            0.250, 0.250
snoop waiting at the arbiter             1.000
victim waiting at the arbiter            1.000
write pending                            1.000
``snp_req_ready`` (offered 1.000)        0.250
``l2_vic_ready`` (offered 0.750)         0.270
``l2_rcl_ready`` with a line offered     1.000
victims open, of 16                      15.7
victims queued for a lookup              11.5
ways written per cycle, L1I and L1D      0.76, 0.87
======================================== ==================

Lookups and write cycles alternate while both wait, and the snoop and victim
queues split the lookups, which gives exactly 0.25 of each. The victim table
stayed full behind the lookup queue, so ``l2_vic_ready`` followed the
completions. Only 0.223 of the 0.250 victims brought a line. Some L1D lines were
granted E and still clean when their victim came, and a victim waited about
46 cycles for its lookup (11.5 queued at 0.25 a cycle), in which time the
fills of 64 hot sets replaced some of the picked lines.

With snoops in every cycle the victims cannot get more than half of the
lookups, so the recall path cannot reach one line every other cycle beside
them. The arithmetic is in *Gully-STAG specification*, section Full load.

Trials of the recall window, seed 1, with every other input as in the
first window unless stated:

=================================================== ======== ======= ==========
offered                                             snoops   victims lines
=================================================== ======== ======= ==========
victim every other cycle, no snoops, L1D fills at   0.000    0.428   0.381
the L1 rate, 64 sets, 70% of L1D fills M
the same, 256 sets, every L1D fill M                0.000    0.427   0.426
the same, L1D fills at 30%                          0.000    0.466   0.466
no L1D fills, L1D filled with modified lines first  0.000    0.500   0.500
the same, a snoop every 16 cycles                   0.056    0.445   0.445
=================================================== ======== ======= ==========

With L1D fills the victim table stayed full and an L1D invalidation waited
for a victim write slot in 57% of the cycles. A fill queued in the same way
delays the victim's invalid write, and with no spare throughput the delay is
never made up. Each snoop served takes one victim's lookup.

Fix
---

The first window keeps its offered load and now spreads the lines over all
256 sets, with every L1D fill granted M, so that every served victim
recalls a modified line. The stores to clean lines are no longer needed and
were dropped. After that window L1D is refilled with modified lines for
1,000 cycles, without victims or snoops. The second window
(``full_load_recall_*``, 1,200 cycles) offers a victim every other cycle,
recall answers without delay, L1I fills, and neither snoops nor L1D fills.
The whole run takes 8,296 cycles against 5,846, 0.2 s in Verilator.

Raising the random evictions of the first window moved write slots from
fills to evictions without adding writes: at 5%, 30% and 100% the fills and
evictions were 0.98 and 0.30, 0.86 and 0.51, and 0.75 and 0.65 a cycle. The
fills keep their write slots at 5%.

Result
------

========================== ============ ============ ============
served, per cycle          old window   full_load    full_load
                                                     _recall
========================== ============ ============ ============
snoops                     0.250        0.250        0.000
fills                      0.970        0.983        0.486
evictions                  0.378        0.298        0.187
victims                    0.250        0.250        0.500
recall lines               0.223        0.247        0.500
lookup cycles              0.500        0.500        0.500
write cycles               0.500        0.500        0.500
========================== ============ ============ ============

Seeds 1 to 6 gave the same recall window (0.500 victims and lines) and first
windows within 0.002 of these figures. The netlist run of the power script
gave 0.250, 0.979, 0.289, 0.250 and 0.247 for the first window and 0.000,
0.492, 0.193, 0.500 and 0.500 for the second.

Power at TT on the routed block of this run, every pin annotated from the
dump. The old window was cut from the testbench of commit bb237e7 with the
script's own functions, on the same netlist and parasitics:

================= ================= ============ =========== ============ ============
window            ns                standard     of which    macros       total
                                    cells (mW)   clock (mW)  (mW)         (mW)
================= ================= ============ =========== ============ ============
old full_load     1531.0 to 5531.0  16.156       7.301       33.928       50.084
full_load         1547.0 to 5547.0  16.443       7.407       34.045       50.487
full_load_recall  6747.0 to 7947.0  17.348       7.534       34.154       51.503
idle              958.0 to 3358.0   0.503        0.379       1.418        1.921
snoop_only        958.0 to 3358.0   2.480        1.522       23.017       25.497
================= ================= ============ =========== ============ ============

The recall window draws 0.9 mW more in standard cells and 1.0 mW more in all,
so it is the one that sets the IR figure. The macro figures rest on the
kit's typical-only views and are estimates, and sign-off adds 1.31 mW to
each 64x256 on top of them. Against the first window the ratios are 3.06%
(idle) and 15.08% (snoop-only), both within their limits.

``make bench`` (lock, design, bench, mutants, coverage, 4 jobs, 4 min 53 s)
gave ``SIGNOFF PARTIAL`` with design, bench, coverage and mutants passed and
lock not applicable in this working copy. The mutant survivors are 3, 22,
28, 90 and 92, those already listed in *Gully-STAG verification*, section
Mutation survivors, and in ``signoff/pending``. The script was seen to exit
with 2 on ``--window full_load_nothing``.
``python3 -m pytest -q tests`` passed its 74 tests, and
``tests/sram_enable/run.py`` gave all eight cases as expected, the new
full-load run among them.

Not checked
-----------

* The sign-off's own power and IR figures, which were not run on this block.
  Its configuration names the workload ``test=full_load`` without a window,
  so those figures average the whole run, warm-up, refill and drain
  included, and neither window sets them yet. A ``[power]`` table with
  ``from_ns = "full_load_recall_start_ns"`` and
  ``to_ns = "full_load_recall_end_ns"`` in ``signoff/gully_stag.toml`` passes
  ``signoff validate`` but was not added or run.
* The sign-off record, which the new full-load figures will move.
* Glitch power and other corners, as for every power figure of the project.
