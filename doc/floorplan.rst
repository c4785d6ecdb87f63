Gully-STAG floorplan
====================

``gully_stag`` is laid out as one flat block of about 48,300 standard cells
around eleven SRAM macros. The outline was frozen with the RTL, and the
macros, pins, power grid, bumps and the macros' clock branches are placed by
scripts that find the macros by their master and instance names and the
ports by their interface prefix. Macro positions and bump sites on this page
are those of run ``release1.0`` in the runs table, on the frozen outline. The
grid's drop figures name the runs that gave them.

Outline
-------

The outline was frozen with the RTL at commit 2538f8b. Die and core are
fixed in ``flow/floorplan.py``, so later netlists change neither the pin
order, the bump feed points nor the abstract that integration receives. The
script writes the frozen outline for every netlist and records the starting
utilization that the netlist gives inside it, and the target check reports
that figure against 54% with a tolerance of 1.5 points.

The frozen outline was derived, with ``flow/floorplan.py --derive``, from
the synthesized netlist of the frozen RTL. The core is a rectangle of width
to height 2:3 at 54% starting utilization, counting the synthesized standard
cells, the tap cells and the macros. The height is a multiple of 2.16 um,
where the 0.27 um rows and the 0.048 um M4 tracks meet, so the macros that
sit flush with the top and bottom core edges keep their M4 pins on track.
The width then takes whole sites of 0.054 um. The tap cells are not known
before the floorplan, so they are estimated from the rows: two end cells for
each row piece and one tap for each 74 um of free row, the spacing that the
first floorplan of the RTL gave.

===================================== =================== ======
quantity                              value               unit
===================================== =================== ======
standard cells after synthesis        40,795
standard-cell area                    6,083.6             um2
macros                                11
macro area                            6,346.8             um2
tap cells, estimated                  107.0               um2
core area (23,217 asked at 54%)       23,222              um2
core height (86 steps of 2.16 um)     185.760             um
core width (2,315 sites)              125.010             um
width to height                       0.673
core margin on every side             2.160               um
die                                   129.330 x 190.080   um
die area                              24,583              um2
===================================== =================== ======

The die area lies under the specification's goal of 24,700 um2.

Where the tag cluster (84.096 um tall) and the recall column (93.696 um)
overlap in height, the arrangement needs a core at least 114.0 um wide: two
pair columns of tag macros (65.744 um), a channel of 15.012 um and the recall
column (33.25 um). The frozen core is tall enough that they do not overlap
(7.97 um apart), and it leaves 26.02 um across. ``floorplan.py`` stops if the
arrangement does not fit the outline.

Macros
------

The tag cluster sits in the north-west corner, flush with the north and west
core edges. Each side has a pair column of four tag macros: ways 0 and 1 in
the top row and ways 2 and 3 in the bottom row, on either side of a 15.012 um
channel that both pin edges face. The left macro of each pair is mirrored
(``MY``) so that its pins, on the left edge of the master, face the channel.
The I column lies west of the D column, and the backs of the two columns
abut. The recall column sits in the south-east corner, flush with the east
and south core edges: the data macro of words 0 to 3 at the bottom, that of
words 4 to 7 above it, both with their pins facing west into a 15.012 um
channel. Macros stacked in a column stand 0.096 um (two M4 tracks) apart,
because the lowest pin of the upper macro lies 0.048 um above its edge and
broke M4 spacing to the obstruction of an abutting macro below. A gap this
narrow counts as abutting under the channel rule below. The check-bit
macro stands across that channel, mirrored, with its pins facing east.

======================================== ================= ====== ========= =========
instance                                 master            orient x (um)    y (um)
======================================== ================= ====== ========= =========
u_tag_side_i.u_way_0.u_ram               fakeram7_256x34   MY        2.160   145.920
u_tag_side_i.u_way_1.u_ram               fakeram7_256x34   R0       26.102   145.920
u_tag_side_i.u_way_2.u_ram               fakeram7_256x34   MY        2.160   103.824
u_tag_side_i.u_way_3.u_ram               fakeram7_256x34   R0       26.102   103.824
u_tag_side_d.u_way_0.u_ram               fakeram7_256x34   MY       35.032   145.920
u_tag_side_d.u_way_1.u_ram               fakeram7_256x34   R0       58.974   145.920
u_tag_side_d.u_way_2.u_ram               fakeram7_256x34   MY       35.032   103.824
u_tag_side_d.u_way_3.u_ram               fakeram7_256x34   R0       58.974   103.824
u_recall_buffer.u_data_low.u_ram         fakeram7_64x256   R0       93.920     2.160
u_recall_buffer.u_data_high.u_ram        fakeram7_64x256   R0       93.920    49.056
u_recall_buffer.u_check_bits.u_regfile   fakeregfile_64x64 MY       70.548     2.160
======================================== ================= ====== ========= =========

