rtl2: line registers counted from bit 0, and the RTL check without moved registers
==================================================================================

Closure review finding C3. ``rtl0`` is the frozen RTL of commit 2538f8b built
at bb237e7, ``rtl1`` has the victim engine recoded (commit 3923399) and
``rtl2`` also the replay tracker and snoop pipe (commit 11fddc8). Each ran
``make flow-all`` on 4 threads in about 3 minutes, and the sign-off's RTL
check (``signoff run --only rtl -j 4``) ran on each published block.

Cause
-----

The configuration listed every register of seven units as moved by
synthesis, although synthesis moves none. With that entry taken out of a
copy of the configuration, the RTL check failed on ``rtl0``::

    FAIL  rtl          3 of 6 items passed, 190 s
      fail outputs: 64 of 787 outputs differ from the RTL: l1_d_inv_addr[12], ...
      fail registers: 1552 of 8139 registers' next states differ from the RTL:
        u_binv_engine.credit_q[0][0], ..., u_binv_engine.head_line[12] and 1547 more
      fail macros: 16 of 1034 macro inputs differ from the RTL:
        u_tag_side_i.u_way_3.u_ram/addr_in[6], ...
      note: 128 registers of the RTL have no partner: u_binv_engine.drop_q[15][6], ...
      note: 464 registers of the final netlist have no partner:
        u_binv_engine.drop_q[0][0][0], ...

The sign-off's RTL reader turns every unpacked array into a memory and
splits it into one register for each word, with the bits of a word numbered
from 0 whatever range the element declares. Synthesis keeps the declared
range. For the six arrays of ``[43:6]`` line registers (``line_q`` and
``inv_addr_q`` of the victim engine, ``entry_line``, ``miss_in_line`` and
``fill_in_line`` of the tracker, ``queue_line`` of the snoop pipe), a name
such as ``line_q[3][12]`` was address bit 18 in the RTL and address bit 12
in the netlist. Bits 6 to 37 were paired with the wrong partner, and bits 38
to 43 were found only in the netlist::

    differs registers u_binv_engine.line_q[0][6]
    only in the final netlist: u_binv_engine.line_q[0][38]

Every register loaded from these lines followed, as did two set address pins
of each tag macro. That covers the victim, snoop and tracker lines, the tag
sides' read line and fill stage, the tracker's wait masks and replay
address, and the engine's drop masks and credits. The drop masks, like the
pending and write masks, are named by word in the RTL and by bit in the
netlist. The check pairs the other two all the same, but not the drop masks,
whose next states compare against the mispaired lines. The tag sides, the
recall buffer and the register port hold no such array. The tag sides failed
only through the lines that they read, and the points of the recall buffer
and the register port that ``rtl0`` left undecided are proved in ``rtl2``.

Fix
---

The six arrays are declared ``[37:0]``, with bit 0 holding address bit 6,
and the victim engine takes the set index as ``[7:0]``. Ports, the
combinational arrays and all other registers are unchanged. Synthesis gives
the same netlist as before (40,795 cells, 8,245 flip-flops, 1,140 clock
gates) but for the names of the line registers' bits. With those names of
``rtl0`` lowered by 6, its netlist equals that of ``rtl2`` character for
character.

The configuration no longer lists any moved register.

=========== ======================== =========================== ========================
item        ``rtl0``, entry removed  ``rtl1``, six units listed  ``rtl2``, nothing listed
=========== ======================== =========================== ========================
ports       pass                     pass                        pass
outputs     64 of 787 differ         787 of 787 proved           787 of 787 proved
registers   1,552 of 8,139 differ    8,281 of 8,300 proved       8,239 of 8,247 proved
clocks      8,117 of 8,117 proved    8,278 of 8,278 proved       8,245 of 8,245 proved
resets      8,117 of 8,117 proved    8,278 of 8,278 proved       8,245 of 8,245 proved
macros      16 of 1,034 differ       1,034 of 1,034 proved       1,034 of 1,034 proved
random      not run                  no difference, 64 runs      no difference, 64 runs
verdict     fail                     pass                        pass
time        190 s                    403 s                       261 s
=========== ======================== =========================== ========================

