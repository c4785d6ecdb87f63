Gully-STAG floorplan
====================

``gully_stag`` is laid out as one flat block of about 45,300 placed standard
cells around eleven SRAM macros. The outline is derived from the synthesized
netlist, and the macros, pins, power grid and bumps are placed by scripts that
find the macros by their master and instance names and the ports by their
interface prefix. The figures on this page are those of run ``place4`` in the runs
table, which placed the repository at commit be1d8f7.

Outline
-------

The core is a rectangle of width to height 2:3 at 54% starting utilization,
counting the synthesized standard cells, the tap cells and the macros. The
height is a multiple of 2.16 um, where the 0.27 um rows and the 0.048 um M4
tracks meet, so the macros that sit flush with the top and bottom core edges
keep their M4 pins on track. The width then takes whole sites of 0.054 um.
The tap cells are not known before the floorplan, so they are estimated from
the rows: two end cells for each row piece and one tap for each 74 um of free
row, the spacing that the first floorplan of the RTL gave.

===================================== =================== ======
quantity                              value               unit
===================================== =================== ======
standard cells after synthesis        38,932
standard-cell area                    5,794.3             um2
macros                                11
macro area                            6,346.8             um2
tap cells, estimated (placed)         105.7 (106.8)       um2
core area (22,679 asked at 54%)       22,684              um2
core height (85 steps of 2.16 um)     183.600             um
core width (2,288 sites)              123.552             um
width to height                       0.673
core margin on every side             2.160               um
die                                   127.872 x 187.920   um
starting utilization, placed taps     54.0                %
===================================== =================== ======

The arrangement needs a core at least 114.0 um wide: two pair columns of tag
macros (65.744 um), a channel of 15.012 um and the recall column (33.25 um),
since the tag cluster and the recall column overlap in height. The core of
``place4`` leaves 24.56 um between them. ``floorplan.py`` stops if the
outline is too narrow for the arrangement, because the arrangement, not the
utilization, is then to change.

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
channel. The check-bit macro stands across that channel, mirrored, with its
pins facing east.

======================================== ================= ====== ========= =========
instance                                 master            orient x (um)    y (um)
======================================== ================= ====== ========= =========
u_tag_side_i.u_way_0.u_ram               fakeram7_256x34   MY        2.160   143.760
u_tag_side_i.u_way_1.u_ram               fakeram7_256x34   R0       26.102   143.760
u_tag_side_i.u_way_2.u_ram               fakeram7_256x34   MY        2.160   101.760
u_tag_side_i.u_way_3.u_ram               fakeram7_256x34   R0       26.102   101.760
u_tag_side_d.u_way_0.u_ram               fakeram7_256x34   MY       35.032   143.760
u_tag_side_d.u_way_1.u_ram               fakeram7_256x34   R0       58.974   143.760
u_tag_side_d.u_way_2.u_ram               fakeram7_256x34   MY       35.032   101.760
u_tag_side_d.u_way_3.u_ram               fakeram7_256x34   R0       58.974   101.760
u_recall_buffer.u_data_low.u_ram         fakeram7_64x256   R0       92.462     2.160
u_recall_buffer.u_data_high.u_ram        fakeram7_64x256   R0       92.462    48.960
u_recall_buffer.u_check_bits.u_regfile   fakeregfile_64x64 MY       69.090     2.160
======================================== ================= ====== ========= =========

Coordinates are the lower-left corners of the placed macros. Every macro is
``R0`` or ``MY``, so its M4 pins stay on a vertical edge, and every macro is
fixed before the standard cells are placed.

A channel beside a macro is either 0 or at least 15 um wide, since shorter
rows get no taps. The channels are 15.012 um (278 sites). Rows are cut 1.0 um
to the left and right of each macro and 1.08 um (four rows) above and below
it, which keeps the cells off the macro pins. The rows in the channels are
then 13.0 um wide. Every row piece ends in a tap cell, and the early sign-off
check found every placed cell within the kit's tap distance.

