signoff1: first whole sign-off run, on a placed design
=======================================================

The whole sign-off command was run at commit ca67326 on
the placed design of flow variant ``lead1`` (synthesized netlist and placed
DEF, no GDS), 6 threads, to find the logic and configuration faults before a
routed layout existed. Layout, timing and deck checks could only fail there,
since nothing was routed.

Result
------

Ten checks passed (lock, design, bench, coverage, size, placement, grid,
macros, goals, faults). Every check that reads the final netlist stopped at
once::

    ERROR equiv  ... final.v:203017: ERROR: Cannot add cell
    `\scan_en_inverted_tree_0_0' because a signal with the same name was
    already created

The scan enable tree gave each buffer and its output net the same name, which
the netlist reader refuses. Mutants reached 25 of 30 (83.3%, at least 85
needed) with seven survivors.

Fixes and the runs after them
-----------------------------

The buffers and nets of the scan enable tree now have distinct names. The
logic checks were then run alone on variants ``lead2`` and ``lead3``:

============ ========= ========= ========= ========= =========
check        lead1     lead2     lead3     lead3
                                           (retimed)
============ ========= ========= ========= ========= =========
structure    error     fail      pass      pass
crossings    error     fail      pass      pass
equiv        error     pass      pass      pass
gatesim      error     not run   pass      pass
rtl          error     not run   fail      pass
============ ========= ========= ========= ========= =========

- ``lead2``: 2,474 unlisted crossings, all from the reset ports. Synthesis
  had merged the reset synchronizer's test bypass into one gate with a
  consensus term, so case analysis on ``test_mode`` could not cut the reset
  pin from the reset tree. The bypass is now built from two kit cells. The
  18 unread register port bits (byte offsets and data bits above 16) were
  listed under ``[[allow]]`` with the register map as the reason, and the
  register port crossings were listed.
- ``lead3``: the RTL check failed on 1,553 registers. The sign-off's RTL
  reader numbers the bits of unpacked arrays of ``[43:6]`` line registers
  from 0 and synthesis from 6, so those registers did not pair and started
  from different states. Listing the affected modules under ``[[retimed]]``
  made the check pass (7 of 7 items, 18 of 26,677 points on 20,000 random
  cycles). The project's own equivalence check proves the placed netlist
  equal to the RTL without that help. The entry was removed under closure
  review item 3, once the line registers were recoded (run ``rtl2``).

Not covered here: timing, power, IR, DRC and LVS, which need the routed
layout.
