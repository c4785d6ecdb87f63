Gully-STAG releases
===================

Gully-STAG is released as levels of one block. Each release adds a level or
lays one out again. Release 1.5.2 mends RTL that every level shares, so all
six blocks were laid out again from it. A release is signed off by ``make signoff`` in a clean clone of its
commit with an empty build folder, at 8 threads and 8 jobs. The command
rebuilds every level from synthesis, writes its hand-off views, and runs the
project's own checks and the sign-off command on it. The new level is then
judged against the release bars with ``--release``. The flow repeats exactly
at a fixed thread count, so each release run rebuilds the earlier levels to
the figures of their rows in ``runs/signoff.csv``.

======= ======== =========================== ============== ==================================
release commit   level                       release run    new level's verdict
======= ======== =========================== ============== ==================================
1.0     2abda9a  ``gully_stag``              release1.0     PASS, release bars PASS
1.1     4076792  ``gully_stag_eco1``         release1.1     PASS, release bars PASS
1.2     7b4ef3d  ``gully_stag_8533``         release1.2     OPEN, release bars FAIL
1.2.1   1badf2c  ``gully_stag_8533``         release1.2.1   PASS, release bars PASS
1.3     4ad9b7f  ``gully_stag_compact``      release1.3     PASS, release bars PASS
1.4     1125f88  ``gully_stag_compact``,     release1.4     PASS, release bars PASS at both
                 ``gully_stag_compact_eco1``
1.5     4ec0c2f  ``gully_stag_lp``           release1.5     FAIL on ``record`` alone, PASS
                                                            under its own row (``lp3r``,
                                                            ``lp3rel``)
1.5.1   81dab05  no new level                release1.5.1   PASS at all six, release bars PASS
                                                            (ECO and low-power levels)
1.5.2   478fda6  every level laid out again  release1.5.2   PASS at all six, release bars PASS
                                                            at all six
======= ======== =========================== ============== ==================================

The targets of every level are those of releases 1.0 and 1.1, with three
exceptions. The grade is timed at its 937.5 ps clock and loaded at that
clock, the die of the compact levels must lie in the slot of 120 x 175 um,
and the low-power level adds the power and margin goals of section Release
1.5. Each release run has a record in ``runs/`` under its own name. The figures
below are sign-off's unless another source is named. Power and IR drop are
estimates, since they rest on the kit's typical-only SRAM views and on the
configured SRAM power.

Some results are the same at every level. A snoop is answered in 3 cycles
(at most 5), snoops are accepted at an interval of 1.000 cycle and recall
lines leave at 2.000 cycles, and the bench passes at the level's clocks.
Every one of the 16 scan chains shifts, the reset from an unknown state
leaves no unknown control output, and the SRAMs are enabled only in a cycle
with an access. The routed netlist is equal to the level's RTL, signal wires
stay on M2 to M7, and DRC and LVS find no class beyond a stock block.

Release 1.0
-----------

Release 1.0 is level ``gully_stag``, the block at 1.0 GHz with eleven SRAM
macros in the frozen outline of 129.33 x 190.08 um (24,583 um2, at most
24,700 um2). The 1.1 ECO, the grade and the low-power build keep its
outline, pins, pin order and bump feed points.

Run ``release1.0`` was ``make signoff`` in a clean clone of commit 2abda9a
(32 minutes 13 seconds), and run ``release1.0r`` the sign-off of its block
with ``--release`` (16 minutes 59 seconds). Both gave::

    SIGNOFF PASS gully_stag: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The block is that of runs ``release3`` and ``record3`` to the last figure.
``.ci/run`` on the same commit passed in 5 minutes 26 seconds. The closure
review's findings (C1 to C7) are in *Gully-STAG design review*, section
Closure review.

============================= =============== ============================
figure                        1.0             bound
============================= =============== ============================
setup at SS                   +40.1 ps        slack at least 0, both modes
hold at FF                    +9.2 ps         slack at least 0, both modes
clock-pin slew at TT          21.8 ps         at most 60 ps
port register skew            14.8 ps         within 5% of the period
outline ratio, utilization    0.680, 54.0%    2:3, taller, 54% at floorplan
placed cells                  50,330          about 48,000, at most 96,000
SLVT share                    1.0%            at most 35%
static IR drop, VDD           2.17%           at most 2.4% at full load
full-load power               54.3 mW
idle power / full load        2.92%           at most 15%
snoop-only power / full load  14.95%          at most 35%
mutants, all and control      28/30, 20/20
lines and branches covered    99.48%, 99.11%
============================= =============== ============================