Pins
----

Ports are placed by interface, each group spread evenly over its span and in
bus order, on the edge that the data flow gives it. West and east pins use the
horizontal layers, north and south pins the vertical ones. Where a macro lies
flush with the edge, the pins use M6 only, since the macros block M1 to M4.

============================== ====== ======= ================ ===== ============
group                          edge   layers  span (um)        pins  pitch (um)
============================== ====== ======= ================ ===== ============
``l1_`` miss, fill, evict, inv west   M6      184.76 to 102.76   307  0.267
``l1_d_rcl_``                  west   M4, M6  3.16 to 99.76      583  0.166
``l2_rcl_``                    east   M6      3.16 to 94.76      585  0.157
``l2_`` victims, replays, rail east   M4, M6  97.76 to 184.76    102  0.853
``snp_``                       north  M5, M7  69.90 to 123.71     63  0.854
register port, clocks, resets, south  M5, M7  4.16 to 67.09      113  0.557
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
outputs, all west of the check-bit macro.

Power grid
----------

Signals route on M2 to M7, and M8 and M9 carry power only. The grid is the
same over the whole core, with a grid of its own on M5 over each macro that
joins the macro's M4 rails to the core's M6 straps.

===== ========== ========== ============ ========== ==========
layer direction  width (um) spacing (um) pitch (um) offset (um)
===== ========== ========== ============ ========== ==========
M1    vertical   0.018      rails        0.54       0
M2    horizontal 0.018      rails        0.54       0
M5    vertical   0.120      0.072        5.4        0.3
M6    horizontal 0.288      0.096        5.4        0.513
M7    vertical   0.544      0.5          10.8       1.0
M8    horizontal 1.6        3.4          10         from the bumps
M9    vertical   1.6        3.4          10         from the bumps
M5    vertical   0.120      0.072        2.7        0.5 (over each macro)
===== ========== ========== ============ ========== ==========

Pitches are those of a VDD and VSS pair, and offsets count from the core edge
to the centre of the first strap. Vias between M6 and M7 and between M7 and
M8 use a cut pitch of 0.078 um, and those between M8 and M9 0.114 um, since the
default arrays break the cut spacing of V6, V7 and V8. The platform gives M8
and M9 no resistance, so the flow's wire values add 8.4e-3 and 8.9e-3, those of
the extraction rules, for the grid analysis of later stages. The M9 straps are
also the block's supply pins.

Bumps
-----

The block is fed from one bump array on a 50 um pitch, centred on the die,
with VDD and VSS alternating as on a chessboard. A site is a bump wherever its
20 um square pad lies inside the die, which gives the largest centred array:
``floor((127.872 - 20) / 50) + 1 = 3`` columns and
``floor((187.920 - 20) / 50) + 1 = 4`` rows, twelve bumps, six of each net.

======== ======== ======== =========
y (um)   x 13.936 x 63.936 x 113.936
======== ======== ======== =========
168.960  VSS      VDD      VSS
118.960  VDD      VSS      VDD
68.960   VSS      VDD      VSS
18.960   VDD      VSS      VDD
======== ======== ======== =========

The M9 straps alternate VSS and VDD every 5 um, placed so that every pad
covers four of them, 2.5 and 7.5 um either side of its centre: two of each
net, whatever the bump's net. A bump feeds the two straps of its own net
under its pad. The floorplan writes these feed points as
``gully_stag.bumps.toml`` beside the floorplan database, in the form that the
sign-off configuration takes for power sources:

.. code-block:: toml

   [power.sources]
   VDD = [["M9", 21.436, 18.960], ["M9", 11.436, 18.960], ...]
   VSS = [["M9", 66.436, 18.960], ["M9", 56.436, 18.960], ...]

Each point is the layer, then x and y in um, at the centre of a strap and at
the height of the bump's centre. The floorplan stops if any pad covers fewer
than two straps of its net. The static drop has not been analysed at this
stage.
