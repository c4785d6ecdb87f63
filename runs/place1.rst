place1: first placement of the RTL
==================================

Repository at 7f07f76, 8 threads, 51 s from synthesis to the placement
check. Synthesis gave 42,430 standard cells (6,014 um2), 7,526 flip-flops and
406 clock gates, 4.8% of them SLVT, and estimated the clock met with 11 ps to
spare. The outline came to a core of 124.254 x 185.760 um. After the scan swap,
port buffers and repair, placement held 48,040 cells, 5.6% SLVT, at 58.1%.

Cause
-----

Every failing endpoint started at ``rst_n``::

    u_tag_side_i.u_way_0.u_ram/wd_in  rst_n  max_delay  -21.6 ps  launch 500.0  logic 193.7  buffer 187.9  wire 77.5
    u_tag_side_d.u_way_1.u_ram/addr_in rst_n max_delay   -6.9 ps
    u_snoop_pipe.queue_id[0]           rst_n max_delay   -3.5 ps

In functional mode ``test_mode`` is held at 0, so ``rst_n`` should reach only
the reset synchronizers' clear pins. Synthesis builds the test-mode bypass of
``stag_reset_sync`` as one OA222 that also holds the consensus term
``rst_in_n | released``. Case analysis cannot cut an arc through a consensus
term, so the timer carries ``rst_n`` through the bypass into the reset logic
of the whole ``clk`` domain, where its 1 ns bound leaves 500 ps after the
port budget. A small test in the timer confirmed it: with the select held at 0,
an AO22 mux blocks the deselected input and the OA222 does not.

An earlier synthesis trial, with ``stag_reset_sync`` flattened, had merged the
same mux into the logic behind it, which gave ``rst_n`` a path of 5 ps
negative slack to a tag address already at synthesis. Synthesis now keeps
``stag_reset_sync`` whole, so its output is one net for the reset tree.

The worst paths that do not start at a reset port meet by 5.0 ps. The worst
runs from ``u_replay_tracker.verdict_valid[1]`` through a chain of ten full
adders, a count of tracked misses, into ``l1_i_miss_ready``.

Fix
---

None in the flow: the constraint is right, and the path is a property of the
RTL. The bypass in ``stag_reset_sync`` should be a mux that case analysis can
cut, such as an instantiated AO22 and inverter, as ``stag_clock_gate``
instantiates its clock gate. The scan swap also left 182 flip-flops with an
asynchronous reset outside the synchronizers (the readies, ``l2_err_rail``,
the recall buffer's pointers and flags, the tracker's cancel and replay
flags), for which the kit has no scan flop.

========================================== ============
figure                                     place1
========================================== ============
setup WNS, all paths                       -21.6 ps
setup WNS, from registers and data ports   5.0 ps
setup TNS                                  -260.1 ps
hold WNS before repair                     -5.5 ps
trial global route, edges over capacity    17
========================================== ============

Not checked: hold after repair, anything after placement.
