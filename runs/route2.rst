route2: the router closes, global route and the regfile clock do not
===================================================================

RTL of commit 728d4e8, the fixes of ``route1`` in the working copy, 8
threads, 2 min 7 s to GDS. The detailed router closed with no marker and no
antenna violation.

Cause
-----

Global routing still ended over the platform's reserve::

    [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.

A trial route of the tree stage put the last edges beside the regfile's pin
edge (x 77.5 to 78.7 um, y 22 to 24 um, horizontal) and at the centre of the
die (x 40, y 74):

============================== =====================
reserve                        edges over it
============================== =====================
a quarter, every layer         23
a fifth                        2
a sixth (0.15)                 3
a fifth, a tenth on M4         1, and 0 after repair
============================== =====================

The flow's own report found the largest clock pin slew at the regfile's
``rclk``, 121 ps at SS: its ``rclk`` and ``wclk`` (25 fF each) hung on one
BUFx4f. The tag and data macros stood at 62 ps.

Fix
---

Global routing keeps a fifth of the tracks back on every layer and a tenth
on M4, which is set before the stage's first route. The detailed router had
closed at the stock reserve, so the change only brings the global model
nearer to what the router fills. The buffer at each macro's clock pins is a
BUFx12f. Both are in ``route3``, whose global route reported no overflow at
any of its calls and whose largest clock pin slew fell to 48.8 ps at SS.
