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
power reports      idle, snoop-only and full load, at TT          ``make power-report``
IR reports         static drop and map of each rail for the same  ``make ir-maps``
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

Power and IR
------------

The power reports and drop maps are made from the published block
(``build/gully_stag``), after the layout and before sign-off:

.. code-block:: sh

   make power-report
   make ir-maps

Both write into ``build/ownchecks``. ``REPORT_DIR=DIR`` writes the reports,
maps and tables into ``DIR/power_report`` and ``DIR/ir_maps`` instead, for
example into the hand-off folder, while the simulations and the analysis keep
their work files under ``build/ownchecks``. The maps read the power report of
the same folder, so ``power-report`` must be run first.

Power reports
~~~~~~~~~~~~~

The layout is written out as a netlist with parasitics extracted at the
typical corner. The testbench runs ``idle``, ``snoop_only`` and ``full_load``
are simulated on that netlist at 1 GHz, and each window that the run's
FIGURE lines bound (``<window>_start_ns`` to ``<window>_end_ns``) is cut
from the dump. Power is then read at TT with every pin's activity from the
window. A run may hold more than one window, as ``full_load`` can hold
``full_load`` and ``full_load_recall``. Each window is reported, and the one
of higher total power is the load's point.

============ =============================================================
load         traffic
============ =============================================================
idle         core parked, no snoops
snoop-only   one snoop every four cycles
full load    snoops on both arrays in every cycle, with fills, evictions
             and as many victims as are served
============ =============================================================

Each report (``<load>.txt`` and ``<load>.csv``, and ``power_report.json``
for all three) gives the standard cells by group (clock network, registers,
combinational), by unit, the macros by type, and the total. The netlist is
flat, so cells are given to units by instance name. Synthesis names most
combinational cells and the inferred clock gates by number, and these take
the unit of the nearest named cells that they drive, or failing that, of
those that drive them. Cells that the router added stay unattributed, in
rows of their own (clock tree, repair buffers and the scan enable tree).

=============== =================================================
unit            instances
=============== =================================================
tag side I      ``u_tag_side_i``, without its parity checks
tag side D      ``u_tag_side_d``, without its parity checks
arbiter         ``u_tag_arb``
snoop pipe      ``u_snoop_pipe``
victim engine   ``u_binv_engine``
replay tracker  ``u_replay_tracker``
recall buffer   ``u_recall_buffer`` with its SEC-DED checks
register port   ``u_cfg_port`` and ``u_csr``
checkers        ``u_error_tree`` and the tag sides' parity checks
top level       port registers, unit clock gates and reset
                synchronizers
=============== =================================================

The macro figures, and with them the totals, are estimates, because they
rest on the kit's typical-only SRAM views. The clock network's figure also
includes the load of the macros' clock pins taken from those views. A window
that is missing, a report section that cannot be read, a cell without power
or less than 99% of the pins annotated from the dump stops the report with
exit status 2, and no figure is written.

IR maps
~~~~~~~

The router's power-grid analysis solves VDD and VSS at TT (0.7 V), fed at
the bump feed points of the block's ``gully_stag.bumps.toml``, with the
flow's layer resistances. Every cell takes the power of the load's window
from the power report. For full load, the cells are taken at 1.25 times
their power and the macros at 1.25 times the requirements' IR figures
(*Gully-STAG specification*, section Power). For idle and snoop-only, the
cells and the macros are taken at the power that the run's own activity
gives, the macros from their Liberty views.

Each map (``ir_<load>_<rail>.png``) shows the drop over the die, with the
macros filled in the colour of the worst drop at their supply pins, this
rail's bumps in white with their feed points, the other rail's in grey, and
the worst point as a cross. The scale runs from 0 to the map's own worst
drop. ``ir_maps.txt``, ``ir_maps.csv`` and ``ir_maps.json`` give the worst
drop of each rail and where it lies, the drop at each macro's supply pins,
and for full load the drop against the specification's 3%, which equals
2.4% at full-load power.

The maps are views for integration, not a sign-off. The sign-off command's
IR figure is the judge. It differs from the maps, because it takes the
macros at their Liberty power with the additions of *Gully-STAG
specification*, section Power, the workload's power at 1.0 times, and the
kit's layer resistances. The analysis warns that 10 pin shapes of each macro
are not joined to the grid by a wire or via and takes them as joined to the
nearest metal of the pin.

Figures of a test build
~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the test build ``pw`` of commit bb237e7 (layout
``pw_eco``), made with ``make flow-all FLOW_VARIANT=pw``. The release figures
will come from the release run.

===================== ========== ========== ==========
figure (mW)           idle       snoop-only full load
===================== ========== ========== ==========
clock network         0.379      1.522      7.301
registers             0.078      0.416      3.959
combinational         0.047      0.541      4.895
standard cells        0.503      2.480      16.156
macros (estimate)     1.418      23.017     33.928
total (estimate)      1.921      25.497     50.084
===================== ========== ========== ==========

===================== ========== ========== ==========
worst static drop     idle       snoop-only full load
===================== ========== ========== ==========
VDD                   2.78 mV    9.28 mV    9.59 mV
                      (0.40%)    (1.33%)    (1.37%)
VSS                   2.55 mV    7.87 mV    8.70 mV
                      (0.36%)    (1.12%)    (1.24%)
===================== ========== ========== ==========

The full-load drop is within the 3% limit on both rails (1.10% and 0.99% of
the supply at full-load power against 2.4%). At full load the worst drop
lies at a macro clock buffer beside the recall buffer's register file. In
snoop-only it lies on the tag macros and comes close to the full-load drop,
because their Liberty views charge 2.69 mW a macro while the clock runs,
against the 1.5 mW that the requirements take at full rate.

On the same layout, the sign-off command's power and IR checks alone
(``--only power,ir``) gave 45.65 mW over the whole workload and a drop of
1.55% on VDD (10.8 mV at the recall buffer's register file) and 1.12% on VSS,
within its 2.4%. Its VDD figure is higher than the maps' mainly because the
register file's Liberty view charges 5.48 mW for its two clock pins, against
the 2 mW that the requirements take.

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
