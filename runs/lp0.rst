Run lp0: where release 1.1's power goes
========================================

The routed release 1.1 block (``build/gully_stag_eco1``, variant
``release_eco1``) was counted before any low-power change, in two measures.
The first is the sign-off measure, taken from the ``signoff/gully_stag_eco1.toml``
run of ``release1.4``. It gives per-instance power at the typical corner on
the parasitics that sign-off extracts, with the pin activity of the recall
window of the full-load run (6,728 to 7,928 ns). The second is the hand-off
power report, made again from the same block into ``build/lp_census``
(8 minutes)::

    make power-report BLOCK_DIR=$PWD/build/gully_stag_eco1 OWN_DESIGN=build/eco1/design.json \
      POWER_WORK=$PWD/build/lp_census/power_work REPORT_DIR=$PWD/build/lp_census

It gave the 1.1 figures of every window to the last digit. Every table below
comes from ``scripts/power_census.py``, run by ``make power-census
CENSUS_SIGNOFF=<release1.4 build>/signoff/gully_stag_eco1`` (3 minutes, the
report above reused). It reads the routed DEF, each window's per-instance
power, the pin activity that the timer reads from each window's dump, the
dumps themselves cycle by cycle, and clock arrivals from two timer sessions
on the report's netlist and extracted parasitics with the functional
constraints. Its tables are in ``build/lp_census/census``. Its groups of
clock, register and logic cells match each power report within 1% in all five
windows, or it stops.

The goal
--------

Release 1.1 draws 17.561 mW in the sign-off measure and 17.867 mW in the
hand-off report. The 15.18 mW goal is 85% of the second, so in the measure
that judges it the cut is 13.6%. The same 15% taken from the sign-off figure
would be 14.93 mW. The 0.306 mW between the two measures is spread over every
unit (combinational 0.192 mW, registers 0.081 mW, clock 0.033 mW). The two
runs differ in simulator, parasitics and a 19 ns offset of the window, and
the difference was not traced further.

========== ================ ======= ========= ====== ====== ====== =====
measure    window           clock   registers logic  cells  cut    cut
                            (mW)    (mW)      (mW)   (mW)   (mW)   (%)
========== ================ ======= ========= ====== ====== ====== =====
sign-off   recall           7.859   4.558     5.144  17.561 2.381  13.6
hand-off   recall           7.892   4.639     5.336  17.867 2.687  15.0
hand-off   full load        7.777   4.088     5.050  16.914
hand-off   snoop-only       1.568   0.447     0.551  2.566
hand-off   idle             0.370   0.092     0.050  0.512
========== ================ ======= ========= ====== ====== ====== =====

Clock tree
----------

The tree stage of release 1.0, whose tree 1.1 keeps, logged 1,605 buffers
on ``clk`` in ten levels, a latency of 316.1 to 328.4 ps, a skew of 12.3 ps
and 24,631 um of estimated wire. The routed block holds those 1,605 buffers
and 13 macro clock buffers on ``clk``, with 25,131 um of routed wire. Its
1,140 clock gates are the six unit gates (ICGx2) and 1,134 synthesis gates
(ICGx1). Of the synthesis gates, 942
drive a single BUFx24 that drives 5 to 7 flops (441 with 7, 415 with 6, 86
with 5), 132 drive two buffers and 13 drive flops directly. They carry 252
distinct enables, up to 44 gates on one enable. Insertion is the late arrival
at the sinks with the 5% derates of the constraints, on the slow and typical
libraries over the same typical extraction. The registers of ``clk`` lie 326
to 358 ps at SS, 32 ps apart.

========================== ===== ======= ====== ======= ====== ====== ======== ====== ====== ======
part                       gates buffers buffer wire    sinks  sinks  SS       recall full   snoop
                                         levels (um)           a leaf (ps)     (mW)   load   only
                                                                                      (mW)   (mW)