The figures are those of run ``release1.3`` (commit 4ad9b7f), which rebuilt
the block, with mutants and coverage from run ``bench1`` on the bench of
release 1.2.1.

Left open at 1.0, and unchanged at 1.1:

* The three stated full-load streams cannot be served at once. With a snoop
  in every cycle the recall path carries 0.25 lines a cycle, and at its
  stated 0.5 lines a cycle no snoop is served. Both points are measured.
* The drop on VDD is 2.17% of the 2.4% allowed at full-load power, at the
  recall buffer's check-bit macro, whose typical-only view charges 5.56 mW
  against the requirements' 2 mW.
* Hold at FF is about +9 ps, at the L1 recall data inputs.
* Mutant 22 of the sign-off's draw (a victim-engine flag kept set after its
  entry closes) survives. It is argued to change no output, with a bounded
  check of 18 cycles, but not proved. Mutant 3 is proved to change no
  output (*Gully-STAG verification*, section Mutation survivors).
* Sign-off's RTL check pairs every register and leaves 8 of 26,558 compare
  points (the replay tracker's occupancy count and the two L1 miss readies)
  to 64 random runs of 20,000 cycles. The project's own equivalence check
  proves the placed 1.0 netlist equal to the RTL, with glitches on clocks
  and resets left out.
* DRC ran on 52 of the die's 260 windows, as the sign-off command samples
  them, and LVS traces metal to the cells' pins without device extraction.
* The five-cycle snoop bound is tested without victim or fill traffic only,
  as the specification states it.

Release 1.1
-----------

Release 1.1 is level ``gully_stag_eco1``. It adds the register TAG_ERR_LINE
at 0x1C, which holds the side, way and set of the first tag parity error
since reset or the last write (*Gully-STAG interface*, section Registers).
It is made as an ECO on the routed block of release 1.0 (*Gully-STAG
release 1.1 ECO*). The frozen RTL, bench and scripts are unchanged, so make
still rebuilds the 1.0 block. The RTL and bench change is the pair of
patches in ``eco/``, which ``make eco-src`` applies to a copy under
``build/eco1``. The ECO copies the fan-in cones of the 31 new registers and
of the register port's read path into the 1.0 database, sweeps the 74 cells
of the old read path, places the new cells with every 1.0 cell locked,
routes the changed nets and repairs hold on the new links. No port, pin,
bump or 1.0 cell moved.

.. image:: layout.png
   :width: 240

The routed 1.1 block of run ``release1.1``, with the tag cluster in the
north-west corner and the recall column in the south-east corner.

Run ``release1.1`` was ``make signoff`` in a clean clone of commit 4076792
(68 minutes 56 seconds). It rebuilt release 1.0 and then the ECO, wrote the
hand-off views of both blocks, ran the own checks on both and signed off
both configurations::

    SIGNOFF PASS gully_stag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_eco1: 31 passed; not applicable: antenna, rebuilt, levels

``signoff run signoff/gully_stag_eco1.toml --release`` then passed on the
1.1 block (run ``release1.1r``, 21 minutes 20 seconds)::

    SIGNOFF PASS gully_stag_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Both blocks passed every own check, and the list of open items was empty.
The ECO's own runs are recorded under run ``eco1``, and runs
``release1.2`` and ``release1.2.1`` signed off both blocks again from later
commits. ``.ci/run`` in a fresh clone of eccefde passed in 7 minutes 53
seconds. The ECO review's findings (E1 to E8) are in *Gully-STAG design
review*, section Release 1.1 ECO review.

The ECO's bounds are its own targets, set from its cones before it ran
(*Gully-STAG release 1.1 ECO*, section Frozen figures).

============================= =============== ===============
figure                        1.1             bound
============================= =============== ===============
cells added                   234             at most 310
cells removed, resized        74, 0
cells moved                   0               0
nets routed again             573             at most 740
setup at SS                   +40.1 ps
hold at FF                    +9.3 ps
clock-pin slew at TT          24.8 ps         at most 60 ps
port register skew            14.7 ps
outline ratio, utilization    0.680, 54.0%
placed cells                  50,490
SLVT share                    1.0%
static IR drop, VDD           2.17%
full-load power               54.3 mW
idle power / full load        3.03%
snoop-only power / full load  15.17%
mutants, all and control      28/30, 20/20
lines and branches covered    99.49%, 99.13%
============================= =============== ===============

The block figures are those of run ``release1.3``, with mutants and
coverage from run ``bench1``. Ports, pins, pin order and outline are
unchanged.

Left open at 1.1:

* The bench pins the clock cycle of a TAG_ERR_LINE write, for the rule on a
  write and an error in one cycle, by raising it for a ``clk_cfg`` edge at
  the phase of ``clk`` of a calibrating TAG_ERRORS write. It thus assumes
  that a write's cycle depends only on that phase and not on its address,
  which *Gully-STAG interface* does not state.
* A read of TAG_ERR_LINE while a victim lookup with an error is still open
  is not tested.
* The ECO scripts were run only on this patch. The ``[frozen]`` exceptions
  name the swept 1.0 cells, which are the same only while the 1.0 flow runs
  at 8 threads, where it repeats exactly.

Releases 1.2 and 1.2.1
----------------------

Release 1.2 (commit 7b4ef3d) adds the grade ``gully_stag_8533`` for chips
paired with LPDDR5X at 8,533 MT/s, where ``clk`` runs at 1,066.7 MHz
(937.5 ps). It has the function and register map of release 1.1 in the
outline, pins, pin order and bumps of release 1.0, laid out afresh
(*Gully-STAG specification*, section The 8,533 MT/s grade). The grade met
937.5 ps at its first layout (run ``g1``, pictured in its record).

Run ``release1.2`` (95 minutes) signed off 1.0 and 1.1 again, but the grade
passed every sign-off check except three, which the testbench of that time
failed because it drove ``clk_cfg`` at five ``clk`` periods (4.6875 ns)::

    SIGNOFF OPEN gully_stag_8533 (not signed off): 28 passed; open: bench, power, ir; not applicable: antenna, rebuilt, levels

The release bars allow no open item, so ``--release`` failed the same
three (run ``release1.2r``). ``.ci/run`` in a fresh clone of 7b4ef3d passed
in 10 minutes 57 seconds. The grade's review (findings G1 to G8) is in
*Gully-STAG design review*, section Release 1.2 grade review.

Release 1.2.1 (commit 1badf2c) signs off the grade. The testbench now runs
``clk_cfg`` at its own 5.0 ns at every level, asynchronous to ``clk``
(*Gully-STAG verification*, section Register clock, and finding G8). Run
``release1.2.1`` (115 minutes) gave SIGNOFF PASS at all three levels of
that time, and the grade passed ``--release`` (run ``release1.2.1r``)::

    SIGNOFF PASS gully_stag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_8533: 31 passed; not applicable: antenna, rebuilt, levels

``.ci/run`` in a fresh clone of a75f1fd passed in 12 minutes 58 seconds.

============================= =============== ==============================
figure                        grade           bound
============================= =============== ==============================
setup at SS                   +47.2 ps        slack at least 0 at 937.5 ps
hold at FF                    +10.8 ps        slack at least 0
clock-pin slew at TT          21.8 ps         at most 60 ps
port register skew            13.9 ps         within 5% of the period
outline ratio, utilization    0.680, 54.2%    the 1.0 outline
placed cells                  50,696
SLVT share                    0.8%
static IR drop, VDD           2.26%           at most 2.4% at full load
full-load power               57.8 mW         at the grade's own clock
idle power / full load        2.85%           at most 15%
snoop-only power / full load  14.11%          at most 35%
mutants, all and control      28/30, 20/20
lines and branches covered    99.49%, 99.13%
============================= =============== ==============================

The block figures are those of run ``release1.3``, with mutants and
coverage from run ``bench1``. The project's drop maps, which read lower than
sign-off, give the grade 1.23% at full load (run ``release1.2.1``).

Left open at the grade:

* The drop is 2.26% of the 2.4% allowed on VDD, an estimate with little
  margin. No strap was widened for it.
* The bench runs at a precision of 1 fs. At 1 ps the 468.75 ps half period
  is rounded, and edges of ``clk`` and ``clk_cfg`` then meet within a
  microsecond, which the bench refuses.
* ``clk_cfg`` is asynchronous to ``clk`` in the bench, but a run meets only
  the edge phases that its drawn start gives (one at 1.0 ns, three at
  937.5 ps). The twelve runs of a level thus meet the crossing at no more
  than 12 phases at 1.0 ns and 36 at 937.5 ps, not at every phase.

Release 1.3
-----------

Release 1.3 (commit 4ad9b7f) adds the compact derivative
``gully_stag_compact``, the 1.1 function at 1.0 GHz in the chip's slot of
120 x 175 um. Its ports and pin order are those of 1.0. Its first layout
(run ``c1``, pictured in its record) keeps the 1.0 arrangement. Run
``release1.3`` (131 minutes) signed off all four levels of that time from a
clean clone, and ``--release`` passed on the compact block (run
``release1.3r``, 19 minutes)::

    SIGNOFF PASS gully_stag_compact: 31 passed; not applicable: antenna, rebuilt, levels

``.ci/run`` in a fresh clone of a95d33d passed in 16 minutes 23 seconds. The
review of the slot (findings A1 to A4) is in *Gully-STAG design review*,
section Release 1.3 compact review. The compact block without spares stays
buildable from commit 4ad9b7f.

============================= =============== ==============================
figure                        compact, 1.3    bound
============================= =============== ==============================
setup at SS                   +67.6 ps        slack at least 0
hold at FF                    +9.3 ps         slack at least 0
clock-pin slew at TT          27.4 ps         at most 60 ps
port register skew            13.9 ps         at most 50 ps
die area                      21,000 um2      120 x 175 um
placed cells                  50,454
static IR drop, VDD           2.25%           at most 2.4% at full load
full-load power               54.25 mW
mutants, all and control      28/30, 20/20
lines and branches covered    99.49%, 99.13%
============================= =============== ==============================

The figures are those of run ``release1.3``. Left open at 1.3 is the
layout margin. The compact block was laid out
twice, without spares here and with them in release 1.4, both with the 1.0
arrangement. No other arrangement, grid or pin plan was tried, and the
slot's margin in routing is known only from that layout (one edge of
global-route overflow, 72.3% utilization after routing).