Coordinates are the lower-left corners of the placed macros. Every macro is
``R0`` or ``MY``, so its M4 pins stay on a vertical edge, and every macro is
fixed before the standard cells are placed.

A channel beside a macro is either 0 or at least 15 um wide, since shorter
rows get no taps. The channels are 15.012 um (278 sites). Rows are cut 1.0 um
to the left and right of each macro and 1.08 um (four rows) above and below
it, which keeps the cells off the macro pins and leaves no row between
stacked macros. The rows in the channels are then 13.0 um wide. Every row
piece ends in a tap cell, and the early sign-off check found every placed
cell within the kit's tap distance.

Pins
----

Ports are placed by interface, each group spread evenly over its span and in
bus order, on the edge that the data flow gives it. West and east pins use the
horizontal layers, north and south pins the vertical ones. Where a macro lies
flush with the edge, the pins use M6 only, since the macros block M1 to M4.

============================== ====== ======= ================ ===== ============
group                          edge   layers  span (um)        pins  pitch (um)
============================== ====== ======= ================ ===== ============
``l1_`` miss, fill, evict, inv west   M6      186.92 to 104.82   307  0.267
``l1_d_rcl_``                  west   M4, M6  3.16 to 101.82     583  0.169
``l2_rcl_``                    east   M6      3.16 to 94.86      585  0.157
``l2_`` victims, replays, rail east   M4, M6  97.86 to 186.92    102  0.873
``snp_``                       north  M5, M7  69.90 to 125.28     63  0.879
register port, clocks, resets, south  M5, M7  4.16 to 68.66      113  0.571
scan
============================== ====== ======= ================ ===== ============

The L1 control pins run over the I tag macros on M6 into the I pair's channel
and the region below the cluster. The recall lines enter in the south-west,
word by word from word 0 at the bottom, each data word followed by its eight
check bits. The read data leaves beside the recall column on M6 in the same
order. The snoop pins lie on the north edge east of the tag cluster, over the
snoop and victim region. The south group holds, from west to east, the scan
inputs, the register port inputs, ``clk_cfg``, ``rst_cfg_n``, ``clk``,
``rst_n``, ``scan_en``, ``test_mode``, the register port outputs and the scan
outputs, all west of the check-bit macro. Every output port has a buffer of
its own, the scan outputs too, whose flops may also feed logic. The pins as
built are listed in the hand-off's ``gully_stag.pins.csv`` (port, edge,
layer, x and y).

Clock tree
----------

``clk`` enters on the south edge. Its root tree reaches the six unit gates
(``ICGx2``: tag, snoop, victim, tracker, recall and registers) and the few
flops that run while the core is parked: the port valid flops, the unit-gate
enables and the synchronizers. Below each unit gate the unit's own tree feeds
its register-bank gates (``ICGx1``, 1,140 in all) and flops. The tree is built
from BUFx8 to BUFx24 with a BUFx24 root and a skew bound of 30 ps, and the
clock wires are estimated on M5 (19 ohm/um) rather than at the platform's mean.
``clk_cfg`` has its own small tree for the register port's front end.

The macros are taken off the clock nets before the tree is built. Left on
them, the tree builder gave the macros a short branch of their own, 92 to
160 ps ahead of the registers. After the tree, each unit's macros hang on
that unit's tree by a branch of their own: a group buffer (BUFx12f) beside
the tap and a BUFx12f at each macro's clock pins. The tap is the net of the
unit's tree that brings the macros nearest 50 ps ahead of the registers' mean
(``MACRO_CLOCK_LEAD``), early enough for the macros' 50 ps hold at FF and late
enough for the address and data paths into them. The group buffer keeps the
long wire to the macros off the register tree.

=========================================== ================= =================
figure (run ``route10_eco``, extracted)     SS                FF
=========================================== ================= =================
register clock latency                      270.5 to 303.9 ps 165.0 to 188.9 ps
mean latency (insertion delay)              281.7 ps          172.6 ps
skew between registers                      33.4 ps           23.9 ps
port registers off the mean, at most        20.8 ps           14.6 ps
macro clock arrival (late)                  231.6 to 251.8 ps
largest clock pin slew                      48.7 ps (regfile)
clock buffers (``clk``, ``clk_cfg``)        1,570 and 15
clock tree depth                            8 to 10
=========================================== ================= =================