========================== ===== ======= ====== ======= ====== ====== ======== ====== ====== ======
clk ungated                5     41      8-10   1,122   82     4.1    327-340  0.328  0.329  0.329
u_gate_tag                 134   207     7-8    3,427   952    5.3    342-358  0.993  1.123  0.745
u_gate_snoop               31    60      7-8    1,161   209    4.5    326-336  0.001  0.311  0.285
u_gate_victim              189   238     7-8    5,412   1,639  7.6    332-346  1.260  1.116  0.004
u_gate_tracker             370   501     7-8    7,625   2,421  5.7    328-342  1.609  1.913  0.007
u_gate_recall              401   555     7-8    6,030   2,823  5.7    326-342  3.391  2.711  0.007
u_gate_csr                 1     3       8      98      79     39.5   333-334  0.000  0.000  0.000
u_gate_tag macro clocks    0     9       5      151     8      1.0    256-273  0.174  0.171  0.171
u_gate_recall macro clocks 0     4       6      105     4      1.3    266-277  0.084  0.083  0.000
clk_cfg                    9     18      2-3    157     71     4.7    107-110  0.019  0.019  0.019
========================== ===== ======= ====== ======= ====== ====== ======== ====== ====== ======

Gates count the unit gate of the part, and buffer levels count from the
port. Skew within a part is 11 to 17 ps at SS. In the recall window the
clock cells draw 7.859 mW, by size and place as follows.

================ ============== ===== ===========
master           role           cells recall (mW)
================ ============== ===== ===========
BUFx24           leaf           950   2.067
BUFx12f          upper tree     139   2.146
ICGx1            synthesis gate 1,134 1.010
BUFx8            leaf           356   0.733
BUFx24           upper tree     38    0.638
BUFx16f          upper tree     20    0.392
BUFx12f          leaf           69    0.359
BUFx12f          macro clock    13    0.257
BUFx8            upper tree     41    0.197
================ ============== ===== ===========

So the BUFx24 cells (988, with the 13 of ``clk_cfg``) draw 2.705 mW, the
BUFx12f cells (221) 2.762 mW and the BUFx8 cells (397) 0.931 mW. Only 13 of
the BUFx12f cells serve the macros. At idle the clock network's 0.370 mW is
almost all the ungated part (0.329 mW).

Register banks
--------------

A bank is the flops of one name without bit indices. Clock, D and Q are
toggles per cycle from the timer's activity, with a clock edge counted once.
"Changed" is the share of cycles in which a word of the bank changes, counted
on the dump, where a word drops the last index of an array and takes a vector
whole. A bank's clock power is the flops' clock energy, 1.25 to 1.30 fJ a
clock edge as measured on flops clocked in every cycle while they hold, and
their share of the leaf buffer and synthesis gate above them. Its held part
is the share of that power spent in clocked cycles without a change, which
a gate per word on its load enable can save at most.

=============================== ===== ===== ===== ======= ======= ======= ======
bank                            flops clock Q     changed clock   held    held at
                                                          (mW)    (mW)    full
                                                                          load
=============================== ===== ===== ===== ======= ======= ======= ======
u_binv_engine.drop_q            128   1.00  0.000 0.002   0.235   0.235   0.241
u_binv_engine.pending_q         128   1.00  0.010 0.039   0.232   0.223   0.233
u_recall_buffer.check_pairs     128   1.00  0.249 0.500   0.276   0.138   0.212
u_replay_tracker.entry_wait     512   0.03  0.000 0.000   0.098   0.097   0.160
u_binv_engine.data_count_q      48    1.00  0.021 0.063   0.089   0.083   0.088
u_binv_engine.recall_count_q    48    1.00  0.021 0.063   0.086   0.081   0.086
u_tag_side_d.age_q              28    1.00  0.000 0.000   0.064   0.064   0.030
u_replay_tracker.free_high      32    1.00  0.015 0.249   0.058   0.043   0.027
u_recall_buffer.stage1_data     512   0.50  0.251 0.500   0.954   0.000   0.475
=============================== ===== ===== ===== ======= ======= ======= ======

Figures are those of the recall window in the sign-off measure, with the
changes counted on the recall dump of the hand-off report. 110 banks are
clocked in every cycle of that window, and the held part of all 146 that hold
in some clocked cycle is 1.65 mW (2.46 mW at full load, 0.55 mW at
snoop-only). Further down the list, ``free_low`` and ``entry_valid`` of the
replay tracker hold 0.028 mW each, ``age_q`` of the tag sides 0.03 to
0.06 mW and their ``check_pairs`` 0.02 mW each. At full load the 512-bit first stage
of the recall path is clocked in half the cycles but a line enters in a
quarter, so its gate's enable, coarser than the line's valid, leaves
0.48 mW. At snoop-only the tag sides' ``age_q`` and ``check_pairs`` lead
(0.07 and 0.03 mW each).