Release 1.4
-----------

Release 1.4 (release run at commit 1125f88) lays the compact block out
again with spare cells and makes the first change on it in metal alone.
Releases 1.0, 1.1 and 1.2.1 are unchanged, and the current commit builds
the compact block with spares.

The base, ``gully_stag_compact``, carries 27 clusters of 13 cells
(inverters, NAND2, NOR2, AND2, OR2, AO21, OA21, XOR2, a buffer and a
tie-low cell). They are placed at the end of global placement on a grid
derived for a routed reach of 25 um, three in each tag channel and one
beside the check-bit macro (*Gully-STAG floorplan*, section Spare cells).
Synthesis keeps the register block's decoded selects as named nets. ``make
compact-digest`` writes a committed digest of the routed placement,
``signoff/gully_stag_compact.placement.txt``.

The change, ``gully_stag_compact_eco1``, makes STATUS bit 31
(``err_line_valid``) read TAG_ERR_LINE bit 31 (*Gully-STAG interface*,
section Registers). It reads 0 at the other levels. ``make
compact-eco-flow`` checks the base against the digest, compares every
register's next state between the base and the patched synthesis, takes an
AO21 and an inverter of the nearest cluster, and routes only the six changed
nets (*Gully-STAG release 1.1 ECO*, section The compact block's metal-only
ECO). ``make handoff-compact-eco1`` adds the change list and the changed
layers to the compact hand-off.

