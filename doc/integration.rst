Gully-STAG integration notes
============================

``gully_stag`` is placed once for each core, beside that core's L2
controller. It is a flat hard block in ASAP7 with its L1 interface on the
west edge, the L2 pipeline on the east, the snoop channel on the north, and
the register port, scan, clocks and resets on the south. The ports and the
transfer rules are specified in *Gully-STAG interface*. These notes cover
what the chip must provide and what it receives.

Deliverables
------------

================== ============================================== ===================
item               contents                                       built by
================== ============================================== ===================
GDS                block layout with the standard cells merged.   ``make handoff``
                   The SRAMs appear as empty cells of the same
                   name, since the kit has no layout for them
LEF                abstract with pins, obstructions on M1 to M9   ``make handoff``
                   and supply pins on M9
Liberty            timing views at SS, TT and FF                  ``make handoff``
netlist            scan-inserted netlist as routed                ``make handoff``
SPEF               extracted parasitics of the routed block       ``make handoff``
SDC                one file per mode, ``func`` and ``shift``      ``make handoff``
pin order          each pin's edge, layer and position as built   ``make handoff``
power reports      idle, snoop-only and full load, at TT          ``make signoff``
IR reports         static drop and map of each rail for the same  ``make signoff``
                   three loads, of which full load is judged
================== ============================================== ===================

``make handoff`` writes the views from the latest routed database.
``make signoff`` rebuilds the block from a clean checkout to GDS and runs the
sign-off and the project's own checks, including the power and IR runs.

The idle report gives the block's share of the chip's standby budget, with
the core parked but powered and no snoops. The SRAM views are abstracts with
typical-only Liberty. Their arcs are
derated by 10% at all corners, so the SS and FF views of the block carry an
estimate for every path through a macro.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - clock
     - ``func``
     - ``shift``
     - source
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - the L2 controller's clock, ratio-locked at one eighth of the
       8,000 MT/s LPDDR5X data rate
   * - ``clk_cfg``
     - 200 MHz
     - 100 MHz
     - the clock of the register bus, asynchronous to ``clk``

The block's timing assumes 30 ps of setup and 8 ps of hold uncertainty on
each clock, which must cover the jitter of the clock as delivered. Both
clocks enter on the south edge and have their own trees inside the block.
The Liberty views give the insertion delay as built. Port budgets are counted
from the mean arrival of the clock at the block's registers, so the chip's
tree must balance the block's insertion delay against the registers on the
other side of each interface.

Both clocks must run while either reset is asserted.

Resets
------

``rst_n`` is asserted together with the L1s' reset, because the block
empties its copy of the L1 tags after every ``rst_n``. It must not be
asserted without them. ``rst_cfg_n`` belongs to the register bus and can be
asserted alone at any time.

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - reset
     - domain
     - minimum low time
     - asserted with
   * - ``rst_n``
     - ``clk``
     - 20 ns (20 cycles)
     - the L1s' reset
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - 20 ns (4 cycles)
     - the register bus reset, or alone

The lengths are derived in *Gully-STAG specification*, section Resets. After
``rst_n`` is released, the block sweeps its tag arrays for 256 cycles and
holds all readies low. A transfer offered from the release on is accepted
within 300 cycles of it. The register port gives no acknowledge until the
sweep has ended.

Port timing
-----------

Each figure is the external delay: the time that the logic outside the block
takes from the launching clock edge to the pin (inputs), or needs from the
pin before the capturing edge (outputs). The block takes the rest of the
period less the uncertainty. The minimum external delay is 0 on every port,
so the block meets hold with inputs that change right after the edge.

