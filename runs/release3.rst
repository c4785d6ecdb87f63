release3: make signoff on the closed design, at commit a678422
===============================================================

``make signoff`` rebuilt the block from synthesis with the closure review's
changes: the frozen outline, the line registers held from bit 0, the hold
margin of 12 ps, the bench's new checks and the two windows of the full-load
run, with sign-off's power and IR judged over the recall window. It took 29
minutes 34 seconds at 8 threads and 8 jobs. The commit named in the hand-off
manifest, 978983a, only added the closure review table to the documents while
the run went on.

Result
------

Every own check passed on the routed block (variant ``release_eco``):

============================= ============================================
check                         result
============================= ============================================
floorplan and scan targets    18 of 18, die 129.330 x 190.080 um, starting
                              utilization 54.0% in the frozen outline
scan shift, 16 chains         no mismatch
four-state reset simulation   4 of 4 runs
power ratio, idle             2.92% of full load (at most 15%)
power ratio, snoop-only       14.95% of full load (at most 35%)
SLVT share                    506 of 50,330 cells, 1.0% (at most 35%)
============================= ============================================

The sign-off command passed 29 checks, the die-area goal among them
(24,583 um2, at most 24,700), and the RTL check paired every register. It
failed only ``record``::

    FAIL  record       25 of 30 items passed, 0 s
      fail listed: 7 figures are not in runs/signoff.csv (--record writes them): ...
      fail bench_cycles: 8296, recorded as 5846 (within 117)
      fail bench_full_load_evictions_per_cycle: 0.298, recorded as 0.378 (within 0.00756)
      fail bench_full_load_recall_lines_per_cycle: 0.247, recorded as 0.223 (within 0.00446)
      fail power_mw: 54.261, recorded as 45.65 (within 0.913)

Each of these moved by design. The full-load run now holds two windows
(*Gully-STAG specification*, section Full load): its first window serves
every victim a modified line (0.247 recall lines a cycle, was 0.223) and
leaves fewer write slots to evictions (0.298 a cycle, was 0.378), and the
recall window adds 2,450 cycles to the run and the seven figures of its own.
Sign-off's power is now read over the recall window, which carries the
recall path at its stated rate of 0.5 lines a cycle, instead of over the
whole run: 54.26 mW, of which 36.77 mW are macros. The figures were
therefore recorded from this block with ``--record`` (run ``record3``).

============================== ============== ==============
figure                         release2       release3
============================== ============== ==============
setup slack, func, SS          +20.7 ps       +40.1 ps
hold slack, func, FF           +4.5 ps        +9.2 ps
setup slack, shift, SS         +227.9 ps      +224.7 ps
clock skew                     26.7 ps        24.6 ps
mean clock latency, SS         306.2 ps       305.8 ps
clock-pin slew, TT             22.1 ps        21.8 ps
port register skew             13.9 ps        14.8 ps
power (estimate)               45.7 mW        54.3 mW
static IR drop (estimate)      1.55%          2.17%
placed cells                   48,833         50,330
utilization                    61.1%          61.5%
signal wire                    465,255 um     469,486 um
mutants                        27 of 30       28 of 30
============================== ============== ==============

IR drop
-------

Sign-off's drop on VDD rose from 1.55% to 2.17% (15.2 mV) of its 2.4% at
full-load power, with the worst point at the recall buffer's check-bit
register file, and VSS reads 1.38%. The recall window runs the recall
buffer's three macros and its SEC-DED logic at their full rate in the
south-east corner, where the whole run had averaged them down before.

The hand-off drop map of the same load reads less: 10.76 mV (1.54%) on VDD
and 9.73 mV (1.39%) on VSS at 1.25 times the power, at a macro clock buffer
beside the same register file. The two differ by more than a tenth, for
three reasons. The map takes the macros at the requirements' IR figures
(2 mW for the register file, 1.5 mW for a tag macro), while sign-off takes
their Liberty power, 5.56 mW for the register file with its two clock pins
and 2.85 mW a tag macro, plus 1.31 mW for each 64x256. Sign-off uses the
kit's layer resistances and the map the flow's. And sign-off reads the drop
at the macro's pins, where the register file draws its whole current, while
the map spreads the macro's current over its supply pins. Sign-off's figure
is the judge, and it passes. At 1.25 times its power it would be 2.71%,
within the 3% that the requirements give.

Hold
----

The worst hold ends at FF are the L1 recall data inputs into the recall
buffer's first stage, as in run ``hold12``. The ECO stage's port margin of
12 ps left them all above +9 ps, and no hand step was needed.

======= ======================================== ========================================
slack   start                                    end
======= ======================================== ========================================
9.2 ps  ``l1_d_rcl_data[449]`` (input)           ``u_recall_buffer.stage1_data[449]``
9.3 ps  ``l1_d_rcl_data[468]`` (input)           ``u_recall_buffer.stage1_data[468]``
9.9 ps  ``l1_d_rcl_data[253]`` (input)           ``u_recall_buffer.stage1_data[253]``
10.0 ps ``l1_d_rcl_data[11]`` (input)            ``u_recall_buffer.stage1_data[11]``
10.0 ps ``l1_d_rcl_data[226]`` (input)           ``u_recall_buffer.stage1_data[226]``
======= ======================================== ========================================