The base (run ``s1``, pictured in its record with the clusters
highlighted) and the ECO (run ``e1``) were built from commit
c9ed4d3 and signed off in the working tree with the own checks of each. The
ECO level failed only ``record``, for want of a recorded row::

    SIGNOFF PASS gully_stag_compact: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF FAIL gully_stag_compact_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Run ``e1r`` (``--record``) wrote that row and passed, and both levels then
passed ``--release`` (runs ``e1rel`` and ``s1rel``)::

    SIGNOFF PASS gully_stag_compact_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS gully_stag_compact_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_compact: 31 passed; not applicable: antenna, rebuilt, levels

The ECO's ``[frozen]`` table read 0 changes of base layers, ports, pins, pin
order, outline and clock tree. Its goals, set from the cone before it ran
(*Gully-STAG release 1.1 ECO*, section Frozen figures of the compact ECO),
read 0 cells added, removed, moved or resized and 6 nets rerouted (at most
12). The GDS XOR found only M2 to M7 and V1 to V6 changed.

``.ci/run`` in a fresh clone of e9013a2 passed in 19 minutes 55 seconds,
while two sign-off runs shared the machine. CI then also ran the ECO
level's lock, design and bench checks, and the compact placement's target
check with the spare grid. The later commits changed documents, ``runs/``,
the ECO's make targets, which CI does not run, and the hand-off manifest,
whose tests pass in the whole ``pytest`` run of the later tree (170 tests).