With the committed configuration the check gave the same items on ``rtl2``
in 237 s, with this note::

    PASS  rtl          7 of 7 items passed, 237 s
      note: not a full proof: 8 of 26558 compare points rest on 20000 random
        cycles (l1_d_miss_ready, l1_i_miss_ready, u_replay_tracker.tracked[0] and 5 more)

Behaviour
---------

The sign-off's design, bench, coverage and mutant checks (``make bench``)
passed on the recoded RTL. The lock check had nothing to compare.

========== ======================================================
check      result
========== ======================================================
design     14 of 14 items
bench      12 of 12 runs pass
coverage   lines 99.5% (948 of 953), branches 99.1% (335 of 338)
mutants    27 of 30 over all modules (90%), 18 of 20 in control
           logic (90%), survivors 3, 22, 28, 90 and 92
========== ======================================================

The project's tests (``pytest``) passed, 74 of 74. The equivalence check
proved the placed netlist of ``rtl2`` equal to the recoded RTL (exit 0,
18 s). Against the frozen RTL, with the hints written for the recoded RTL, the
same check gave no answer within its 300 s budget (exit 2). The frozen and
the recoded units were also read by Yosys with ``read_slang``, as the RTL
check reads them, and mapped to registers. With source locations removed,
the two netlists of each of the three units are identical.

Layout
------

Only names differ between the netlists of ``rtl0`` and ``rtl2``, yet the
layout changed, and with it the slack.

============================================ ============== ==============
figure (flow report)                         ``rtl0_eco``   ``rtl2_eco``
============================================ ============== ==============
setup WNS, SS                                +21.5 ps       +34.3 ps
hold WNS, SS                                 +12.1 ps       +16.7 ps
setup WNS, FF                                +207.9 ps      +232.2 ps
hold WNS, FF                                 +5.1 ps        +5.2 ps
clock skew, SS                               26.8 ps        26.5 ps
port registers from the mean, SS             15.0 ps        16.7 ps
standard cells                               48,833         49,006
hold cells                                   1,864          1,934
cell area                                    7,740.2 um2    7,746.4 um2
signal wire                                  465,255 um     468,596 um
router markers                               0              0
power at SS, default activity                51.6 mW        51.7 mW
drop on VDD fed at the bumps (estimate)      1.98%          1.97%
SLVT share                                   0.8%           1.0%
============================================ ============== ==============

The sign-off's slack and electrical checks (``signoff run --only
slack,electrical -j 4``, 251 s) passed on ``rtl2_eco``, 42 of 42 and 13 of
13 items::

    pass setup/func/SS - 0.041049 ns (at least 0), u_binv_engine.new_line[23]$_DFFE_PP_/QN
      to u_replay_tracker.l2_replay_addr[36]$_DFFE_PP_/D
    pass hold/func/FF - 0.003523 ns (at least 0), u_recall_buffer.stage2_data[97]$_DFFE_PP_/QN
      to u_recall_buffer.check_pairs[27]$_SDFFE_PP0P_/SI

Setup slack rose from +20.7 ps in ``release2`` to +41.0 ps, and hold slack
at FF fell from +4.5 ps to +3.5 ps, on a scan path that the functional mode
also times.

The size, structure, equiv and crossings checks (44 s) and the bench on
the synthesized and final netlists (``gatesim``, 24 of 24 items, 393 s)
also passed on ``rtl2_eco``.

Not checked
-----------

Of the eight compare points that rest on random cycles, six are the
tracker's occupancy count and two the L1 miss readies computed from it. The
count sums one bit for each of the 32 entries, and the proof leaves its next
state undecided. These registers pair by name. The whole sign-off was not
run on ``rtl2``. Its layout, DRC, LVS, power, IR, clock and other timing
checks were not run on this block, and its record check has not compared
these figures with ``runs/signoff.csv``. The setup slack moved by more than
the record's band, so the next ``make signoff`` needs a new record.
