route5 to route7: the stack gap within the channel rule
=======================================================

RTL of commit 728d4e8, 8 threads, ``make flow-all`` (the flow, its ECO stage
and the publication) in about 2 minutes each.

``route5`` repeated ``route4`` from the committed scripts, and its ECO stage
gave a DEF identical to that of ``eco4``, byte for byte.

Cause
-----

The floorplan target check of CI failed on the stack gap of ``route1``::

    FAIL  macro channels: u_recall_buffer.u_data_high.u_ram: 0.48 um channel on the south side
          u_tag_side_i.u_way_0.u_ram: 0.48 um channel on the south side
          ...
    16 of 17 targets met; missed: macro channels

A channel beside a macro must be 0 or at least 15 um wide, and the check
takes a gap of up to 0.1 um as abutting. The spacing fault needs less than
0.48 um: the upper macro's lowest pin lies 0.048 um above its edge.

Fix
---

Stacked macros stand 0.096 um apart, two M4 tracks (``route6``). The
detailed router closed with no marker, and the router no longer warned of
pins reachable only through a blockage. The placement moved with the macros,
and the last global route left one edge over the reserve at (45.0, 88.9) um,
horizontal, at the centre of the die. A trial route of the tree stage with a
tenth of M6 kept back as well had none, so the flow now keeps a tenth on M6
too (``route7``).

============================================ ============ ============
figure                                       route6_eco   route7_eco
============================================ ============ ============
edges over the reserve, last global route    1            0
router markers, antenna violations           0, 0         0, 0
setup WNS, SS (flow)                         +78.4 ps     +60.4 ps
hold WNS, FF (flow), before and after ECO    +2.5, +5.1   +1.5, +4.2
ECO hold buffers, nets routed again          16, 34       19, 40
hold cells                                   1,877        1,877
cells without taps, fill and decaps          48,729       48,729
register skew, SS                            26.3 ps      26.0 ps
signal wire                                  464,138 um   464,059 um
drop on VDD fed at the bumps (estimate)      2.44%        2.44%
floorplan target check                       17 of 17     17 of 17
============================================ ============ ============

The new placement has 4% more wire than ``route4`` (464 against 447 mm) and
the flow's power estimate rose from 53.8 to 58.0 mW, which took the drop
estimate on VDD from 2.29% to 2.44%, over the limit of 2.4%. That estimate
uses SS and the timer's default activity; sign-off's drop has not been run.
``route7_eco`` was published until ``route9_eco`` (record ``route8``) took its place.
