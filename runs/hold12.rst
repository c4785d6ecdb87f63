hold12: hold repair margin of 12 ps, on the frozen outline
==========================================================

Hold at FF was the thinnest sign-off figure of ``release2`` (+4.5 ps). The
block was first rebuilt unchanged on the frozen outline (run ``base``, commit
a0f6615, variant ``base_eco``), and the sign-off timing group was run on it
with its own extraction (``--only timing``, 17 minutes at 4 jobs). It gave
the figures of ``release2`` to the picosecond: setup +20.7 ps at SS and hold
+4.5 ps at FF, both modes clean. The ECO stage's hold targets therefore still
leave sign-off's hold clean without a hand step.

The worst hold ends at FF were register to register, inside the recall
buffer and the victim engine:

======= ============================================ ============================================
slack   start                                        end
======= ============================================ ============================================
4.5 ps  ``u_recall_buffer.stage1_check[61]``         ``u_binv_engine.line_q[9][27]``
4.5 ps  ``u_recall_buffer.skid_data[214]``           ``u_recall_buffer.l2_rcl_data[197]``
4.6 ps  ``u_binv_engine.writes_q[4][1][1]``          ``u_binv_engine.writes_q[2][1][2]``
4.7 ps  ``u_recall_buffer.stage1_data[510]``         ``u_recall_buffer.stage1_data[467]``
4.8 ps  ``u_recall_buffer.check_pairs[100]``         ``u_recall_buffer.stage2_data[340]``
======= ============================================ ============================================

Each is a short path that the flow repaired to its margin of 5 ps (flow
figure +5.1 ps at FF), and sign-off's extraction read 0.5 to 1 ps less. A
top that times the block flat reads hold inside a block some 4 to 6 ps worse
than the block alone, so a 5 ps margin leaves nothing for it.

Fix
---

``HOLD_SLACK_MARGIN`` went from 5 to 12 ps (commit 9a42ea5). Run ``hold12``
rebuilt the block from synthesis with it (variant ``hold12_eco``, 2.4
minutes at 4 threads), and the sign-off slack check ran on it
(``--only slack``):

============================== ============== ==============
figure                         base           hold12
============================== ============== ==============
setup slack, func, SS          +20.7 ps       +35.3 ps
hold slack, func, FF           +4.5 ps        +9.6 ps
hold slack, FF, flow figure    +5.1 ps        +12.1 ps
hold cells                     1,864          3,340
standard cells                 48,833         50,309
cell area                      7,740.2 um2    7,836.4 um2
utilization                    61.1%          61.5%
router markers left            0              0
global route overflow          (not read)     7 edges
============================== ============== ==============

The worst hold ends at FF are now input ports of the L1 interface, which the
ECO stage gives delay cells below its own port margin of 12 ps:

======= ============================================ ============================================
slack   start                                        end
======= ============================================ ============================================
9.6 ps  ``l1_d_rcl_data[251]`` (input)               ``u_recall_buffer.stage1_data[251]``
10.8 ps ``l1_d_rcl_data[58]`` (input)                ``u_recall_buffer.stage1_data[58]``
10.9 ps ``u_recall_buffer.stage2_data[180]``         ``u_recall_buffer.stage2_check[20]``
10.9 ps ``l1_d_rcl_data[10]`` (input)                ``u_recall_buffer.stage1_data[10]``
10.9 ps ``l1_d_miss_addr[33]`` (input)               ``u_replay_tracker.miss_in_line[1][33]``
======= ============================================ ============================================

The flow's own extraction reads these 2.5 ps better than sign-off's. The
setup gain is placement noise, not an effect of the margin. Only the slack
group was run on ``hold12``; the whole sign-off runs on the closed design.
