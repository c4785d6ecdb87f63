route8 and route9: wider top straps, and budgets from the routed tree
=====================================================================

RTL of commit 728d4e8, 8 threads, ``make flow-all`` in about 2 minutes
each. ``route8`` changed the grid alone, ``route9`` (commit 0ec029d) added the
refreshed constraints of the ECO stage and the routed report.

Cause
-----

The flow's drop estimate on VDD for ``route7_eco`` was 2.44%, over the limit
of 2.4%, and sign-off's hold check failed on it where the flow's report had
passed::

    fail hold/func/FF: -0.001372 ns (at least 0), l1_i_miss_addr[20] to
      u_replay_tracker.miss_in_line[0][20]$_DFFE_PP_/D; 1 of 18529 endpoints miss

The flow had put that end at +4.2 ps. Its routed stages were timed with the
constraints written after the tree, whose input delays count from the
register that stood at the mean arrival then. Sign-off picks that register
afresh on the routed block, and the ends fed straight from the input ports
move with it.

Fix
---

The M8 and M9 straps are 2.0 um wide with 3.0 um between them, the widest
that the deck allows, at the same pitch, so every pad still covers two straps
of each net. The ECO stage and the routed report read the functional
constraints again once the wires are extracted, so their port budgets count
from the routed tree, and the ECO stage writes those constraints for the
final stage.

============================================ ============ ============
figure                                       route7_eco   route9_eco
============================================ ============ ============
drop on VDD fed at the bumps (estimate)      2.44%        2.21%
drop on VSS fed at the bumps (estimate)      1.76%        1.55%
power at SS, default activity                58.0 mW      57.9 mW
setup WNS, SS (flow)                         +60.4 ps     +72.5 ps
hold WNS, FF (flow), before and after ECO    +1.5, +4.2   +1.6, +5.1
ECO hold buffers, nets routed again          19, 40       13, 26
hold cells                                   1,877        2,100
cells without taps, fill and decaps          48,729       48,907
SLVT share                                   1.6%         1.3%
mean clock latency, SS and FF                285.8, 177.0 296.1, 183.7 ps
register skew, SS and FF                     26.0, 17.1   25.5, 16.9 ps
router markers, antennas, global overflow    0, 0, 0      0, 0, 0
============================================ ============ ============

The wider straps moved the placement a little through the M7 vias, which
changed the hold count by about 220 cells at the tree stage; the total of
2,100 is near the 2,000 that the cell plan allows for.
