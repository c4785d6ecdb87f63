route1: the first routed block
===============================

RTL of commit 728d4e8, with the tree settings of ``cts5`` in the flow's
working copy, 8 threads, 1 min 46 s from synthesis to GDS. The RTL now
carries the recall buffer's skid register, which brought 8,245 flip-flops and
40,718 synthesized cells.

Cause
-----

The detailed router closed with five spacing markers on M4, each at the
lowest pin of an upper macro in a stack::

    Metal Spacing on M4 at ( 11.07 145.92 ) - ( 11.09 145.97 )
      srcs: net:_09022_ inst:u_tag_side_i.u_way_2.u_ram
    Metal Spacing on M4 at ( 93.81 48.96 ) - ( 93.85 49.01 )
      srcs: net:_08562_ inst:u_recall_buffer.u_data_low.u_ram

``rd_out[0]`` lies 0.048 um above the macro's lower edge, and the macro below
abutted it with an obstruction on M4 up to that edge. Hold repair also added
1,502 buffers at global route for 52 ends that missed, because the router's
repair pads every end that meets its margin narrowly as well. Global routing
left 11 edges over the platform's reserve of a quarter of the tracks, and the
regfile's two clock pins on one BUFx4f had a slew of 121 ps.

Fix
---

Stacked macros stand 0.48 um apart (ten M4 tracks), inside the rows' halo.
The hold repair at every stage pads only the ends that miss its margin.

======================================= ============ ============
figure                                  route1       route2
======================================= ============ ============
router markers                          5            0
hold cells (tree, global route)         2,271, 1,502 1,845, 145
hold WNS, FF                            +7.5 ps      -4.9 ps
setup WNS, SS                           +68.9 ps     +96.4 ps
edges over the reserve                  11           7
cells without taps                      50,175       48,231
======================================= ============ ============

Padding the near ends had kept every hold end positive, and without it
``route2`` missed by 4.9 ps at 21 ends after routing, which the ECO stage
takes instead (``route3``).