Run ``release1.4`` was ``make signoff`` in a clean clone of commit 1125f88
(192 minutes). It rebuilt and signed off all five levels and ran every own
check on each, and ``--release`` then passed on both compact levels (runs
``release1.4r`` and ``release1.4re``)::

    SIGNOFF PASS gully_stag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_8533: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_compact: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_compact_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Every level passed ``record`` against its row, so no figure moved, and
the five levels rebuilt to the figures of runs ``release1.3``, ``s1`` and
``e1``, the SRAM-enable test on each level's RTL at its own ``clk`` period
included. ``make
compare-builds`` found each level's DEF, netlist, bump file and GDS (dates
left out) of the clean clone equal to those of the working tree's build.
The commits after 1125f88 add that comparison (``scripts/compare_builds.py``,
its tests and make target) and change documents and ``runs/``, so no input
of the build changed. ``.ci/run`` in a fresh clone of d0fdb4f, which holds
them, passed in 16 minutes 9 seconds with no other run on the machine. The
review of the release (findings M1 to M15) is in *Gully-STAG design
review*, section Release 1.4 spare-cell and ECO review.

============================= =============== =============== ================================
figure                        base ``s1``     ECO ``e1``      bound
============================= =============== =============== ================================
setup at SS                   +74.0 ps        +74.0 ps        slack at least 0
hold at FF                    +7.3 ps         +7.3 ps         slack at least 0
clock-pin slew at TT          26.6 ps         26.6 ps         at most 60 ps
port register skew            19.1 ps         19.1 ps         within 5% of the period
die area                      21,000 um2      21,000 um2      21,000 um2, 120 x 175 um
outline ratio, utilization    0.686, 63.6%    0.686, 63.6%    in the slot, taller, 63.5%
outline, pins, pin order      ports, order    0 changes       ports and order as 1.0, ECO as
                              kept                            the base
spare clusters, reach         27, 25.0 um     27, 25.0 um,    a cluster in every channel,
                                              2 used          reach about 25 um
placed cells                  51,011          51,011
SLVT share                    1.2%            1.2%            at most 35%
static IR drop, VDD           2.25%           2.25%           at most 2.4% at full load
full-load power               54.2 mW         54.2 mW
idle power / full load        3.47%           3.47%           at most 15%
snoop-only power / full load  15.66%          15.66%          at most 35%
============================= =============== =============== ================================

Left open at the compact levels:

* The placement digest keys each instance by name, master, place and
  orientation. It does not hash the masters' LEF and GDS, so a changed cell
  view would pass it (the GDS XOR would still show the base layer). Two
  builds of the base, the working tree's and the clean clone's, were
  compared only at the same thread count (8).
* No spare flop is placed, so a fix that needs a new register cannot be
  made from the spares.
* The ECO planner builds one form of change, the old input ORed with a
  product of two nets, and stops on any other. It chooses the change on
  4,096 random states, and the proof is sign-off's ``equiv`` and ``rtl``.
* A reach of 25 um took 27 clusters, not the 20 first planned, and two of
  them stand just south of the tag channels' mouth band, near run ``c1``'s
  hot spot.
* The compact block's hold margin at FF is 7.3 ps (9.3 ps in ``c1``).
* A late clear of STATUS bit 31 cannot be seen at the ports, and the bench
  judges bit 31 only at 1.0 ns.
* The compact block's drop is 2.25% of the 2.4% allowed on VDD, at the
  check-bit register file, an estimate with little margin. Its grid below
  M9 is that of 1.0, and no strap was strengthened.

Release 1.5
-----------