The tag macros of the upper row arrive about 7 ps after those of the lower row,
since the group net runs the height of the cluster. Hold repair added 1,907
cells, mostly HB delay cells, which the flow frees from the platform's bar on
weak cells. Most sit at the input ports, because a port's delay counts from
the early latency of a register at the mean while the register that captures
it is timed late, which opens a gap of about 30 ps at 300 ps of latency
before uncertainty and hold time. The rest sit on shift paths between flops
of different branches. The ECO stage adds a delay cell at each input port
end whose hold slack is under 12 ps (136 cells), since sign-off read such
ends up to 6.3 ps lower than the flow. Gating checks at the unit gates see
the gate early in the tree and its enable flop at the leaves, which costs
them about 240 ps of their period.

Power grid
----------

Signals route on M2 to M7, M1 holds only the cells' own pins, and M8 and M9
carry power only. The grid is the same over the whole core, with a grid of
its own on M5 over each macro that joins the macro's M4 rails to the core's
M6 straps.

===== ========== ========== ============ ========== ==========
layer direction  width (um) spacing (um) pitch (um) offset (um)
===== ========== ========== ============ ========== ==========
M1    vertical   0.018      rails        0.54       0
M2    horizontal 0.018      rails        0.54       0
M5    vertical   0.120      0.072        5.4        0.3
M6    horizontal 0.288      0.096        5.4        0.513
M7    vertical   0.544      0.5          10.8       1.0
M8    horizontal 2.0        3.0          10         from the bumps
M9    vertical   2.0        3.0          10         from the bumps
M5    vertical   0.120      0.072        2.7        0.5 (over each macro)
===== ========== ========== ============ ========== ==========

Pitches are those of a VDD and VSS pair, and offsets count from the core edge
to the centre of the first strap. Vias between M6 and M7 and between M7 and
M8 use a cut pitch of 0.078 um, and those between M8 and M9 0.114 um, since the
default arrays break the cut spacing of V6, V7 and V8. The platform gives M8
and M9 no resistance, so the flow's wire values add 8.4e-3 and 8.9e-3, those of
the extraction rules, for the grid analysis of later stages. The M9 straps are
also the block's supply pins.

Fed at the bumps, at SS (0.63 V) and with the timer's default activity
(52.6 mW), the flow put the largest static drop of ``route10_eco`` at 12.2 mV
on VDD (1.94%) and 8.8 mV on VSS (1.40%). With M8 and M9 straps of 1.6 um,
run ``route7`` gave 2.44% on VDD at 58.0 mW, and ``route9`` 2.21% at 57.9 mW
with 2.0 um straps. The limit of 2.4% holds at the full-load
workload and the typical corner, which only sign-off's drop analysis uses, so
these figures are estimates with little margin. The deck allows M8 and M9
straps up to 2.0 um wide.

Bumps
-----

The block is fed from one bump array on a 50 um pitch, centred on the die,
with VDD and VSS alternating as on a chessboard. A site is a bump wherever its
20 um square pad lies inside the die, which gives the largest centred array:
``floor((129.330 - 20) / 50) + 1 = 3`` columns and
``floor((190.080 - 20) / 50) + 1 = 4`` rows, twelve bumps, six of each net.

======== ======== ======== =========
y (um)   x 14.665 x 64.665 x 114.665
======== ======== ======== =========
170.040  VSS      VDD      VSS
120.040  VDD      VSS      VDD
70.040   VSS      VDD      VSS
20.040   VDD      VSS      VDD
======== ======== ======== =========

The M9 straps alternate VSS and VDD every 5 um, placed so that every pad
covers four of them, 2.5 and 7.5 um either side of its centre: two of each
net, whatever the bump's net. A bump feeds the two straps of its own net
under its pad, each at three points: the height of the bump's centre and
7.5 um above and below it, since the pad meets the strap along its length.
With one point a strap, the flow's drop estimate on VDD for ``eco4`` was
2.67% in place of 2.29%. The floorplan writes these feed points as ``gully_stag.bumps.toml``
beside the floorplan database, in the form that the sign-off configuration
takes for power sources, and ``make flow-publish`` copies it to
``build/gully_stag/gully_stag.bumps.toml``:

