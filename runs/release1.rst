release1: make signoff from synthesis, at commit f751e7e
========================================================

``make signoff`` rebuilt the block in the variant ``release`` from
synthesis to GDS with its ECO stage (8 threads), wrote the hand-off views,
ran the floorplan and scan target check and the scan shift simulation on the
routed block, and then the whole sign-off command. It took 19 minutes 23
seconds.

Result
------

::

    SIGNOFF PASS gully_stag: 30 passed; not applicable: frozen, antenna,
    rebuilt, levels

The rebuilt layout gave the same sign-off figures as ``route10_eco``
(``signoff2``), so the record check, which compares them with
``runs/signoff.csv``, passed. The flow repeats exactly at a fixed thread
count.

================================ ===============
figure                           value
================================ ===============
setup slack, func, SS            +51.6 ps
hold slack, func and shift, FF   +4.1 ps
setup slack, shift, SS           +181.8 ps
clock skew                       33.1 ps
clock-pin slew, TT               26.4 ps
port register skew               19.5 ps
static IR drop (estimate)        1.52%
full-load power (estimate)       45.7 mW
placed cells                     49,313
router markers, DRC              0, 0
floorplan and scan targets       17 of 17
scan shift, 16 chains            no mismatch
================================ ===============

Not in this run: the four-state reset simulation and the power ratios, which
joined ``make signoff`` afterwards. Run on the same block by hand, the power
ratios passed (idle 2.76%, snoop-only 13.93% of full load) and the reset
simulation failed, because the register port's state machine had no reset and
``cfg_ack`` went unknown in the netlist. That was fixed in the RTL, and
``release2`` repeats the run.