Release 1.5 adds the low-power build ``gully_stag_lp`` for the current
chip's next tapeout. It has the function and register map of release 1.1 at
1.0 GHz, in the outline, pins, pin order and bumps of release 1.0, laid out
afresh (*Gully-STAG specification*, section The low-power build). Releases
1.0 to 1.4 are unchanged.

Run ``lp0`` found where the power went. Of release 1.1's 17.56 mW of
standard-cell power in sign-off's recall window, 7.86 mW was clock network.
The tree builder put its BUFx24 root buffer at the head of each of the 942
gated branches that drove five to seven flops each, and about 1,050 flops
were clocked in every cycle while they held their value. The release
changes three things:

* The clock tree (runs ``lp1`` and ``lp2``) has a BUFx4 at the head of each
  gated branch, BUFx4 to BUFx12f inside and a 45 ps slew aim at the
  registers, with ICGx3 clock gates of about thirteen flops each. The macro
  clock groups are those of 1.0.
* The RTL patch ``eco/lp_rtl.patch``, applied by ``make lp-src`` to the 1.1
  copy, puts load enables on the banks that held, so that synthesis gates
  8,056 of 8,277 flops. It adds one gate, ``u_gate_sweep``, on the sweep
  counter, with the stretched reset and the sweep in its registered enable.
* The own power check (``make lp-power-check``) measures 1.1 again in the
  same run on the locked bench's windows and compares power and the work
  served. The four-state reset simulation now starts the tag macros at X and
  requires every entry invalid after the sweep, at every level. It is seen
  to fail on the planted fault that drops ``u_gate_sweep``'s sweep term.

Run ``lp3`` (commit a1a2c01) ran the level's whole sign-off under a copy of
the configuration and passed every check but ``record``, for want of a row.

==================================== ============ =============== =========
figure                               release 1.1  low-power       bound
==================================== ============ =============== =========
cell power, recall window (sign-off) 17.561 mW    13.017 mW       15.18 mW
own check, recall window             17.867 mW    13.334 (74.6%)  85%
own check, full load                 16.914 mW    12.418 (73.4%)  85%
own check, snoop-only                2.566 mW     1.897 (73.9%)   85%
own check, idle                      0.512 mW     0.463 (90.5%)   100%
setup at SS                          +40.1 ps     +76.7 ps        +30 ps
hold at FF                           +9.3 ps      +9.3 ps         +7 ps
==================================== ============ =============== =========

The saving by group, in sign-off's recall window and in the own check's
full-load window, in mW:

============== ============== ============== ============== ==============
group          1.1, recall    low-power,     1.1, full      low-power,
               (sign-off)     recall         load (own)     full load
============== ============== ============== ============== ==============
clock network  7.859          4.120          7.777          4.193
registers      4.558          3.897          4.088          3.300
combinational  5.144          5.000          5.050          4.925
standard cells 17.561         13.017         16.914         12.418
============== ============== ============== ============== ==============

Other figures of run ``lp3``: clock-pin slew at TT 30.6 ps, port register
skew 15.8 ps, outline ratio 0.680 at 53.5% utilization, 48,720 placed
cells, SLVT share 0.9%, drop on VDD 2.07%, full-load power 49.8 mW, idle
3.73% and snoop-only 15.28% of the level's own full load, and 29 of 30
mutants (17 of 20 in control logic) with 99.49% of lines and 99.15% of
branches covered.

Under the level's own configuration the same block then passed with
``--record`` (run ``lp3r``), which wrote the level's row of
``runs/signoff.csv``, and with ``--release`` (run ``lp3rel``)::

    SIGNOFF PASS gully_stag_lp: 31 passed; not applicable: antenna, rebuilt, levels

CI now also runs the low-power level's lock, design and bench checks, its
placement with the placement checks, the equivalence of the placed netlist
with its patched RTL, the early sign-off and the target check. ``.ci/run``
in a fresh clone of aa65997 passed in 20 minutes 30 seconds, 30 seconds
over the 20-minute aim, while the release run and a sign-off run shared the
machine. The later commits change documents, ``runs/`` and the census
target, which CI does not run.

Run ``release1.5`` was ``make signoff`` in a clean clone of commit 4ec0c2f.
It rebuilt and signed off the five levels of release 1.4 again, each within
its record row, and rebuilt the low-power level with its hand-off and own
checks::

    SIGNOFF PASS gully_stag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_8533: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_compact: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_compact_eco1: 31 passed; not applicable: antenna, rebuilt, levels