Logic and hold cells
--------------------

Logic is classed by unit as in the hand-off power report. In the recall window
the repair buffers draw 2.07 mW, the recall buffer 1.08 mW, the replay
tracker 0.66 mW, tag side I and the victim engine 0.46 mW each and tag side D
0.24 mW. A logic cell's toggle is counted as unused when no bank that takes
the cell's result by its data pin is clocked at the next edge. Logic that
reaches a port, a macro, a gate enable or a reset counts as used.

================================ ===== ====== ====== =======
bank fed                         flops cells  logic  unused
                                              (mW)   (mW)
================================ ===== ====== ====== =======
u_recall_buffer.stage1_data      512   1,135  0.214  0.107
u_recall_buffer.stage2_data      512   2,796  0.525  0.072
scan inputs (functional mode)          2,169  0.070  0.069
u_binv_engine.head_line          38    369    0.083  0.041
u_binv_engine.inv_addr_q         76    610    0.045  0.021
u_replay_tracker.entry_line      1,216 1,677  0.202  0.018
================================ ===== ====== ====== =======

The recall staging (both data stages and their check bits) is the one wide
datapath that toggles much in cycles in which no line enters, at 0.20 mW. The
logic in front of the tag sides' lookup registers (``read_line``,
``slot_word``) stays under 0.014 mW.

The 4,580 hold cells (all HB cells, none of another master) draw 0.469 mW.
2,039 of them sit on register data (0.279 mW), 1,978 on scan inputs
(0.069 mW), 199 at output ports (0.045 mW) and 65 at macro inputs
(0.026 mW).

Causes and levers
-----------------

The most that each lever can save, in mW, ranked by the recall window of
the sign-off measure. The levers overlap. The bank lever counts the leaf
buffers and gates that the first and third also price, so their sum
(4.98 mW) is an upper bound and not a plan.

=== ========================================================= ====== ====== ====== ======
#   lever                                                     now    recall full   snoop
                                                                            load   only
=== ========================================================= ====== ====== ====== ======
1   register banks gated by word on their load enables        6.98   1.65   2.46   0.55
2   1,253 buffers right below synthesis gates as BUFx8        2.40   1.12   1.00   0.05
3   synthesis gates that share an enable merged (sink          1.01   0.79   0.74   0.08
    clustering), 882 of 1,134
4   upper tree buffers (BUFx12f to BUFx24) as BUFx8            3.33   0.54   0.55   0.12
5   hold cells, all removed                                   0.47   0.47   0.35   0.03
6   wide datapaths held by the registers that feed them       2.34   0.34   0.35   0.01
7   logic on scan inputs                                      0.07   0.07   0.05   0.01
=== ========================================================= ====== ====== ====== ======

The cut needed is 2.38 mW in the recall window by the sign-off measure,
2.54 mW at full load and 0.39 mW at snoop-only, with idle kept at 0.512 mW.
Lever 2 acts mostly on the 952 BUFx24 below the gates. Resizing prices a
smaller buffer by the internal energy per output toggle
that each size shows in the tree (BUFx8 against the larger size), and keeps
the wire's switching. Merging prices the gates alone. Gating is priced
without the new gates, each of which draws about 0.9 uW while its clock
runs. The hold cells guard a margin of 9.3 ps at FF against the goal of
+7 ps, so little of lever 5 is free. All standard-cell leakage is 0.08 mW at
the typical corner in every window, so a swap to RVT is reported apart and
counted as no saving.

Not measured
------------

No lever was tried, and none was checked for timing, insertion, skew or hold.
The sign-off window has no dump, so its changed words and unused toggles
come from the recall dump of the hand-off report, 19 ns later in another
simulator.
The timer does not split a flop's power by pin, so the clock energy of a
flop is the one measured on holding flops. Banks that hold by a feedback mux
are clocked in every cycle, so the logic in front of them always counts as
used. The insertion figures rest on the extraction of the power report, not
on the timing of sign-off. Macro power, an estimate on the kit's typical-only SRAM
views, is outside this census. ``tests/test_power_census.py`` covers the
script on a small committed block (15 passed), including the inputs that
must stop it.
