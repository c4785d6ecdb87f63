Gully-STAG integration notes
============================

``gully_stag`` is placed once for each core, beside that core's L2
controller. It is a flat hard block in ASAP7 with its L1 interface on the
west edge, the L2 pipeline on the east, the snoop channel on the north, and
the register port, scan, clocks and resets on the south. The ports and the
transfer rules are specified in *Gully-STAG interface*. These notes cover
what the chip must provide and what it receives.

Release 1.1
-----------

Release 1.1 adds the register TAG_ERR_LINE at 0x1C (*Gully-STAG interface*,
section Registers), made as an ECO on the routed block of release 1.0
(*Gully-STAG release 1.1 ECO*). For integration it changes the following:

* The register map gains TAG_ERR_LINE. Firmware that reads 0x1C on 1.0 gets
  0, and on 1.1 the first tag parity error's side, way and set.
* The timing views, netlist, SPEF, GDS, LEF and power reports are renewed.
  The clock trees gain the new flops as sinks of existing leaf nets, and the
  chains of the main clock are one or two flops longer (546 or 547 flops).
* No port, pin, bump or outline moves, and no cell of 1.0 moves or changes
  size. The pin order and bump feed points of 1.0 stand.

``make signoff`` writes the views of both blocks, those of 1.1 into
``build/gully_stag_eco1/handoff``, and ``make handoff-eco`` writes them again
from the published 1.1 block. The rest of these notes hold for both releases,
with the figures of 1.0 unless a 1.1 figure is given.

The 8,533 MT/s grade
--------------------

Release 1.2 adds the grade ``gully_stag_8533`` for chips paired with
LPDDR5X at 8,533 MT/s, where ``clk`` runs at 1,066.7 MHz (937.5 ps). It has
the function and register map of release 1.1 and drops into the same place:
the outline, pins, pin order and bump feed points are those of release 1.0,
so the top's floorplan, bump map and pin connections do not change between
the grades. What differs:

* The block is laid out afresh (*Gully-STAG specification*, section The
  8,533 MT/s grade), so every view is the grade's own: GDS, LEF, netlist,
  SPEF, Liberty, chains and power reports. ``make handoff-8533`` writes them
  into ``build/gully_stag_8533/handoff`` with the same file names as the
  other releases, and ``gully_stag.func.sdc`` there has ``clk`` at 937.5 ps.
* ``clk_cfg``, the shift clocks, the uncertainty and the port budgets in ps
  are those of release 1.0. The port figures of section Port timing hold
  unchanged, so the block keeps 62.5 ps less for itself on each ``clk``
  port path.
* The release of ``rst_n`` and the register port crossing are bounded to
  937.5 ps, one ``clk`` period. A minimum ``rst_n`` low time of 20 ns is 22
  cycles of the grade's clock.
* The clock trees are the grade's own, so the top must balance against the
  grade's arrivals (table below). The chains hold 546 or 547 flops as in
  1.1.
* Power at full load is higher with the clock. Sign-off read 57.80 mW over
  the recall window of the full-load run, against 54.15 mW for 1.0, and a
  static drop of 2.26% on VDD and 1.48% on VSS, against 2.4% allowed (run
  ``mend1``). Both are estimates, since the SRAM views are typical only and
  the macros' power is that of Liberty and the specification's figures.

=========== ========== ========== ========== =====================
clock       SS         TT         FF         skew at the registers
=========== ========== ========== ========== =====================
``clk``     299.7 ps   225.3 ps   183.4 ps   23.0 ps
``clk_cfg`` 100.1 ps   74.3 ps    59.5 ps
=========== ========== ========== ========== =====================

These are sign-off's mean arrivals at the registers in run ``mend1``. The
port registers of ``clk`` lie within 11.8 ps of its mean arrival.

The low-power build
-------------------

Release 1.5 adds ``gully_stag_lp`` for the current chip's next tapeout. It
has the function and register map of release 1.1, the 1.0 GHz ``clk`` and
the outline, pins, pin order and bump feed points of release 1.0, so it
drops into the place of the 1.1 block with no change to the top's
floorplan, bump map or pin connections. What differs:

* The block is laid out afresh with register-bank gating and a clock tree
  built for power (*Gully-STAG specification*, section The low-power
  build). ``make handoff-lp`` writes every view of the level (GDS, LEF,
  netlist, SPEF, Liberty at SS, TT and FF, chains, constraints as built,
  the three power reports and the drop maps) into
  ``build/gully_stag_lp/handoff`` under the same file names as the other
  releases.