``make compare-builds`` read all six published blocks of the clone equal to
the working tree's, the low-power block included, on which ``lp3r`` and
``lp3rel`` passed. The clone's own power check of the low-power level passed
with the figures of ``lp3``. Its sign-off of the level passed every check but
``record``, which failed for want of the level's row, committed after the
clone's commit::

    SIGNOFF FAIL gully_stag_lp (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

A sign-off of the level in the clone at a commit that holds its row was not
run. The review of the release (findings L1 to L17) is in *Gully-STAG
design review*, section Release 1.5 power review.

Left open at the low-power level:

* The served-work check sees only the two full-load windows, since the
  locked bench prints no served work for its snoop-only and idle runs.
  Those windows are held to the same start and end alone.
* Mutant 111 (``evict_commit[1]`` inverted in the victim engine's drop
  match) survives. A spurious drop in a cycle with no eviction would leave a
  stale shadow entry, and the locked bench never meets that case. Mutants 96
  and 97 are argued equivalent (a load enable held on), not proved
  (*Gully-STAG verification*, section The low-power build).
* A bank that is not loading clears at the second edge of a reset, not the
  first, and ``l2_vic_done_id`` and ``l2_vic_done_dirty`` may differ from
  release 1.1 after a reset in traffic while their valid is low.
* The stage power estimate (``make flow-power-estimate``) takes the activity
  of a signed-off run by cell name, so it prices only a netlist of the same
  synthesis. The level's ICGx3 netlist was judged routed, by sign-off.
* The tree's mean arrival at FF is 11 ps earlier than release 1.1's, so a
  top balanced to the 1.1 views must be timed again with the new ones.

Release 1.5.1
-------------

Release 1.5.1 changes no RTL, constraint, floorplan or flow input at any
level, so its blocks are those of release 1.5. The bench, which is no
longer frozen, only gains lines:

* The snoop-only and idle runs print the work served in their windows
  (snoops, fills, evictions, victims and recall lines a cycle), and the
  low-power level's own power check holds it within 0.5% between release
  1.1 and the level in all four windows, as it did at full load.
* The races run adds a victim of a way that a refill took after evicting
  it, with no later eviction on that side, behind zero to fifteen open
  victims. It catches the low-power level's mutant 111, so that level
  scores 29 of 30 and 18 of 20.

Proofs by k-induction settle mutant 2 of the low-power level as
unreachable, show that mutant 22 of the other levels reads the design's
drop masks if the victim engine keeps its lookup order, whose own proof has
not closed, and show that mutants 96 and 97 of the low-power level differ
from the design for one cycle inside a reset (*Gully-STAG verification*,
section Proofs about the survivors). Mutants 22, 96 and 97 remain
survivors.

The ten new bench figures of each level were written to its row by
``--record`` runs of the design and bench checks, and the function checks
passed at all six levels on the release 1.5 blocks (record ``bench2``).
``make check`` now runs its steps five at a time on at most 15 cores.

Run ``release1.5.1`` was ``make signoff`` in a clean clone of commit 81dab05
(3 hours 24 minutes). It signed off all six levels, each within its record
row, and rebuilt every block byte for byte as the working tree's::

    SIGNOFF PASS gully_stag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_8533: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_compact: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_compact_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_lp: 31 passed; not applicable: antenna, rebuilt, levels

The ``--release`` runs of ``gully_stag_eco1`` and ``gully_stag_lp`` in the
same clone passed (31 passed each). Timing, power, drop and area equal
release 1.5's, and every own check passed with release 1.5's figures.
``.ci/run`` in a fresh clone of 03d1914 passed in 527 s.

Left open: mutant 22 is undecided, mutants 96 and 97 survive, and the
lookup order of the victim engine has no proof that counts.

Release 1.5.2
-------------

Release 1.5.2 mends two reset faults in the RTL that all six levels share,
and lays every level out again with the mends. No constraint, floorplan or
flow setting changed, and the ECOs of releases 1.1 and 1.4 ran again on the
new 1.0 and compact blocks.

* A register request raised in the first three ``clk_cfg`` cycles of a
  register port reset and held was never acknowledged, because the port
  disarmed any request that was high when its own reset flops fell, three
  edges into the reset. The port now disarms only a request that is high at
  the first edge of the reset, and takes one raised after that edge at the
  sixth edge after the release (*Gully-STAG interface*, section Resets).
* At power-up, a unit whose gate-enable flop came up low got no gated edge
  at the first ``clk`` edge of the reset, so its valids and readies kept
  their start values for one cycle. The synchronized reset now opens every
  unit gate, and the low-power level's sweep gate, from its assertion
  (*Gully-STAG specification*, section Resets).

The bench judges the power-on reset from its first ``clk`` edge, as every
other reset, and both resets now assert at 0.1 ns. The resets run raises a
write inside a minimum-length ``rst_cfg_n`` after each of its edges and
before it. ``make bench-start`` runs every level's bench from an unknown
start and from eight random ones (*Gully-STAG verification*, section
Runs). On the RTL of release 1.5.1, the writes raised after
edges 1, 2 and 3 were never acknowledged, and six of the eight random starts
failed at edge 1. Both pass on the mended RTL at every level.

The 1.1 ECO on the new 1.0 block added 233 cells, removed 85, moved none and
routed 571 nets again (bounds 310, 0 and 740). The compact ECO again took two
spare cells of cluster 4 and routed 6 nets again, with only metal and via
layers changed. The low-power level's own power check now compares against
the relaid 1.1 block, whose hand-off figures are 0.6% to 7.8% lower than
before, with the plan's bounds kept.

Run ``mend1`` laid out every level in the working tree and signed each off
with ``--record``:

============================= ========= ========= ========= ========= ========= =========
figure                        1.0       1.1       grade     compact   comp. ECO low-power
============================= ========= ========= ========= ========= ========= =========
setup at SS                   +86.6 ps  +87.4 ps  +62.7 ps  +60.3 ps  +60.3 ps  +48.8 ps
hold at FF                    +10.3 ps  +9.3 ps   +10.6 ps  +9.7 ps   +9.7 ps   +11.0 ps
static IR drop, VDD           2.13%     2.13%     2.26%     2.25%     2.25%     2.06%
full-load power               54.2 mW   54.2 mW   57.8 mW   54.2 mW   54.2 mW   50.2 mW
placed cells                  49,921    50,069    51,041    50,878    50,878    49,491
SLVT share                    1.5%      1.5%      1.2%      0.6%      0.6%      0.6%
mutants, all and control      28/30,    28/30,    28/30,    28/30,    28/30,    29/30,
                              20/20     20/20     20/20     20/20     20/20     18/20
============================= ========= ========= ========= ========= ========= =========

Setup rose by 15 to 47 ps at 1.0, 1.1 and the grade and fell by 14 to 28 ps
at the compact and low-power levels, where it stays above the low-power
level's goal of +30 ps. The low-power level draws 13.44 mW of standard-cell
power in the recall window (goal at most 15.18 mW), and 77.4%, 76.7%, 83.0%
and 67.9% of the relaid release 1.1 in the recall, full-load, snoop-only and
idle windows. Its clock now arrives about 41 ps later than 1.1's at SS.

Run ``release1.5.2`` was ``make signoff`` in a clean clone of commit
478fda6. After 1.0 and 1.1, the make was ended and the rest of its recipe
(the grade, the compact levels and the low-power level) ran by hand in the
same clone, side by side, so that it ended within 2 hours 57 minutes. Two
hand-offs that ran at once clashed in their shared power-report folder and
were run again one after another. It signed off all six levels, each within
its record row, and rebuilt every block as the working tree's::

    SIGNOFF PASS gully_stag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_8533: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_compact: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_compact_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_lp: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed at every level, and the low-power level's own power
check passed with the shares above. The ``--release`` runs of all six
levels passed on the same blocks in the working tree. ``.ci/run`` in a
fresh clone of dab97b1 passed with two steps at a time on two cores each.

Left open: mutant 22 is undecided, mutants 96 and 97 survive, and a register
request held high through the first ``clk_cfg`` edge of the power-on reset
may be taken, by the RTL, which no run tests. No bench run asserts
``rst_cfg_n`` again before the third ``clk_cfg`` edge after its release,
where the two resets act as one (*Gully-STAG interface*, section Resets).
The hand-offs of two levels cannot be made at once, and ``make signoff``
alone takes about four hours.