.. list-table::
   :header-rows: 1
   :widths: 34 12 16 19 19

   * - ports
     - edge
     - clock
     - input
     - output
   * - ``l1_*``
     - west
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``l2_*``
     - east
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``snp_*``
     - north
     - ``clk``
     - 550 ps
     - 550 ps
   * - ``cfg_*``
     - south
     - ``clk_cfg``
     - 2.0 ns
     - 2.0 ns
   * - ``scan_en``, ``test_mode``, chains 0 to 14
     - south
     - ``clk``
     - 500 ps
     - 500 ps
   * - chain 15
     - south
     - ``clk_cfg``
     - 500 ps
     - 500 ps
   * - all ports in ``shift``
     -
     - both
     - 2.0 ns
     - 2.0 ns

``rst_n`` and ``rst_cfg_n`` are asserted asynchronously. Their release is
bounded to one period of their own clock and has no hold check, since each
passes a synchronizer. Every output is driven from a flip-flop.

Each input is timed with a BUFx2_ASAP7_75t_L (LVT) driver and each output
with a 4 fF load. A longer wire outside the block must be buffered by the
chip close to the pin.

Transfer rules for the L1s and L2
---------------------------------

The full rules are in *Gully-STAG interface*. The following are the ones that
the surrounding logic must keep, beyond the valid/ready handshakes:

* A miss copy on ``l1_s_miss`` is accepted here no later than the edge at
  which L2 receives the miss, and each fill answers a tracked miss of its
  side.
* A miss ID is not reused until its fill has been committed uncancelled.
* An eviction of the line that a fill replaces is accepted no later than
  that fill (at the same edge at the latest), because an eviction names only
  set and way.
* The L1 drops a fill when ``l1_s_fill_cancel`` is high in the second cycle
  after its acceptance.
* The L1 acts on an invalidation only when its tag matches, and answers each
  invalidation with recall once on ``l1_d_rcl``.
* L2 offers no victim of a line that already has an open victim.

The first and third rules were found by the protocol models, which fail
without them (*Gully-STAG protocol models*).

Power grid and bumps
--------------------

The grid runs from M1 and M2 rails through straps on M5, M6 and M7 to M8
and M9 straps under the bumps, with a grid on M5 over each macro. M8 and M9
carry power only, so the block uses every layer from M1 to M9 and leaves no
room for routing over it.

The block is fed from one bump array on a 50 um pitch, centred on the die,
with VDD and VSS alternating as on a chessboard. Each site whose 20 um square
pad lies wholly inside the die is a bump, and it feeds the M9 straps of its
net under the pad. On the planned die this gives four bumps a rail. The
chip's bump map must put bumps of the same net on those sites, or the IR
figures do not hold. The sites are derived in *Gully-STAG floorplan*.

The specification's IR limit is a static drop of 3% of the supply at 1.25
times full-load power, checked as 2.4% at full-load power. It covers the
block's grid from the bumps down to the cells. In a hierarchy the drop limit
is shared between the levels, because their drops add. The drop in the
package and the bumps comes on top of the block's and is for the chip to
budget. A chip that feeds the block through a grid of its own, instead of
bumps straight above it, adds a level, so the 3% must be divided between
that grid and the block, and the block's drop run again with the new feed
points.

Scan
----

There are 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14
shift on ``clk`` and chain 15 on ``clk_cfg``. Both clocks shift at 100 MHz
with ``scan_en`` and ``test_mode`` at 1. While ``test_mode`` is 1 the reset
synchronizers are bypassed, so ``rst_n`` and ``rst_cfg_n`` reach the flops
directly and the tester controls them. The SRAM enables are held low while
``scan_en`` is 1, and the synchronizer flops are not on any chain. Chain
lengths and order follow the placement and are read from the scan-inserted
netlist. In functional mode ``scan_en`` and ``test_mode`` must be held at 0.
Only shift is timed as a test mode, so capture cycles should be run at the
shift rate.

Status of the deliverables
--------------------------

Layout, timing, power and IR figures come from the runs recorded in runs/,
and the README sets the latest against the targets. Until the block has
passed sign-off, each view above comes from the best routed database so far,
and the README says so. Items not yet built or not yet met are listed in
signoff/pending with their current figure.