* Standard-cell power at the typical corner is about three quarters of
  1.1's: 13.74 mW against 17.76 mW in the recall window of the full-load
  run, 12.80 against 16.68 mW at full load, 1.96 against 2.37 mW with
  snoops alone and 0.34 against 0.49 mW when parked (run ``mend1``, the
  project's power report on both blocks). The macros draw the same power.
* The clock tree is the level's own. Its mean arrival at the registers is
  about 41 ps later than 1.1's at SS and 10 ps later at FF (table below),
  and the Liberty views carry it. A top balanced to the 1.1 views must be
  timed again with these.
* The chains hold 546 or 547 flops on ``clk`` and 62 on ``clk_cfg`` as in
  1.1, in another order; ``gully_stag.scan_chains.csv`` gives it.
* A bank that is not loading clears at the second edge of a reset rather
  than the first. The port behaviour in reset is that of 1.1: every valid
  and ready is low from the first edge.

=========== ================= ================= =====================
clock       SS                FF                skew at the registers
=========== ================= ================= =====================
``clk``     342.4 ps (301.8)  196.4 ps (186.5)  33.6 ps (23.1)
=========== ================= ================= =====================

These are sign-off's mean arrivals at the registers in run ``mend1``, with
release 1.1's in brackets. The port registers of ``clk`` lie within 13.8
ps of the mean (1.1: 14.2 ps).

The compact block
-----------------

Release 1.3 adds ``gully_stag_compact`` for a chip that gives the block a
slot of 120 x 175 um, 15% less area than release 1.0's 129.33 x 190.08 um.
It has the function and register map of release 1.1, ``clk`` at 1.0 GHz
and the ports, port budgets and modes of release 1.0. What differs:

* The die is the slot, 120.000 x 175.000 um (21,000 um2), with the core at
  2.16 um from the lower-left corner (*Gully-STAG floorplan*, section The
  compact outline).
* Pins keep their 1.0 edges, layers and order along each edge, so the
  neighbours' routing order holds, but their positions are new. The
  groups beside the shorter edges sit closer together (``l1_d_rcl_`` at
  0.143 um, the ``l2_`` control group at 0.725 um, the snoop channel at
  0.729 um and the south group at 0.487 um on average). ``pins.csv`` in the
  hand-off gives every pin as built.
* The twelve bumps stand at x = 10, 60 and 110 um and y = 12.5, 62.5, 112.5
  and 162.5 um from the die's lower-left corner, VDD at the lower-left site
  and the nets alternating as on a chessboard. Each feeds the M9 straps of
  its net under its 20 um pad, at the feed points of
  ``gully_stag.bumps.toml`` in the hand-off.
* Every view is the block's own: GDS, LEF, netlist, SPEF, Liberty, chains
  and power reports. ``make handoff-compact`` writes them into
  ``build/gully_stag_compact/handoff`` with the same file names as the other
  releases. The chains hold 546 or 547 flops on ``clk`` and 62 on
  ``clk_cfg``, as in 1.1.
* The clock trees are the block's own (table below, run ``mend1``).
* Sign-off read 54.21 mW over the recall window of the full-load run and a
  static drop of 2.25% on VDD at the check-bit register file and 1.37% on
  VSS, against 2.4% allowed (run ``mend1``). Both are estimates, since the
  SRAM views are typical only. The drop is higher than 1.0's 2.13%, because
  the nearest VDD bump of that register file is 44.8 um away (40.1 um in
  1.0) and the cells sit denser.

=========== ========== ========== ========== =====================
clock       SS         TT         FF         skew at the registers
=========== ========== ========== ========== =====================
``clk``     297.2 ps   224.6 ps   183.4 ps   24.5 ps
``clk_cfg`` 96.9 ps    71.9 ps    57.5 ps
=========== ========== ========== ========== =====================

These are sign-off's mean arrivals at the registers in run ``mend1``. The
port registers of ``clk`` lie within 15.5 ps of its mean arrival.

Spare cells and the metal-only ECO
----------------------------------

From release 1.4 the compact block carries 27 clusters of spare cells (351
cells with their tie cells), placed as *Gully-STAG floorplan*, section Spare
cells, describes. Their inputs are tied low, their outputs are open, and
they are on no scan chain. No spare flop is placed, so full scan has no
exception. The spare list is the ``spare cells`` line of the target check,
and ``spare_cells.txt`` in the flow's reports of the base (cluster, instance,
master and place of every spare). Equivalence, LVS, power and the four-state
reset simulation passed with the spares in (run ``s1``).