.. code-block:: toml

   [power.sources]
   VDD = [["M9", 17.165, 12.540], ["M9", 17.165, 20.040], ["M9", 17.165, 27.540], ...]
   VSS = [["M9", 72.165, 12.540], ["M9", 72.165, 20.040], ["M9", 72.165, 27.540], ...]

Each point is the layer, then x and y in um, at the centre of a strap. The
floorplan stops if any pad covers fewer than two straps of its net.

The 8,533 MT/s grade
--------------------

The grade (``gully_stag_8533``) is laid out by the same scripts in the same
outline. ``flow/floorplan.py`` writes the frozen die and core for its
netlist (41,269 cells after synthesis, 54.2% starting utilization), and the
pins, macro places, grid and bump feed points come out as in release 1.0.
``make grade-flow`` compares the grade's ``gully_stag.bumps.toml`` with that
of the 1.0 block and stops if they differ, and sign-off's ``[frozen]`` table
holds ports, pins, pin order and outline against the 1.0 routed DEF.

Placement and the clock tree are the grade's own. None of the freedoms that
the grade allows (macro places, the grid below M9) was taken, because the
first layout (run ``g1``) met timing with the 1.0 floorplan and its drop
stayed at 2.26% of the 2.4% allowed. Sign-off read that drop on the same
block once the testbench ran ``clk_cfg`` at 5 ns (run ``bench1``), so no
strap was widened. In run ``g1`` the register clock arrived at a mean of 283 ps at SS,
with 21.0 ps of skew and the port registers within 13.9 ps of the mean.

The low-power build
-------------------

The low-power build (``gully_stag_lp``) keeps the outline, pins, macro
places, grid and bumps of release 1.0, and ``make lp-flow`` stops if its
bump feed points differ from those of the 1.0 block. Its placement and
clock tree are its own, and the tree is planned for power.

In release 1.1 the tree builder put its root buffer (BUFx24) at the head of
every gated branch, and 942 of the 1,134 synthesis gates drove a single
BUFx24 that drove five to seven flops. The upper tree aimed at the
libraries' 32.6 ps slew. Together they drew 7.86 mW of the 17.56 mW of
standard-cell power in the recall window. The tree of this level differs in
three settings, each judged on one placement before routing (run ``lp1``):

* The root buffer is a BUFx4, so a gated branch starts with a BUFx4 or,
  where the builder sizes it up for load, a BUFx6f. This took 1.7 mW.
* The buffers are BUFx4, BUFx6f, BUFx8 and BUFx12f, and the slew aim at the
  registers is 45 ps, three quarters of the 60 ps limit, which took another
  0.27 mW.
* Synthesis gates with ICGx3, which drives about thirteen flops, so the
  tree reaches about 660 gated branches instead of 1,134.

The skew bound stays 30 ps, so the port registers stay within the 50 ps
that 5% of the period allows. The macro clock groups, their BUFx12f and
their 50 ps lead are those of release 1.0, because hold at the macro inputs
rests on the early macro clock. Leaving the gates' branches without a
buffer, with the gates as leaves, was tried and failed the slew limit (357
ps at a register with ICGx1, 240 ps with ICGx3).

=========================================== ================= =================
figure (run ``lp3``, extracted)             SS                FF
=========================================== ================= =================
register clock latency                      291.6 to 328.9 ps 162.2 to 187.8 ps
mean latency (insertion delay)              308.5 ps          175.8 ps
skew between registers                      37.2 ps           25.6 ps
port registers off the mean, at most        16.1 ps           13.7 ps
macro clock arrival (late)                  266.3 to 285.2 ps
largest clock pin slew                      48.0 ps (regfile)
clock buffers (``clk``, ``clk_cfg``)        1,028 and 20
clock gates                                 7 (six unit gates and
                                            ``u_gate_sweep``, ICGx2) and
                                            660 (ICGx3)
=========================================== ================= =================

