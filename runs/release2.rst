release2: make signoff after the register port fix, at commit 8a9aee3
======================================================================

``make signoff`` rebuilt the block from synthesis at the RTL of commit
2538f8b, in which the register port's state machine enters its flush state
in the port reset, and ran the project's own checks and the whole sign-off
command. It took 21 minutes 47 seconds, 8 threads.

Result
------

Every own check passed on the routed block:

============================= ============================================
check                         result
============================= ============================================
floorplan and scan targets    17 of 17
scan shift, 16 chains         no mismatch
four-state reset simulation   4 of 4 runs (RTL and netlist, unknown start
                              and unit gates shut)
power ratio, idle             3.12% of full load (at most 15%)
power ratio, snoop-only       15.35% of full load (at most 35%)
SLVT share                    382 of 48,833 cells, 0.8% (at most 35%)
============================= ============================================

The sign-off command passed 29 checks and failed only ``record``::

    FAIL  record  28 of 30 items passed
      fail excepted_endpoints: 2136, recorded as 2130 (within 0.02)
      fail setup_slack_ns: 0.020729, recorded as 0.051561 (within 0.02)

The RTL change moved the layout, and with it the worst setup slack from
+51.6 ps to +20.7 ps, still met, and the count of endpoints under exceptions
from 2,130 to 2,136. The figures were recorded again from this block with
``--record`` (run ``release2_record``, 15 minutes), which gave
``SIGNOFF PASS gully_stag: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, record``.

============================== ============== ==============
figure                         release1       release2
============================== ============== ==============
setup slack, func, SS          +51.6 ps       +20.7 ps
hold slack, func, FF           +4.1 ps        +4.5 ps
setup slack, shift, SS         +181.8 ps      +227.9 ps
clock skew                     33.1 ps        26.7 ps
mean clock latency, SS         282.0 ps       306.2 ps
clock-pin slew, TT             26.4 ps        22.1 ps
port register skew             19.5 ps        13.9 ps
static IR drop (estimate)      1.52%          1.55%
full-load power (estimate)     45.7 mW        45.7 mW
placed cells                   49,313         48,833
utilization                    61.2%          61.1%
signal wire                    465,982 um     465,255 um
============================== ============== ==============

Setup slack moves by tens of picoseconds with any change of the placement,
more than the record's band of 20 ps, so every later change of the layout
needs a new record.
