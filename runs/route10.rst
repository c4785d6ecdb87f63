route10: the RTL of commit 9c29256, and the input ports' hold at sign-off
==========================================================================

Repository at 0ec029d for the first run and a06308b for its final ECO, RTL
of commit 9c29256, whose reset synchronizer builds its test bypass from kit
cells. 8 threads, 2 min 31 s for ``make flow-all`` and 30 s for the ECO
stage.

Result and cause
----------------

The new netlist (41,093 cells) widened the core by 0.216 um and moved the
placement. The detailed router closed with no marker and no antenna
violation. The last global route left one edge on M6 over the reserve, at the
right edge of tag way 1 of the D side just above the stack gap (capacity 8,
usage 9); a full global route of the repaired design left the same edge, and
a tenth kept back on M2 as well did not clear it.

The first ECO (hold margin 5 ps) gave +5.1 ps at FF in the flow's report,
but sign-off failed::

    fail hold/func/FF: -0.001062 ns (at least 0), l1_i_miss_addr[21] to
      u_replay_tracker.miss_in_line[0][21]$_DFFE_PP_/D; 1 of 18529 endpoints miss

========================================== ============== ==============
path at FF                                 flow           sign-off
========================================== ============== ==============
register that the input delay counts from  ``enable_csr`` ``stage1_data[52]``
its early clock arrival                    161.4 ps       158.6 ps
port to D (port buffer HB1xp67)            41.0 ps        38.4 ps
capture clock, late                        188.5 ps       189.2 ps
slack                                      +5.3 ps        -1.1 ps
========================================== ============== ==============

Both pick a register near the mean arrival, but not the same one, and the
two extractions differ by a few ps on the port's wire.

Fix
---

A hold margin of 12 ps for every end in the ECO stage added 1,448 buffers
and was taken back. The ECO stage now gives each end fed from an input port
whose hold slack is under 12 ps an HB1xp67 of its own (136 cells), after the
usual repair to 5 ps. Sign-off then passed slack, electrical and clocks
(``signoff run --only slack,electrical,clocks``, 14 minutes, most of it in
the clock check):

===================== ============ ============ ============ ============
mode                  setup SS     hold SS      hold TT      hold FF
===================== ============ ============ ============ ============
func                  +51.6 ps     +7.7 ps      +8.0 ps      +4.1 ps
shift                 +181.8 ps    +7.7 ps      +8.0 ps      +4.1 ps
===================== ============ ============ ============ ============

Sign-off's clock figures: mean latency 282.0 ps at SS, 212.3 ps at TT and
173.1 ps at FF, clock skew 33.1 ps, port registers within 19.5 ps of the
mean, and a largest clock pin slew of 26.4 ps at TT (limit 60 ps).

============================================ ==============
figure (flow report, ``route10_eco``)        value
============================================ ==============
setup WNS, SS and FF                         +45.5, +236.7 ps
hold WNS, SS and FF                          +14.2, +5.1 ps
hold cells (repair and port delay cells)     2,043
cells without taps, fill and decaps          49,313
register skew, SS and FF                     33.4, 23.9 ps
port registers off the mean, SS              20.8 ps at most
mean clock latency, SS and FF                281.7, 172.6 ps
largest clock pin slew, SS                   48.7 ps
signal wire                                  465,982 um
drop on VDD and VSS fed at the bumps (est.)  1.94%, 1.40%
============================================ ==============

``route10_eco`` is the published block. Its bump feed points moved with the
core's width, so the sign-off configuration's copy of them must be taken again
from ``build/gully_stag/gully_stag.bumps.toml``. Not run here: sign-off's
power, ir, drc, lvs, routing, antenna, placement and the other checks.