The first change on it is level ``gully_stag_compact_eco1``: STATUS bit 31
reads TAG_ERR_LINE bit 31 (*Gully-STAG interface*, section Registers). It is
made in metal alone, and its hand-off (``make handoff-compact-eco1``, in
``build/gully_stag_compact_eco1/handoff``) holds the compact views of the
changed block plus the change list:

======================= ======================================================
file                    contents
======================= ======================================================
``eco_record.txt``      registers compared and changed, the function found,
                        nets tapped, spares used and the nets routed again
``eco_plan.txt``        every connection the ECO made, spare pin by pin
``layer_xor.txt``       the GDS layers whose shapes differ from the base's,
                        which are the masks to remake
======================= ======================================================

In run ``e1`` the ECO used ``spare_c04_00_invx2`` and ``spare_c04_08_ao21x1``
and changed M2 to M7 and V1 to V6, no base layer. Only those masks differ
from the base block's.

The base's placement digest, ``signoff/gully_stag_compact.placement.txt``, is
part of the base's hand-off record. It holds the instance count, the count
per master, a hash of every instance's name, master, place and orientation,
and the same for 16 bands of the die. ``make compact-eco-flow`` checks the
rebuilt base against it before any ECO, so a base that differs from the one
whose masks were made stops the ECO. Release 1.3's block without spares
stays buildable from commit 4ad9b7f.

Deliverables
------------

``make handoff`` writes every view of the published block into
``build/gully_stag/handoff``, with ``manifest.csv``, which names each file,
what it is, its corner or mode, the run and commit that made it, its size and
its SHA-256 digest. ``make signoff`` rebuilds the block from a clean checkout
to GDS, writes the hand-off folder and runs the sign-off and the project's
own checks.

======================================= ============================================== ==========
file                                    contents                                       corner or
                                                                                       mode
======================================= ============================================== ==========
``gully_stag.gds``                      layout with the standard cells merged. The
                                        SRAMs are empty cells of their own name,
                                        since the kit has no layout for them
``gully_stag.lef``                      abstract: pins, obstructions on M1 to M9,
                                        supply pins on M9
``gully_stag_slow.lib``,                timing views                                   SS, TT, FF
``_typical.lib``, ``_fast.lib``
``gully_stag.v``                        scan-inserted netlist as routed
``gully_stag.spef``                     parasitics extracted from the routed block
``gully_stag.func.sdc``,                constraints as built                           ``func``,
``gully_stag.shift.sdc``                                                               ``shift``
``gully_stag.pins.csv``                 pin order as built: port, edge, layer and
                                        centre of each pin
``gully_stag.scan_chains.csv``          chain, clock, length, ``scan_in`` and          ``shift``
                                        ``scan_out`` port of each chain
``gully_stag.scan_order.txt``           flops of each chain in shift order             ``shift``
``gully_stag.bumps.toml``               bump feed points of each rail on M9
``power_report/``                       power of the idle, snoop-only and full loads   TT
``ir_maps/``                            static drop map and table of each rail for     TT
                                        the same three loads
======================================= ============================================== ==========

Outline, pins and bumps
-----------------------

The die is 129.330 x 190.080 um (24,583 um2), with the core 2.160 um inside
it on every side. The outline was frozen with the RTL and does not move with
the netlist (*Gully-STAG floorplan*, section Outline). Pins stand on the
edge of their interface:

========== ========================================= ====== ==========
edge       ports                                     pins   layers
========== ========================================= ====== ==========
west       ``l1_*``                                  890    M4, M6
east       ``l2_*``                                  687    M4, M6
north      ``snp_*``                                 63     M5, M7
south      ``cfg_*``, clocks, resets, scan, test     113    M5, M7
========== ========================================= ====== ==========

``gully_stag.pins.csv`` gives the position of each pin as built. The top's
pins must meet them on the same layer.

