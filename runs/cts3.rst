cts3: a trial clock tree on the place3 placement
================================================

Repository at 31cd375 for the placement, with the stock tree step run on a
copy of ``place3``, 8 threads, 44 s. The tree itself is the stock one; the
trial was to see whether the constraints and the placement carry into the
tree stage.

Cause
-----

With the stock step, repair after the tree found 12,988 endpoints that missed
hold and stopped at its limit of 10,403 buffers, after 10,323 hold buffers.
The largest groups of them ended at the scan enables of the scan flops and at
the ``scan_en`` tree, and at the muxes in front of register banks. The step
repairs with the constraints as they stood before the tree, where input
delays count from the clock's source, while the registers now see the clock
173 to 325 ps later, so every input port seemed to miss hold. Setup ended at
-31.9 ps, at ``scan_out[14]``.

Reading the constraints again once the tree exists moves every port delay to
the tree's mean arrival. It also moved the reset ports, whose only limit is
their set_max_delay, and the tree's latency then came out of that bound:
``rst_n`` to ``u_replay_tracker.free_high[0]`` missed by 177 ps.

Fix
---

The tree step skips its own repair, and a hook after it reads the functional
constraints again with the tree marked as built, keeps ``scan_en`` free,
repairs setup and hold and legalizes. The reset ports' input delays count from
the clock's source, so their bound is the same before and after the tree.

============================================ ============= =============
figure (functional mode, slow and fast)      stock step    with the hook
============================================ ============= =============
hold buffers                                 10,323        4,463
setup WNS                                    -31.9 ps      41.8 ps
setup TNS                                    -203.1 ps     0.0 ps
hold WNS                                     not reported  14.8 ps
cells without taps                           not reported  52,785
SLVT share                                   not reported  1.3%
utilization                                  63%           60.3%
============================================ ============= =============

The tree reached 7,594 sinks on ``clk`` at a latency of 173.4 to 324.9 ps, with
151.5 ps of skew, and the setup skew into the unit clock gates' enables is
266.6 ps. The hold buffers are still twice the 2,000 of the cell plan: the
SRAMs sit on the same tree as the registers, and the shift paths need hold
repair across the tree's skew. Both are for the tree stage, which has no
settings of its own yet. Parasitics are placement estimates; nothing was
routed.
