route4 and eco4: the block that passes sign-off timing
======================================================

Repository at 0f0b15e with the RTL of 728d4e8, 8 threads: 2 min 22 s from
synthesis to GDS (``route4``), then 27 s for the ECO stage and the final
stage again (``eco4``). ``eco4`` was the first block published to
``build/gully_stag``. The run came
just before the three feed points a strap, so its ``gully_stag.bumps.toml``
was written again from the routed database by the floorplan's bump script of
that commit.

Result
------

``route4`` closed global routing with no overflow and the detailed router
with no marker and no antenna violation. Its extracted hold missed at FF by
up to 3.0 ps at 4 ends, all input ports into the snoop queue and the tracker.
The ECO stage repaired them on the extracted wires with 31 hold buffers,
legalized only the new cells, destroyed the wires of the 64 nets whose pins
had changed or moved and routed those alone, again with no marker.

Sign-off (``signoff run --only slack,electrical,clocks``) passed slack and
electrical on ``eco4``:

===================== ============ ============ ============ ============
check                 setup SS     hold SS      hold TT      hold FF
===================== ============ ============ ============ ============
func, sign-off        +82.9 ps     +7.4 ps      +7.3 ps      +2.9 ps
shift, sign-off       +202.8 ps    +7.4 ps      +7.3 ps      +2.9 ps
func, flow report     +74.2 ps     +6.2 ps                   +5.1 ps
===================== ============ ============ ============ ============

Setup at TT and FF had over 179 ps in both modes. The worst hold end at FF
is ``u_replay_tracker.miss_in_line[0][32]`` from its input port, the worst
setup end at SS ``u_recall_buffer.corrected_event``.

============================================ ================ ================
figure                                       route4           eco4
============================================ ================ ================
hold WNS, FF (flow)                          -3.0 ps          +5.1 ps
hold TNS, FF (flow)                          -6.4 ps          0.0 ps
hold cells                                   1,959            1,990
cells without taps, fill and decaps          48,256           48,287
cell area                                    7,720.6 um2      7,722.4 um2
utilization with taps and macros             61.1%            61.1%
SLVT share                                   1.0%             1.0%
register skew, SS and FF                     25.9, 18.9 ps
mean clock latency, SS and FF                286.8, 178.1 ps
largest clock pin slew, SS                   49.5 ps
signal wire                                  446,683 um       446,701 um
router markers, antenna violations           0, 0             0, 0
============================================ ================ ================

Not checked here: sign-off's clock check had not reported when this record
was written, and drc, lvs, power, ir and the other sign-off checks were not
run. The flow's drop estimate, fed at the bumps at SS with default activity,
is 2.29% on VDD against the limit of 2.4%.