The block is fed from a bump array on a 50 um pitch, centred on the die,
with VDD and VSS alternating as on a chessboard. Every site whose 20 um
square pad lies inside the die is a bump: three columns at x = 14.665,
64.665 and 114.665 um and four rows at y = 20.040, 70.040, 120.040 and
170.040 um, six bumps of each net. The chip's bump map must put bumps of the
same net on those sites, or the IR figures do not hold. Each bump feeds the
two M9 straps of its net under its pad at three points, as
``gully_stag.bumps.toml`` lists. The grid runs from M1 and M2 rails through
straps on M5, M6 and M7 to M8 and M9 straps under the bumps, with a grid on
M5 over each macro. M8 and M9 carry power only, so the top can route no
signal over the block.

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
Port budgets are counted from the mean arrival of the clock at the block's
registers, so the chip's tree must balance the block's insertion delay
against the registers on the other side of each interface. The Liberty views
give the insertion delay as built. In run ``mend1`` it was:

=========== ========== ========== ========== =====================
clock       SS         TT         FF         skew at the registers
=========== ========== ========== ========== =====================
``clk``     300.8 ps   227.5 ps   186.0 ps   24.0 ps
``clk_cfg`` 96.5 ps    71.6 ps    57.2 ps
=========== ========== ========== ========== =====================

The port registers of ``clk`` lie within 12.8 ps of its mean arrival. The
SRAM clock pins are on the register tree and are reached 245 to 262 ps after
the ``clk`` pin at SS.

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

The lengths are derived in *Gully-STAG specification*, section Resets. Both
resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain.

``rst_n`` alone clears every ``clk`` register: the victim entries, the
tracker, the recall buffer, the error counters and the configuration
registers. From the first ``clk`` edge after it is asserted, every ready and
every valid output is low, and a snoop accepted before it gets no answer.
After its release the block sweeps its tag arrays for 256 cycles, and the
first ``clk`` edge that can accept a transfer is the 261st. A register port
request still open three ``clk_cfg`` cycles after ``rst_n`` is asserted is
completed after the sweep.

``rst_cfg_n`` alone returns the register port to idle: ``cfg_ack`` falls,
and no register is written except by a request that had already reached the
``clk`` domain, which is completed once. The first ``clk_cfg`` edge that
samples ``cfg_req`` after its release is the sixth. A register port request
gives one access or none in every case, never an access to another address.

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

Modes and test ports
--------------------

========== =========== ============= =============================================
mode       ``scan_en`` ``test_mode`` use
========== =========== ============= =============================================
``func``   0           0             normal operation, both clocks at full rate
``shift``  1           1             scan shift at 100 MHz on both clocks
========== =========== ============= =============================================

``scan_in[15:0]`` and ``scan_out[15:0]`` are the chains' ends on the south
edge. While ``test_mode`` is 1 the reset synchronizers are bypassed, so
``rst_n`` and ``rst_cfg_n`` reach the flops directly and the tester controls
them. The SRAM enables are held low while ``scan_en`` is 1. In functional
mode ``scan_en`` and ``test_mode`` must be held at 0. Only shift is timed as
a test mode, so capture cycles should be run at the shift rate.

Scan
----

There are 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14
shift on ``clk`` and hold 544 or 545 flops each, and chain 15 shifts on
``clk_cfg`` and holds 62, in all 8,232 flops. The synchronizer flops are on
no chain. ASAP7's scan flop has only an inverted output, so a chain inverts
its data at every flop, and the position of a flop in
``gully_stag.scan_order.txt`` gives the parity of its bit at ``scan_out``. Chain order follows the placement and is read
from the scan-inserted netlist of each build.

Timing views
------------

The three Liberty views are written by the router's timing-model command
from the routed block with its extracted parasitics, one corner a session,
since a view written with several corners loaded takes the slow clock to
output at the fast corner too. They use the functional constraints without
the input driving cells, so the top's own drivers are not counted twice, and
the clocks are propagated through the block's trees.

The views leave out the shift mode, noise and crosstalk, and power. The SRAM
views of the kit are typical only, with their arcs derated by 10% at every
corner, so every arc through a macro is an estimate at SS and FF. The reset
ports are asserted asynchronously and carry no arc that the top must meet
beyond their release, which is bounded to one period of their own clock.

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
* L2 offers no victim of a line that already has an open victim, or with the
  ID of an open victim.
* The L1s accept invalidations and answer recalls, and L2 accepts ``l2_rcl``
  and ``l2_replay``, without waiting for any of their own misses, fills or
  replays, because a victim completes and a cancelled miss is replayed only
  after those transfers.

