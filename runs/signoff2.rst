signoff2: whole sign-off of the routed block route10_eco
=========================================================

The whole sign-off command ran on the published block ``route10_eco`` (the
RTL of commit 9c29256, flow settings of commit e6b3457), 8 threads, with
``--record``. It took 14 minutes.

Result
------

::

    SIGNOFF PASS gully_stag: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, record

The record check was not compared, because this run wrote
``runs/signoff.csv``. The run before it (``full2``) had read a layout that
was republished during the run, and its crossing check failed on the older
netlist of ``route9_eco``, whose reset bypass was still one merged gate.

============================== ================ ==================
figure                         value            limit
============================== ================ ==================
setup slack, func, SS          +51.6 ps         >= 0
setup slack, func, TT / FF     +183.5 / +235.4  >= 0
hold slack, func, FF           +4.1 ps          >= 0
hold slack, func, SS / TT      +7.7 / +8.0 ps   >= 0
setup slack, shift, SS         +181.8 ps        >= 0
clock skew                     33.1 ps
mean clock latency, SS         282.0 ps
clock-pin slew, TT             26.4 ps          <= 60 ps
port register skew             19.5 ps          <= 30 ps
static IR drop                 1.52% (10.7 mV)  <= 2.4%
power, full load, TT           45.7 mW          estimate
  of which macros              32.7 mW          estimate
placed cells                   49,313           96,000 ceiling
utilization                    61.2%
signal wire                    465,982 um
router markers, DRC            0, 0
============================== ================ ==================

The power and IR figures rest on the typical-only macro views and on
``power.macro_mw``, so they are estimates. DRC ran on 52 of the die's 260
windows, and 48,872 markers in rules that stock blocks also break were not
judged.

Not covered by this run: the power ratios of the idle and snoop-only
workloads and the four-state reset simulation, which are the project's own
checks, and the rebuild from a clean checkout, which is ``make signoff``.