The mean latency at SS is 2.6 ps above that of release 1.1 (305.9 ps in
sign-off's measure), so a top balanced to the views of 1.1 sees the block's
clock within a few picoseconds. The hand-off views of this level carry its
own latency.

The compact outline
-------------------

The compact level (``gully_stag_compact``) fits the release 1.1 function into
a slot of 120 x 175 um in the next chip. ``flow/floorplan.py --slot 120.0
175.0`` makes the die the slot itself and derives the core from it. The core
starts at the usual 2.16 um margin at the lower left and takes whole sites
of 0.054 um and whole steps of 2.16 um, so the macros flush with the top and
bottom core edges keep their M4 pins on track. The grid leaves 12 nm on the
right and 40 nm at the top, which join those margins. The figures below are
those of run ``c1``.

===================================== =================== ======
quantity                              value               unit
===================================== =================== ======
die (the slot)                        120.000 x 175.000   um
die area                              21,000              um2
core width (2,142 sites)              115.668             um
core height (79 steps of 2.16 um)     170.640             um
core margins, left and bottom         2.160               um
core margins, right and top           2.172, 2.200        um
standard cells after synthesis        40,897
standard-cell area                    6,091.2             um2
macro area                            6,346.8             um2
tap cells, estimated                  98.6                um2
starting utilization                  63.5%
===================================== =================== ======

The die area equals the specification's goal of at most 21,000 um2, and the
die is taller than wide. The target check holds the die inside the slot and
the starting utilization at 63.5% within 1.5 points.

The 1.0 arrangement is kept. The tag cluster (84.096 um tall) and the recall
column (93.696 um) now overlap in height by 7.152 um, and in that band the
channel between the D pair column and the recall column is 16.674 um wide,
so its rows get taps. The arrangement needs a core at least 114.006 um wide.

======================================== ================= ====== ========= =========
instance                                 master            orient x (um)    y (um)
======================================== ================= ====== ========= =========
u_tag_side_i.u_way_0.u_ram               fakeram7_256x34   MY         2.160   130.800
u_tag_side_i.u_way_1.u_ram               fakeram7_256x34   R0        26.102   130.800
u_tag_side_i.u_way_2.u_ram               fakeram7_256x34   MY         2.160    88.704
u_tag_side_i.u_way_3.u_ram               fakeram7_256x34   R0        26.102    88.704
u_tag_side_d.u_way_0.u_ram               fakeram7_256x34   MY        35.032   130.800
u_tag_side_d.u_way_1.u_ram               fakeram7_256x34   R0        58.974   130.800
u_tag_side_d.u_way_2.u_ram               fakeram7_256x34   MY        35.032    88.704
u_tag_side_d.u_way_3.u_ram               fakeram7_256x34   R0        58.974    88.704
u_recall_buffer.u_data_low.u_ram         fakeram7_64x256   R0        84.578     2.160
u_recall_buffer.u_data_high.u_ram        fakeram7_64x256   R0        84.578    49.056
u_recall_buffer.u_check_bits.u_regfile   fakeregfile_64x64 MY        61.206     2.160
======================================== ================= ====== ========= =========

Coordinates are the lower-left corners of the placed macros.

Pins keep their 1.0 edges, layers and order. ``flow/pin_place.tcl`` spreads
each group over the same span relative to the macros as in 1.0, so only the
groups beside the shorter core move closer together. Sign-off's ``[frozen]``
table holds the ports and the order along each edge against the 1.0 routed
DEF.

============== ===== ===== ================== ========= =========
group          edge  pins  span (um)          1.0 pitch compact
============== ===== ===== ================== ========= =========
L1 control     west  307   171.800 to 89.704  0.267     0.267
L1 recall      west  583   3.160 to 86.704    0.169     0.143
L2 recall      east  585   3.160 to 94.856    0.157     0.157
L2 control     east  102   97.856 to 171.800  0.873     0.725
snoop          north 63    69.904 to 115.828  0.877     0.729
register, scan south 113   4.160 to 59.206    0.570     0.487
============== ===== ===== ================== ========= =========

The bumps follow the slot's map: columns at x = 10, 60 and 110 um and rows at
y = 12.5, 62.5, 112.5 and 162.5 um from the die's lower-left corner, VDD at
the lower-left site and the nets alternating as on a chessboard, six bumps
a rail. The flow takes the map from ``BUMP_COLUMNS`` and ``BUMP_ROWS`` and
stops if a pad leaves the die or covers fewer than two M9 straps of its net.
With the straps' offset of 0.34 um, the pads at x = 10 and 110 um use the
straps at 2.5 and 117.5 um, which reach past the core edge. The level's feed
points are in ``signoff/gully_stag_compact.bumps.toml``, written by ``make
signoff-compact-bumps``.

The grid below M9 is that of release 1.0. The nearest VDD bump of the
check-bit register file lies 44.8 um away (40.1 um in 1.0) and the rows are
denser, so the drop rose. Sign-off read 2.25% on VDD and 1.33% on VSS at the
check-bit register file at full load (run ``c1``), within the 2.4% limit,
so no strap was strengthened. The margin is small and is listed in the
README.

The clock tree, hold repair, routing and the ECO stage run with the 1.0
settings, since the denser rows needed none of their own. In run ``c1``
the register clock arrived at a mean of 283.5 ps at SS with 26.4 ps of skew,
and the port registers lay within 14.4 ps of the mean. The last global route
left one gcell edge over its reserve, as in 1.0, and detailed routing left
no marker.

Spare cells
-----------

From release 1.4 the compact block carries spare cells, so that a later fix
can be made in metal alone. They are placed in clusters of 13 cells: two
INVx2, two NAND2x1, two NOR2x1, AND2x2, OR2x2, AO21x1, OA21x2, XOR2x2 and
BUFx3 (all LVT), and one TIELOx1 whose output ties every input of the
cluster. Outputs are open. A cluster takes one row over 4.16 um. The cells
are fixed and marked don't-touch, so the repair, resizing and hold steps
leave them alone, and they are not on the scan chains.

The sites are derived by ``flow/spare_grid.py`` from the core, the macros
and the row halos (1.0 x 1.08 um), for a routed reach of 25 um. Reach is
the rectilinear route on a 1 um grid around the macros, from every row
point to the nearest cluster. The steps are these.

#. One site stands one pitch (25 um) above the mouth of each tag channel,
   at the channel's centre (x = 18.6 and 51.5 um, y = 113.8 um), and one in
   the recall channel beside the check-bit register file.
#. A square grid of 25 um from 12.5 um inside the core is laid over the rows.
   Each point moves to the nearest allowed row point, and a point within
   12.5 um of a site already taken is dropped.
#. While a row point is more than 25 um from every cluster, a site is added
   within 25 um of the farthest such point, where it covers most of the
   points still uncovered.
#. Sites that the others already cover are dropped.

No site may lie in a tag channel's mouth: the band 12.5 um below each tag
pair column, and the lowest 24 um of each channel. Run ``c1`` had its
congestion below the backs of the pair columns, and detailed routing began
from one edge of global-route overflow. The spare-cell step
(``flow/spare_cells.tcl``, at the end of the global placement stage) writes
the floorplan for the grid, takes its sites, and places each cluster in the
nearest free span of a row within 10 um of its site.

The rows after macros hold about 13,400 um2, and a reach of 25 um needs 27
clusters here, not the 20 of a plain grid. Each tag channel is 84.1 um long
and open only to the south, so it needs three. The 351 spare cells take
about 29 um2, under 0.5% of the cell area. In run ``s1`` the worst reach was
25.0 um, at (51.7, 52.7) um.

======= ========= ========= =================================
cluster x (um)    y (um)    region
======= ========= ========= =================================
0            18.6     113.8 I tag channel
1            51.5     113.8 D tag channel
2            77.1      16.3 recall channel
3            14.7      14.7 south-west
4            39.7      14.7 south-west
5            58.0      14.7 south-west
6            14.7      39.8 south-west
7            39.7      39.8 south-west
8            64.7      39.8 south-west
9            14.7      64.7 south-west
10           64.7      64.7 south-west
11           81.4      64.7 beside the recall column
12           71.1      89.8 overlap band
13          114.7      97.9 north-east
14           89.7     114.9 north-east
15           14.7     139.7 I tag channel
16           47.2     139.7 D tag channel
17           71.1     139.7 north-east
18          114.7     139.7 north-east
19           14.7     164.8 I tag channel
20           47.2     164.8 D tag channel
21           71.1     164.8 north-east
22           89.7     164.8 north-east
23          114.7     164.8 north-east
24           14.7      74.9 south-west
25           40.6      74.9 south-west
26           24.7      68.7 south-west
======= ========= ========= =================================

Coordinates are the centres of the placed clusters in run ``s1``. The target
check (``--spares 25.0 25.0``) lists them, checks the mix, the fixed places,
the tied inputs and open outputs, and fails on a channel without a cluster,
a cluster in a mouth, or a reach over 27.5 um (25 um and the row snap).

Synthesis of the compact block also reads ``flow/keep_selects.sv``. It binds
into ``stag_csr`` a module that decodes the register word into eight named
selects (``u_csr.u_selects.sel_ctrl`` to ``sel_tag_err_line``), marked
``keep``. The RTL is not changed. Synthesis uses some of them in the read
multiplexer and leaves the rest unread. The floorplan step marks all eight
nets and their drivers don't-touch before dead logic is removed, so that a
metal-only change can tap a select by name.