The first and third rules were found by the protocol models, which fail
without them (*Gully-STAG protocol models*).

Power
-----

Power at TT in run ``release1.5.2``, from the bench windows of each load on the
routed netlist with its extracted parasitics (``power_report/``). Macro
figures rest on the kit's typical-only SRAM views and are estimates, and so
are the totals.

===================== ========== ========== ========== ==========
figure (mW)           idle       snoop-only full load  recall
===================== ========== ========== ========== ==========
standard cells        0.475      2.320      16.620     17.688
macros (estimate)     1.418      23.016     34.040     34.147
total (estimate)      1.892      25.336     50.660     51.835
===================== ========== ========== ========== ==========

Full load is the served mix of *Gully-STAG specification*, section Full
load: 0.25 snoops, 0.25 victims with their recall lines, and about one fill a
cycle. The recall column is the second window of the same run, with the
recall path at one line every other cycle and no snoops. The idle figure is
the block's share of the chip's standby budget, with the core parked but
powered. Idle standard-cell power is 2.86% and snoop-only 13.96% of full
load, against the specification's 15% and 35%. The sign-off command reads
54.15 mW over the recall window, since it adds 1.31 mW to each 64x256 to
reach the requirements' figure.

IR drop and its share
---------------------

The specification's limit is a static drop of 3% of the supply on each rail
at 1.25 times full-load power, checked by sign-off as 2.4% at full-load
power. It covers the block's grid from the bumps down to the cells. The
sign-off figure of run ``mend1`` is 2.13% on VDD (14.9 mV at the recall
buffer's check-bit macro) and 1.37% on VSS over the recall window, which is
2.67% and 1.71% at 1.25 times the power. The drop maps of ``ir_maps/`` (run
``release1.5.2``), which take the macros at the requirements' IR figures,
read 1.48% and 1.37% at 1.25 times the power.

The drops of the levels add. The block takes 3% of the chip's static drop
budget for its own grid, and at its measured worst it uses 2.67% of that at
1.25 times full load. The package, the bumps and any grid of the top lie
above the block and must fit their drops into what the chip's budget leaves
after the block's 3%. A chip that feeds the block through a grid of its own
instead of bumps straight above it adds a level, so the 3% must then be
divided between that grid and the block, and the block's drop run again with
the new feed points.

Power reports and drop maps
---------------------------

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
are simulated on that netlist at the ``clk`` period of the design file
(1 ns in ``design.json``), and each window that the run's FIGURE lines bound
(``<window>_start_ns`` to ``<window>_end_ns``) is cut from the dump. Power is then read at TT with every pin's activity from the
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
(*Gully-STAG specification*, section Power). Those figures hold at a 1 ns
clock and are scaled by 1 ns over the ``clk`` period of the design file, so
at 937.5 ps they read 1.6, 4.27 and 2.13 mW. The power report must have been
made at the same period and simulated at the bench timescale of the same
design file (1 fs at the grade). A report that names no timescale is taken
as simulated at 1 ps. For idle and snoop-only, the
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

Known weaknesses
----------------

* Power and IR rest on the kit's typical-only SRAM views, so the figures of
  sections Power and IR drop and its share are estimates.
* The sign-off drop on VDD (section IR drop and its share) is worst at the
  recall buffer's check-bit macro, whose Liberty view charges 5.56 mW
  against the requirements' 2 mW.
* Hold at FF is +10.3 ps at 1.0 (run ``release1.5.2``), from the L1
  instruction miss address inputs to the replay tracker's miss line
  registers, and +9.3 ps at 1.1, on the scan path from a register of the
  TAG_ERR_LINE logic to the next flop of its chain. A top that times the
  block flat can read hold inside it some picoseconds worse.
* The rate of the three stated full-load streams cannot be served at once:
  with a snoop in every cycle the recall path carries 0.25 lines a cycle, and
  at 0.5 lines a cycle no snoop is served.
* DRC ran on a sample of the die's windows, as the sign-off command takes
  them, and LVS traced metal to the cells' pins without device extraction,
  since the kit has no LVS deck.
* The sign-off RTL check leaves 8 of 26,555 compare points (the replay
  tracker's occupancy count and the two L1 miss readies) to 64 random runs
  of 20,000 cycles.

Status of the deliverables
--------------------------

The README sets the release run's figures against the targets and names its
commit. Items not met are listed in tb/pending with their figure.
