place4: the RTL with synchronous resets
=======================================

Repository at be1d8f7, 8 threads, 56 s from synthesis to the placement
check and the picture, followed by a trial tree (``cts4``) with the hook of
``cts3``. Since ``place3`` the RTL resets every flip-flop outside the two
synchronizer modules synchronously, takes the register port's acknowledge
only through its synchronizer and chooses the tracker's free entries a cycle
ahead.

Result
------

Synthesis gave 38,932 cells (5,794 um2), 7,653 flip-flops and 1,056 clock
gates, 2.6% SLVT. The scan swap replaced 7,641 flip-flops and kept the 12 of
the synchronizers; none is left with an asynchronous reset. The outline came
to a core of 123.552 x 183.600 um at 54.0%.

At placement every setup path meets, by 3.8 ps::

    l2_rcl_ready -> u_recall_buffer.rcl_ready                          3.8 ps
    u_recall_buffer.stage1_data[27] -> corrected_event                 21.0 ps
    u_recall_buffer.stage1_data[286] -> uncorrectable_event            32.1 ps
    u_binv_engine.open_q[0] -> u_binv_engine.inv_drop_q[1]             49.1 ps

The closest is the recall buffer's ready, which takes ``l2_rcl_ready`` through
its logic in the cycle after the port's 450 ps budget. The tracker's count of
tracked misses, the worst internal path of ``place1``, no longer appears among
the twenty worst.

The trial tree met setup by 26.6 ps and hold by 15.0 ps in functional mode,
with 6,324 hold buffers. The clock now has 1,056 gates under it, and its skew
rose from 151.5 ps in ``cts3`` to 170.7 ps, which is most of the rise in hold
buffers.

==================================== ============ ============
figure                               place4       cts4
==================================== ============ ============
setup WNS                            3.8 ps       26.6 ps
setup TNS                            0.0 ps       0.0 ps
hold WNS                             -10.2 ps     15.0 ps
cells without taps                   45,284       52,681
SLVT share                           6.0%         5.3%
utilization                          58.5%        61.2%
edges over capacity (trial route)    29           35
placer's final overflow              0.0985
==================================== ============ ============

Not checked: routing, DRC, IR drop, the shift mode's slack.
