Gully-STAG specification
========================

Gully-STAG (``gully_stag``) is the shadow-tag and back-invalidation block of
one core's L2 controller. The core has a private, inclusive 1 MB L2 and two
64 KB, four-way L1 caches (instruction and data) with 64-byte lines and 44-bit
physical addresses. The block keeps a copy of both L1 tag arrays, so that
interconnect snoops and L2 victims reach an L1 only when it holds the line.
It answers snoops from that copy, invalidates the L1 copies of each L2 victim
and recalls modified data through a checked buffer, and replays an L1 miss
whose fill has crossed a victim of the same line, so inclusion holds under
concurrent fills.

The block is one flat hard block in ASAP7 with one main clock at 1.0 GHz,
about 48,000 placed cells and eleven SRAM macros. The 8,533 MT/s grade runs
the same function at 1,066.7 MHz (section The 8,533 MT/s grade). What is
seen at its ports and registers is specified in *Gully-STAG interface*. This
document describes how the block produces that behaviour.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - unit (module)
     - count
     - function
   * - ``gully_stag``
     - 1
     - top level: port registers, unit clock gates, reset synchronizers,
       error merge
   * - ``stag_tag_side``
     - 2
     - one for each L1 (I, D): four way arrays, write queue, bypass, compare,
       parity check, way-hit merge
   * - ``stag_tag_arb``
     - 1
     - gives each array a lookup or a write slot in each cycle
   * - ``stag_snoop_pipe``
     - 1
     - snoop queue, compare with open victims, answer
   * - ``stag_binv_engine``
     - 1
     - victim queue, victim table of 16 open victims, invalidations, drop
       masks, completion to L2
   * - ``stag_replay_tracker``
     - 1
     - ``REPLAY_ENTRIES`` tracked L1 misses, marks and wait masks, fill check,
       replay to L2
   * - ``stag_recall_buffer``
     - 1
     - recall input register, SEC-DED stage, 64-line buffer, drain to L2
   * - ``stag_secded_check``
     - 8
     - (72,64) Hsiao check and correction of one 64-bit word
   * - ``stag_csr``
     - 1
     - registers, error counters and error injection, on ``clk``
   * - ``stag_cfg_port``
     - 1
     - register port on ``clk_cfg`` and its crossing to ``clk``
   * - ``stag_parity_check``
     - 16
     - checker pair of one parity group (two groups, four ways, two sides)
   * - ``stag_two_rail_tree``
     - 1
     - 79 ``stag_two_rail`` cells merging 80 checker pairs
   * - wrappers
     -
     - ``stag_sram_tag`` (8), ``stag_sram_data`` (2), ``stag_sram_check``
       (1), ``stag_clock_gate``, ``stag_sync``, ``stag_reset_sync``

``REPLAY_ENTRIES`` is the sizing parameter of the block, within 24 to 48.
It is set to 32. The first synthesis (run ``place1``) gave 42,430 cells and
7,526 flops at 32 entries, and one entry costs about 320 cells and 67 flops in
synthesis, twice the plan's estimate. At the RTL of run ``lead1`` placement
holds 45,502 standard cells without taps, and the clock tree and the hold
cells at the macro inputs come on top of that (the trial tree of run ``cts4``
added several thousand). The placed count after the tree is therefore already
at or above 48,000 with 32 entries, and a larger value would only move it
further away, so 32 stands.

Tag pipeline
------------

Shadow entry
~~~~~~~~~~~~

Each tag macro word is one shadow entry, addressed by the set (address bits
13 to 6).

======= ======== ====================================================
bits    field    contents
======= ======== ====================================================
29:0    tag      address bits 43 to 14
31:30   state    I 0, S 1, E 2, M 3
32      p0       even parity over tag bits 14 to 0
33      p1       even parity over tag bits 29 to 15 and the state
======= ======== ====================================================

For the checker, each parity group is split in two halves, and the pair
(parity of half A, inverted parity of half B) is 01 or 10 for a good entry.
Because the pair depends on the data, the checker cells downstream see both
code words in normal traffic.

===== =================== ===========================
group half A              half B
===== =================== ===========================
0     tag[7:0]            p0, tag[14:8]
1     tag[23:15]          p1, state, tag[29:24]
===== =================== ===========================

Lookup timing
~~~~~~~~~~~~~

Cycles are counted from the edge that accepts a snoop (E0). A lookup reads
all eight arrays of its set at once, and its read edge (R) is E1.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - what is registered at that edge
   * - E0
     - the snoop, in the queue register near the north pins
   * - E1 (R)
     - address and chip enable at the eight tag macros, after the arbiter
       has granted the lookup in the cycle before
   * - E2
     - in each tag side: read data (218 ps typical) merged with the bypass,
       tag compare, parity pairs and way-hit merge
   * - E3
     - I and D results and the open-victim compare combined into the answer,
       ``snp_rsp_valid`` high
   * - E4, E5
     - unused without contention, kept for a register that timing may need

Without contention the answer is launched at E3, three cycles after
acceptance, against the five allowed. A victim lookup runs the same stages
from the edge at which its lookup is granted.

Write queue and write cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tag side has a write queue of eight slots (way, set, tag, state and
parity), kept in commit order by an age matrix. Six slots take committed fills
and evictions, and two are kept for victim invalidation writes. A fill takes
the highest free one of the six and an eviction the lowest. Three sources can
enqueue on a side at the same edge, in this order: a committed eviction, a
committed fill, and a victim invalidation write. A fill and an eviction are
committed at the edge after their acceptance. ``l1_s_fill_ready`` and
``l1_s_evict_ready`` are low unless at most four of the six slots, counting
the writes in flight and the transfers of that cycle, are claimed, so the
queue cannot overflow. The victim engine holds one credit for each victim
slot of a side and sends an invalidation write only with a credit in hand.

An array takes one access a cycle. In a write cycle, each of the eight arrays
writes the oldest queued write that targets it, on both sides at once.
Lookups and write cycles alternate while both are waiting, so a waiting
lookup is granted within two cycles and so is a queued write. The snoop queue
and the victim queue share the lookup slots round robin. With no write
waiting, a lookup is granted in each cycle, which gives one snoop a cycle.

After reset the arbiter runs 256 write cycles (the sweep), each writing set
k of all eight arrays invalid with tag 0, state I and parity 00, which is a good
entry.

Bypass
~~~~~~

Both snoop and victim lookups use the bypass. During the read cycle, the
queue content just after R (the writes committed at or before R and not yet
written) is compared with the lookup's set. For each side and way, the
youngest matching queued write replaces the macro data in the compare.
Writes committed after R are not seen. Parity is checked on the word that
the compare uses, so a way that a queued write replaces takes that write's
parity bits, with any error injected through ``INJECT``. A lookup, snoop or
victim, that finds a parity error counts once in ``TAG_ERRORS``.

The set compare runs in parallel with the macro access, so only a two-input
select is added ahead of the tag compare.

Snoop answer
~~~~~~~~~~~~

The answer is formed at E3 in ``stag_snoop_pipe`` from the tag compare of
both sides and a compare of the snoop's line with the victim table as it
stands after E2. The priority of the outcomes is the one given in
*Gully-STAG interface*, section Snoops.

Back-invalidation
-----------------

A victim accepted from L2 at edge V is written at V into a free entry of the
victim table, so that a miss or a fill compared in the cycle after V sees it.
It then waits in the victim queue for a lookup. An entry holds the line
address, the L2 victim ID, the invalidations still to send (per side and
way), a count of recall answers outstanding, a drop mask (per side and way)
and a dirty flag. The entry number is the 4-bit tag carried by
``l1_s_inv_tag`` and returned on ``l1_d_rcl_tag``.

The lookup result, at E3 of the victim's lookup, sets the invalidations to
send:

===================================== ======================================
way of a side                          action
===================================== ======================================
valid entry of the line, parity good  invalidation, with recall on L1D when
                                      the entry is E or M; shadow entry
                                      written invalid when it is sent
parity error                          invalidation, with recall on L1D;
                                      shadow entry left unchanged
any other                             none
===================================== ======================================

L1I invalidations are posted. Each invalidation carries the line address, and
the L1 acts on it only if that way holds the line.

Drop rule. From edge R+1 on, each commit of a fill that was not cancelled, or
of an eviction, on the victim's side and set sets the drop bit of its way. A
victim does not send an invalidation on a side while a fill or an eviction of
that side and the victim's set is in its input register. The fill's verdict
is therefore known, and the drop bit final, when the invalidation is sent.
When the invalidation of a valid hit is sent and its drop bit is clear, the
invalid write is enqueued on that side.

Completion. A victim closes when all its invalidations are sent, all recall
answers are received, and its modified line, if any, has been accepted on
``l2_rcl`` (the recall buffer reports the transfer). ``l2_vic_done_valid``
is then launched, one completion a cycle, and the entry is freed at that
edge.

Because a victim keeps its entry until its line has left on ``l2_rcl``, and
at most one L1D way holds the line, the recall buffer holds at most 16
lines at a time. The 64 lines of the buffer are what the requirements fix.

Replay tracker
--------------

Each tracker entry holds a valid bit, the side, the miss ID, the line
address, a mark, a 16-bit wait mask (one bit per victim entry) and a
cancelled flag.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - tracker action
   * - miss accepted at M
     - in the cycle after M, the miss input register is compared with all
       open victims (table after edge M). At M+1 the entry is written, with
       a wait bit for each matching victim and marked if there is one.
   * - victim accepted at V
     - in the cycle after V, compared with all tracker entries, which sets
       the mark and the victim's wait bit on a match. A miss in its input
       register sees the victim through the table.
   * - fill accepted at F
     - in the cycle after F, a CAM on (side, ID) reads the entry, and the
       fill's line is compared with all open victims, which also sets wait
       bits. The fill is cancelled when the entry is marked or the line
       matches.
   * - edge F+1
     - the cancel register drives ``l1_s_fill_cancel``. A fill that is not
       cancelled is committed to the write queue and frees its entry. A
       cancelled fill keeps its entry, with the cancelled flag set.
   * - victim closes at D
     - its wait bit is cleared in all entries
   * - cancelled entry, wait mask empty
     - ``l2_replay_valid`` is raised, at least one cycle after the last
       ``l2_vic_done_valid``. After the handshake the entry is unmarked and
       waits for its new fill.

The fill check is fixed to one cycle, from the fill's input register to the
cancel register, through the CAM over ``REPLAY_ENTRIES`` entries and the
compare with 16 victims. It cannot be pipelined, since the cancel must reach
the L1 in the second cycle after acceptance and the fill's shadow write waits
for the verdict.

Recall buffer
-------------

An invalidation with recall is answered on ``l1_d_rcl``. An answer without
data only reports to the victim engine. A line with data passes three stages:

1. The input register at the west pins takes the 512 data bits, 64 check
   bits, tag and dirty flag.
2. Eight ``stag_secded_check`` units correct single errors and flag
   uncorrectable words, recompute the check bits and form the checker pairs.
   The result is registered.
3. The line is written, data words 0 to 3 into one 64x256 macro, words 4 to
   7 into the other and the check bits into the 64x64 register file. Each
   slot's victim tag and uncorrectable flag are kept in flops.

The buffer is a FIFO of lines. Writes and reads alternate, so it sustains one
line every two cycles in each direction. Read data is registered beside the
macros and sent east on ``l2_rcl`` with the victim's L2 ID, which the victim
engine looks up by tag. The code is the (72,64) Hsiao code whose columns are
listed in *Gully-STAG interface*, section Recall buffer. For an uncorrectable
word the data and check bits are passed on as received.

Error merge
-----------

The checker follows the self-checking checkers of I. E. Schreiber Jansch,
"Conception de contrôleurs autotestables pour des hypothèses de pannes
analytiques", thesis, INP Grenoble, 1985. The parity groups of the shadow
entries are checked as in section II.2.1, split into two halves with the
parity of one half inverted. The pairs are merged by the two-rail checker of
section II.2.2, whose cell gives f = a1 b2 + b1 a2 and g = a1 a2 + b1 b2 from
the input pairs (a1, b1) and (a2, b2).

Eighty pairs enter one tree:

* 16 tag pairs from each lookup (two groups, four ways, two sides),
* 64 SEC-DED pairs from each recall line, one for each check bit, formed from
  the recomputed check bit and the inverted received check bit.

The pair registers load on a lookup or a line and hold otherwise, with reset
value 01. The tree output is registered into ``l2_err_rail``. Any parity
failure, any SEC-DED syndrome other than zero (corrected errors included) and
any fault in a checker cell make the output 00 or 11. ``stag_parity_check``,
``stag_two_rail`` and the tree keep their hierarchy through synthesis,
because their redundancy is their function and would otherwise be optimized
away. The counters in ``stag_csr`` tell the kinds of error apart.

Register port
-------------

The register port runs on ``clk_cfg`` and reaches ``stag_csr`` through one
request flag and one acknowledge, each crossing through a two-flop
synchronizer. The address, write flag and write data are copied into held
registers when a request starts. These registers have no reset and change
only when a request starts, so the ``clk`` side can sample them whenever the
synchronized request flag is high.

======= ========= ============ ==========================================
state   cfg_ack   request flag left when
======= ========= ============ ==========================================
IDLE    0         0            ``cfg_req`` high, acknowledge low and not in
                               reset: fields held, to REQ
REQ     0         1            acknowledge seen: read data captured, to ACK
ACK     1         1            ``cfg_req`` low: to WAIT
WAIT    0         0            acknowledge low: to IDLE
FLUSH   0         1            acknowledge seen, or ``clk`` side seen in
                               reset or sweep: to WAIT
======= ========= ============ ==========================================

"Acknowledge" is the synchronized acknowledge from the ``clk`` side. A
``clk_cfg`` reset lowers ``cfg_ack`` and moves REQ and ACK to FLUSH, which
keeps the request flag and the held fields unchanged until the ``clk`` side
has answered, or is seen to be in reset or in its sweep through a two-flop
synchronizer of that state. On the ``clk`` side, a request seen while the side is out
of reset and the sweep has ended accesses ``stag_csr`` in one cycle and
raises the acknowledge, which stays high until the request flag falls.

No reset crosses between the domains as a reset. Apart from the
synchronized state of the ``clk`` side, every signal that crosses is a level
that its source holds stable until the other side has answered. A reset of
either domain in any cycle of a transfer therefore gives one access or none,
and never an access to another address.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 20 7 17 30

   * - instance
     - macro
     - count
     - size (um)
     - ports
   * - tag I ways 0 to 3, tag D ways 0 to 3
     - ``fakeram7_256x34``
     - 8
     - 8.93 x 42.0
     - one port, read or write, pins on the left edge (M4)
   * - recall data, words 0 to 3 and 4 to 7
     - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - one port, read or write, pins on the left edge (M4)
   * - recall check bits
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - one read and one write port, both on ``clk``

The kit gives each macro a LEF abstract and a Liberty view at the typical
corner only, and no layout. The Liberty arcs are derated by 10% at all
corners, so macro timing and power are estimates. Simulation uses behavioural
models written for the project, because the kit's model of the 64x256 is an
empty stub and that of the register file has other ports.

Each macro sits behind a wrapper that holds its chip enable low in any cycle
without an access and while ``scan_en`` is 1. Hold at the macro inputs (50 ps
at every corner, on about 1,000 inputs) is met by clocking the macros a little
ahead of the registers that drive them, where the read paths allow it, and
otherwise by delay cells, which the cell budget counts.

Clocks and modes
----------------

=========== ============= ============== ================================
clock       ``func``      ``shift``      domain
=========== ============= ============== ================================
``clk``     1.0 ns        10 ns          everything except the
                                         ``clk_cfg`` side of the port
``clk_cfg`` 5.0 ns        10 ns          ``stag_cfg_port`` front end,
                                         asynchronous to ``clk``
=========== ============= ============== ================================

Uncertainty is 30 ps for setup and 8 ps for hold in both modes. In ``shift``,
``scan_en`` and ``test_mode`` are 1. In ``func`` both are 0. Setup is closed
at SS (0.63 V, 100 C), hold at SS and FF, and power is taken at TT.

Resets
------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``rst_cfg_n`` for ``clk_cfg``. Each is asserted asynchronously at its
``stag_reset_sync`` and released through it two edges after the pin rises.
Logic behind the synchronizer resets synchronously. The synchronized reset
opens every unit gate from its assertion, ahead of the enable flop, so every
unit is clocked at the first ``clk`` edge of a reset whatever its enable flop
held. The enable flops load the stretched reset at that edge and keep the
gates open until two cycles after the release.

Minimum lengths. Both clocks run during reset.

* ``rst_n``. Inside the ``clk`` domain one edge would do, because the
  synchronized reset asserts with the pin and opens every unit gate, so the
  first edge loads every reset state. The longer need is on
  the ``clk_cfg`` side, which learns of a ``clk`` reset through its two-flop
  synchronizer and must have registered it before the ``clk`` side leaves
  reset, so that a request abandoned there, or left in the held registers at
  power-up, is dropped. That takes up to one ``clk_cfg`` period before an
  edge samples the reset cleanly, two synchronizer stages and the port state
  register, 4 x 5 ns = 20 ns. ``rst_n`` must be held low for at least 20 ns
  (20 ``clk`` cycles).
* ``rst_cfg_n``. The assertion can fall anywhere in a ``clk_cfg`` period,
  and the reset then passes the port's synchronizer (two cycles) and the
  port state register (one cycle). ``rst_cfg_n`` must be held low for at
  least four ``clk_cfg`` cycles, 20 ns.

A reset of one domain alone:

* ``rst_n`` alone resets all ``clk`` registers, the victim table, the
  tracker, the recall buffer and ``stag_csr``, and the sweep follows. A
  snoop accepted before the reset gets no answer. The ``clk_cfg`` side keeps
  its state, and no acknowledge reaches ``cfg_ack`` from three ``clk_cfg``
  cycles after the assertion until the sweep has ended. An acknowledge in
  those three cycles is that of an access made before the reset, whose
  effect the reset clears. A request still open after them is completed
  after the sweep. If the ``clk`` side had already made its access, the reset
  has cleared the access's effect and it is made again.
* ``rst_cfg_n`` alone lowers ``cfg_ack`` and leaves the ``clk`` domain
  running. A request whose flag was already raised is completed once
  in the ``clk`` domain (FLUSH), and no other access is made.

No port accepts a transfer while the logic behind it is in reset. All readies
are registered and low from the first ``clk`` edge after ``rst_n`` is
asserted until the sweep has ended, and all valid outputs are low in that
time, from any start state. The ``clk_cfg`` side
starts no request while it is in reset, and the ``clk`` side makes no access
while it is in reset or sweeping.

Clock gating and wake-up
------------------------

Clock gating has two levels. One ``stag_clock_gate`` for each unit (the two
tag sides with the arbiter, the snoop pipe, the victim engine, the replay
tracker, the recall buffer and ``stag_csr``) sits high in the ``clk`` tree,
at the unit's branch. Its enable is registered in an always-on flop and is
the OR of the unit's own work, the always-on valid flops of its input ports,
the stretched synchronized reset and the sweep. The synchronized reset is
also ORed in after the flop, so a reset opens the gate before its first
edge. Below the unit gates,
register banks are gated by their load enables, which synthesis infers.
While the core is parked, only the port valid flops, the synchronizers, the
reset synchronizers and the gate-enable flops are clocked.

The core is parked when no input valid is high and no unit has work: no
snoop in flight, no open victim, no cancelled miss waiting for its replay, no
recall line and no queued tag write. Misses that wait for their fills do not
keep the tracker running. The five gates of the snoop pipe, the tag sides,
the victim engine, the tracker and the recall buffer are then closed within
32 cycles of the last transfer, so every input ready is low. The gate of
``stag_csr`` also stays open while a register access is in progress or an
``INJECT`` bit waits for its fill, which no ready shows.

A unit's input readies are low while its gate is closed. A valid input is
caught by the unit's always-on valid flop, which sets the registered gate
enable at the next edge, and the ready rises within the four cycles that
*Gully-STAG interface* (section Idle and wake-up) allows. The snoop latency
counts from acceptance. The enable is registered because a gate near the
root cannot be opened from the pin in the same cycle. After the snoop input budget, the uncertainty and the gate's
setup, 1,000 - 550 - 30 - 45 = 375 ps remain, against about 405 to 480 ps of
insertion, wire and logic.

The test enable of each clock gate is ``scan_en``.

Test
----

Every flop is a scan flop except those of the synchronizers and the reset
synchronizers, which stay out of the chains. There are 16 chains, 15 on
``clk`` and one (chain 15) on ``clk_cfg``, so that no chain crosses a clock.
The chains are stitched by placement after the first global placement, and
``scan_en`` gets a buffer tree. While ``test_mode`` is 1 the reset
synchronizers are bypassed, and the reset pins drive the logic directly.
SRAM chip enables are held low while ``scan_en`` is 1. With about 6,400 flops
the ``clk`` chains are roughly 420 flops long (estimate).

Floorplan
---------

The outline is a rectangle of 2:3 (width to height) at 54% starting
utilization, with the L1 interface on the west edge, the L2 pipeline on the
east, the snoop channel on the north, and the register port, scan and clocks
on the south. Signals route on M1 to M7, and M8 and M9 carry power only.

=================== ================== ========================================
region              place              contents
=================== ================== ========================================
tag cluster         north-west corner  I and D pair columns of the eight tag
                                       macros, ways facing 15 um channels
L1 control          I channel and      ``l1_`` port registers
                    below the cluster
snoop and victims   north-east         snoop pipe and victim engine
recall column       south-east corner  both 64x256 macros and the 64x64,
                                       facing a 15 um channel to the west
recall lane         south-west to the  recall input registers, SEC-DED, write
                    recall column      and read registers
tracker             centre             replay tracker
register port       south centre       port, registers, clock and reset entry,
                                       scan ports
=================== ================== ========================================

The outline, the fit condition, the channels, pin layers, the power grid and
the bump array are derived in *Gully-STAG floorplan*.

Budgets
-------

Figures marked as estimates are planning figures, replaced by those of the
runs as they arrive. The others are the specification's limits or
rules.

.. list-table::
   :header-rows: 1
   :widths: 22 26 40 12

   * - item
     - figure
     - basis
     - kind
   * - placed cells
     - 48,000
     - requirements, about 2,000 hold cells at the macro inputs included;
       the sign-off ceiling is 96,000
     - estimate
   * - ``REPLAY_ENTRIES``
     - 32, within 24 to 48
     - about 150 cells an entry, so the range moves the count by -1,200 to
       +2,400 cells
     - estimate
   * - flops
     - about 6,400
     - recall 2,300, tracker 1,600, victims 900, tag and snoop 1,000,
       registers 600
     - estimate
   * - tag read path
     - 720 ps of 1,000
     - macro 240 ps (218 ps typical plus 10%), compare and merge 450 ps and
       uncertainty 30 ps, which leaves 280 ps for setup, wire and the
       macros' clock offset
     - estimate
   * - fill check
     - one cycle
     - input register to cancel register, over 16 victims and
       ``REPLAY_ENTRIES`` entries
     - rule
   * - placement timing
     - worst setup slack at least -50 ps at SS
     - scan flops, clock gates, 5% OCV and uncertainty included
     - target
   * - snoop answer
     - 3 cycles planned, 5 at most
     - without contention, counted from acceptance
     - limit
   * - SLVT share
     - at most 35% of standard cells, 25% planned
     - spent on the tag compare and the fill check
     - limit
   * - idle power
     - at most 15% of full load
     - standard cells, core parked, no snoops, TT
     - limit
   * - snoop-only power
     - at most 35% of full load
     - standard cells, one snoop every four cycles, TT
     - limit
   * - static IR drop
     - 2.4% of the supply at full-load power (16.8 mV at 0.7 V)
     - 3% at 1.25 times full load, since the drop is linear in current
     - limit
   * - full-load power
     - about 20 mW of cells, about 36 mW of macros as sign-off counts them
     - see Power
     - estimate

Full load
---------

The requirements' full load is an offered load: a snoop in every cycle,
fills and evictions at the L1s' rate (one fill and one eviction per side
every two cycles) in their write slots, and a dirty recall every other cycle.
Every lookup reads all eight arrays and every write cycle writes all eight,
and an array takes one access a cycle, so each cycle is either a lookup, a
write cycle or idle. The offered load asks for the following accesses in each
cycle.

========================================= ======== ================ ================
source                                    lookups  writes to each   writes to each
                                                   L1I array        L1D array
========================================= ======== ================ ================
snoops, one a cycle                       1.0
dirty victims, one every other cycle      0.5                       0.125
fills, 0.5 a side                                  0.125            0.125
evictions, 0.5 a side                              0.125            0.125
total                                     1.5      0.25             0.375
========================================= ======== ================ ================

The writes assume the four ways share them evenly. Each recalled line needs
the invalid write of its L1D entry. The lookups alone ask for 1.5 cycles in
every cycle. Even if every write cycle wrote all four L1D ways, 0.375 of the
cycles would be write cycles, so the offered load needs 1.875 array cycles a
cycle.

The arbiter alternates lookups and write cycles while both are waiting. Under
this load a write waits in every cycle, so 0.5 lookups and 0.5 write cycles
are served a cycle, and the snoop and victim queues share the lookups round
robin. The full-load point is therefore the served mix below, and the limits
on idle and snoop-only power are taken against its standard-cell power.

=================================== ==============================================
transfer                            served a cycle at the full-load point
=================================== ==============================================
snoops                              0.25, half of the lookups
victims                             0.25, the other half
recall lines on ``l2_rcl``          0.25, one for each victim, when every victim
                                    finds a modified line in L1D
fills                               about 1.0, both sides together
evictions                           what the write cycles leave room for
=================================== ==============================================

The three stated rates cannot be served at once. While a snoop waits in every
cycle, the victims get at most half of the lookups. The lookups in turn get
at most half of the cycles while a write waits after each of them, which the
fills and the victims' own invalid writes ensure. The recall path then
carries at most 0.25 lines a cycle. A recall every other cycle
takes 0.5 victim lookups and, since the arbiter grants a write cycle after
each lookup while the invalid write waits, 0.5 write cycles. That is every
array cycle, so no snoop can be served beside it, and each snoop that is
served takes the lookup of one victim.

The recall point is the second load of the full-load run: a victim every
other cycle with a modified L1D line, no snoops, and L1I fills in the write
cycles. L1D takes no fills there, because their writes would queue ahead of
the victims' invalid writes in the same ways, and a side's write queue holds
at most two victim writes, so the invalidations would wait. The lines come
from an L1D filled with modified lines beforehand. Static IR drop is judged at
the power of whichever of the two points draws more.

Power
-----

For IR, the requirements take each macro at full rate as 1.5 mW for a tag
macro, 4 mW for a 64x256 and 2 mW for the 64x64. Sign-off counts each
macro's Liberty power and adds ``power.macro_mw`` for it. The kit's views
charge 1.345 pJ on each edge of each clock pin, 2.69 pJ a cycle, which is
2.69 mW at 1 GHz for each clock pin, whether or not the macro is enabled.
Leakage (0.13 mW a macro) and the data pins add a little more.

======================== ===== ============ ============ =============
macro                    count Liberty (mW) required     added (mW)
                               at 1 GHz     (mW)
======================== ===== ============ ============ =============
``fakeram7_256x34``      8     2.69         1.5          0
``fakeram7_64x256``      2     2.69         4.0          1.31
``fakeregfile_64x64``    1     5.38 (two    2.0          0
                               clock pins)
======================== ===== ============ ============ =============

Only the 64x256 falls short, by 4.0 - 2.69 = 1.31 mW, and that is what the
sign-off configuration adds to each of the two. The addition assumes that the
recall buffer's clock runs throughout the full-load run. That holds at the
recall point, where writes and reads of the buffer alternate in every cycle,
and it is an upper bound at the full-load point, where one line passes every
four cycles. The macros' clock pins are then counted at 8 x 2.69 + 2 x 4.0 + 5.38 = 34.9 mW,
and about 36 mW with leakage, against the 22 mW that the requirements'
figures give, so the IR run is judged at more than the requirements ask.

Changes since the reviewed plan
-------------------------------

The plan was reviewed before design work (*Gully-STAG design review*). A
second review found six further cases against it, and the decisions below
answer them. The victim, replay and pipeline rules were model-checked before
the RTL was written (*Gully-STAG protocol models*).

* Victims close after the ``l2_rcl`` transfer, not when the line reaches the
  buffer. A replayed miss could otherwise reach L2 before the modified line
  and be served from stale memory.
* Snoops are compared with the open victims and answer dirty while a victim
  of the line has sent or will send an invalidation with recall. Between the
  invalidation and the completion the shadow entry is already invalid while
  the modified data is still in L1D or in the recall path.
* The in-flight write bypass serves victim lookups as well as snoops. A
  victim that read the array before a queued refill was written would
  otherwise invalidate the entry of the refilled line.
* A way with a parity error gets an invalidation (with recall on L1D) and
  keeps its shadow entry. Its tag cannot be trusted either to skip the way or
  to overwrite it.
* A victim drops its shadow write only for a committed fill or eviction, and
  holds its invalidation while a fill of its side and set waits for its
  verdict. A cancelled fill changes no entry, so it must not make a victim
  skip its write.
* No reset crosses between the clock domains as a reset. An asynchronously
  asserted reset into running logic that resets synchronously can clear the
  capture flops at different times around one edge and complete a request
  with a mixed address.
* The bypass merge moved from E3 into the tag sides at E2, because victim
  lookups, which do not pass the snoop pipe, need it too.

RTL freeze
----------

The RTL is frozen at commit 2538f8b, after the first full pass through
layout and sign-off. The last change before the freeze reset the register
port's state machine into its flush state, because the four-state reset
simulation showed ``cfg_ack`` unknown in the netlist. A later RTL change
needs a reason from a report, a review or a failing test.

Under closure review finding C3 the line registers that are held in unpacked
arrays (``line_q`` and ``inv_addr_q`` of the victim engine, ``entry_line``,
``miss_in_line`` and ``fill_in_line`` of the replay tracker and
``queue_line`` of the snoop pipe) were recoded from ``[43:6]`` to ``[37:0]``,
with bit 0 holding address bit 6, in commits 3923399 and 11fddc8. The
sign-off's RTL reader numbers the bits of array words from 0, and only with
this coding do its register names pair with those of synthesis. Ports and
behaviour are unchanged.

Releases
--------

=========== ========= =========================================================
release     commit    register map
=========== ========= =========================================================
1.0         2abda9a   *Gully-STAG interface*, section Registers, without
                      TAG_ERR_LINE: 0x1C reads 0 and ignores writes
1.1         4076792   *Gully-STAG interface*, section Registers, with
                      TAG_ERR_LINE at 0x1C
1.2                   as 1.1, at level ``gully_stag_8533``
1.3                   as 1.1, at level ``gully_stag_compact``
1.4                   as 1.1 at ``gully_stag_compact`` (with spare cells);
                      at ``gully_stag_compact_eco1`` STATUS bit 31 reads
                      TAG_ERR_LINE bit 31
1.5                   as 1.1, at level ``gully_stag_lp``
=========== ========= =========================================================

Release 1.1 is an ECO on the routed block of 1.0 (*Gully-STAG release 1.1
ECO*). The frozen RTL in ``rtl/`` is that of 1.0, and the RTL of 1.1 is the
frozen RTL with ``eco/rtl.patch`` applied. Nothing else in the block's
behaviour differs between the two.

Release 1.2 adds the 8,533 MT/s grade, level ``gully_stag_8533``. It is a
new implementation of the 1.1 RTL at a 937.5 ps main clock, placed in the
outline of 1.0 with the same pins, pin order and bumps. The blocks of 1.0
and 1.1 are not changed by it.

Release 1.3 adds the compact derivative, level ``gully_stag_compact``,
described in section The compact outline. The blocks of earlier releases
are not changed by it.

Release 1.4 lays the compact block out again with spare cells (*Gully-STAG
floorplan*, section Spare cells) and adds level ``gully_stag_compact_eco1``,
a metal-only ECO on it whose RTL is the 1.1 RTL with
``eco/compact_rtl.patch`` applied: STATUS bit 31 (``err_line_valid``) reads
TAG_ERR_LINE bit 31. It is set in the ``clk`` cycle in which TAG_ERR_LINE
captures, cleared by a write to TAG_ERR_LINE and by ``rst_n``, and unchanged
by ``rst_cfg_n`` alone and by a write to STATUS. Bit 31 reads 0 at every
other level.

Release 1.5 adds the low-power build, level ``gully_stag_lp``, described in
section The low-power build. The blocks of earlier releases, the compact
block and its ECO among them, are not changed by it.

The 8,533 MT/s grade
--------------------

The chip is also built with LPDDR5X at 8,533 MT/s. The L2 and the fabric
stay ratio-locked at one eighth of the memory data rate, as at 8,000 MT/s,
where one eighth gives the 1.0 GHz of release 1.0. The data rate of this
grade is 8,533.3 MT/s before rounding, so one eighth is 1,066.7 MHz and the
main clock period is exactly 937.5 ps.

The grade is level ``gully_stag_8533``. It implements the function of
release 1.1, TAG_ERR_LINE included, from synthesis to GDS again, and is not
an ECO. It must drop into the place of the 1.0 block in the chip, so the
outline, the pins, the pin order and the bump feed points of 1.0 are kept.
Its sign-off configuration, ``signoff/gully_stag_8533.toml``, includes the
grade's locked limits (``signoff/gully_stag_8533.limits.toml``) and holds
these with a ``[frozen]`` table against the routed DEF of 1.0. The power
grid may be strengthened below M9, within the same bumps, since the M9
straps and their feed points are frozen.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

Only the period of ``clk`` in ``func`` changes. The modes, clock names, port
prefixes, uncertainty and the bench figures are those of release 1.1. The
port budgets stay in picoseconds and are not scaled with the period, because
the clock-to-output and wire delays of the neighbouring blocks do not shrink
with the clock.

======================================== ================= =================
item                                     1.0 and 1.1       8,533 MT/s grade
======================================== ================= =================
``clk`` in ``func``                      1.0 ns            0.9375 ns
``clk_cfg`` in ``func``                  5.0 ns            5.0 ns
both clocks in ``shift``                 10 ns             10 ns
uncertainty, setup and hold              30 ps and 8 ps    30 ps and 8 ps
``l1_`` in and out                       400 ps            400 ps
``l2_`` in and out                       450 ps            450 ps
``snp_`` in and out                      550 ps            550 ps
``cfg_`` in and out, on ``clk_cfg``      2.0 ns            2.0 ns
test ports and chains in ``func``        500 ps            500 ps
every port in ``shift``                  2.0 ns            2.0 ns
paths bounded to one ``clk`` period      1,000 ps          937.5 ps
minimum ``rst_n`` and ``rst_cfg_n``      20 ns             20 ns
======================================== ================= =================

The paths bounded to one ``clk`` period are the assertion of ``rst_n`` and
the register port crossing in both directions. The minimum reset length is
set by ``clk_cfg`` (section Resets), so it stays 20 ns, which is 22 cycles
of ``clk`` in this grade rather than 20.

Every ``clk`` path loses 62.5 ps. At a port this comes entirely out of the
budget inside the block, which is the period less the port budget and the
30 ps of setup uncertainty.

============================ ============= ============= =========
interface                    1.0 and 1.1   grade         loss
============================ ============= ============= =========
``l1_``                      570 ps        507.5 ps      11%
``l2_``                      520 ps        457.5 ps      12%
``snp_``                     420 ps        357.5 ps      15%
test ports, chains 0 to 14   470 ps        407.5 ps      13%
``cfg_``                     2,970 ps      2,970 ps      0
============================ ============= ============= =========

The snoop ports lose the largest share of their budget. Inside the block the
tag read path keeps its 720 ps of macro, compare and uncertainty (section
Budgets), which leaves 217.5 ps in place of 280 ps for setup, wire and the
macros' clock offset (estimate).

Power and IR
~~~~~~~~~~~~

The requirements' macro powers for IR are at full rate at 1.0 GHz, so they
scale with the clock by 1.0667. The kit's Liberty views charge per cycle, so
their power scales the same way, and the addition for the 64x256 is worked
out as in section Power.

======================== ===== ============ ============ =============
macro                    count Liberty (mW) required     added (mW)
                               at 1,066.7   (mW)
                               MHz
======================== ===== ============ ============ =============
``fakeram7_256x34``      8     2.87         1.6          0
``fakeram7_64x256``      2     2.87         4.27         1.40
``fakeregfile_64x64``    1     5.74 (two    2.13         0
                               clock pins)
======================== ===== ============ ============ =============

The grade's sign-off configuration therefore adds 4.27 - 2.69 x 1.0667 =
1.40 mW to each 64x256 (``power.macro_mw``). The macros' clock pins are then
counted at about 37.2 mW, against the 23.5 mW that the requirements' figures
give at this clock. With all power scaled by the clock, the full-load drop
of 2.17% in run ``release1.0`` becomes about 2.3% (estimate), close to the
2.4% limit.

Threshold voltage
~~~~~~~~~~~~~~~~~

Flip-flops, clock gates and clock buffers stay LVT. They are clocked in
every load, and in the idle load little but the clock tree is left, so their
leakage would count fully against the idle ratio. An SLVT clock tree would
also move the macros' clock offset and the skew at the port registers.
SLVT is given only to the cells of paths that a timing report names, up to
35% of the standard cells. Release 1.0 used 1.0% (run ``release1.0``). The leakage
that SLVT adds is bounded by the idle ratio, at most 15% of the grade's own
full load, and by the IR drop limit.

Order of closure
~~~~~~~~~~~~~~~~

Release 1.0 closed setup at SS with 40.1 ps of slack (run ``release1.0``),
so with its paths unchanged the worst path would fail by about 22 ps at
937.5 ps. The levers are used in this order:

1. the Vt mix on the paths that the reports name,
2. sizing and placement on the worst paths,
3. the clock tree, and useful skew at the port registers within the skew
   that sign-off allows there (50 ps from the mean arrival),
4. an RTL change, only with a path report that shows the first three
   falling short.

An RTL change is a patch applied after that of release 1.1, and the
testbench (``tb/`` with ``eco/bench.patch``) must pass on it unchanged, so
closure never comes from a weaker bench. The testbench runs ``clk_cfg`` at
5 ns at every grade, asynchronous to ``clk`` (release 1.2.1). A register
added for timing must keep the snoop answer within five cycles.

The full load, the served mix and the idle and snoop-only loads are defined
in cycles as in section Full load, and the power ratios are taken against
the full load of this grade at its own clock.

Targets
~~~~~~~

=================================== ====================================== ==========
target                              limit                                  judged by
=================================== ====================================== ==========
setup and hold                      slack at least 0 in both modes, at     sign-off
                                    the clocks and budgets above
snoop answer                        at most 5 cycles                       bench
snoop acceptance interval           at most 1.0 cycle                      bench
recall line interval                at most 2.0 cycles                     bench
die area                            at most 24,700 um2, the 1.0 outline    sign-off
outline, pins, pin order, bumps     as routed in release 1.0               sign-off
placed cells                        at most 96,000                         sign-off
signal layers                       M1 to M7                               sign-off
static IR drop                      at most 2.4% at full-load power        sign-off
idle standard-cell power            at most 15% of the grade's full load   own check
snoop-only power                    at most 35% of the grade's full load   own check
SLVT share of standard cells        at most 35%                            own check
scan shift                          every one of the 16 chains shifts      own check
reset from unknown state            no unknown control output              own check
SRAM enables                        only in a cycle with an access         own check
equivalence                         placed netlist equal to the 1.1 RTL,   sign-off
                                    with the grade's patch if one is made
=================================== ====================================== ==========

The timing, bench, die area, cell, layer and IR limits stand in the grade's
locked limits, which differ from those of ``gully_stag`` only in the period
of ``clk``. Figures from the grade's runs are recorded in runs/ and set
against these targets in the README.

The compact outline
-------------------

The next chip places the block in a slot of 120 x 175 um (21,000 um2), 15%
under the 24,583 um2 of release 1.0, with the same function, clocks and
targets. Level ``gully_stag_compact`` implements the function of release
1.1 at 1.0 GHz from synthesis to GDS again, with the constraints of both 1.0
modes, the 1.0 port budgets and the 1.0 limits on power, drop, layers and
bench figures. Its locked limits (``signoff/gully_stag_compact.limits.toml``)
add a goal of ``die_area_um2`` at most 21,000.

The die may be the slot or smaller, taller than wide. The flow makes it the
slot and keeps the 1.0 core margin, which gives a core of 115.668 x
170.64 um and a starting utilization of about 63.5%, against 54% in 1.0.
The macro arrangement of 1.0 is kept, since its minimum core width of
114.0 um fits. Channels stay 0 or at least 15 um wide, macros ``R0`` or
``MY``, and every macro is fixed before placement. If the arrangement did
not route, the arrangement would change, not the slot.

Pins keep the edges and layers of 1.0, and the order of the pins along each
edge, because the neighbours' routing follows it. Their positions are new.
The sign-off configuration holds the ports and the pin order with a
``[frozen]`` table against the routed DEF of 1.0. The twelve bumps come from
the slot's map (columns at x = 10, 60 and 110 um, rows at y = 12.5, 62.5,
112.5 and 162.5 um from the die's lower-left corner, VDD and VSS as on a
chessboard), each feeding the M9 straps of its net under its 20 um pad. The
grid below M9 may be strengthened where the drop calls for it.

The targets are those of release 1.0 with the die in the slot. The own
checks of the level are the floorplan and scan targets (the die within the
slot and taller than wide, the starting utilization at 63.5% within 1.5
points, keep-outs, pin sides, macro orientation, chains and layers), scan
shift through every chain, the four-state reset simulation, idle and
snoop-only power against this level's own full load, the SLVT share and the
SRAM-enable test.

The low-power build
-------------------

The current chip places release 1.1 in the outline of release 1.0 and asks
for less standard-cell power at the loads that it runs most, with the
function, clock, outline and pins unchanged. Level ``gully_stag_lp``
implements the function of release 1.1 at 1.0 GHz from synthesis to GDS
again, in the outline, pins, pin order and bumps of 1.0, which its
sign-off configuration holds with a ``[frozen]`` table against the routed
DEF of 1.0. Its RTL is the 1.1 RTL with ``eco/lp_rtl.patch`` applied. The
patch changes when registers are clocked, never what the ports carry while
their valids are high.

Register banks
~~~~~~~~~~~~~~

Release 1.1 clocked about 1,050 flops in every cycle although most of them
kept their value, because their next state was written as a set or clear
of single bits that synthesis could not read as a load enable. The patch
writes each of these banks with the enable under which it changes, so
synthesis gates them. The banks are the victim entries' pending, drop,
count and state bits, the tracker's free lists and entry valids, the recall
buffer's check pairs and pointers, the tag sides' ages and check pairs, and
the result and error sets. The synthesis clock gate of this level is ICGx3,
whose drive takes about thirteen flops, so the tree reaches half as many
gated branches. 8,056 of the 8,277 flops are then behind a bank gate.

A bank with a reset takes ``rst_n`` as a mask on its data and the reset
seen at the previous edge as a term of its load enable. Synthesis gates no
enable that reads the synchronized reset, since the reset's paths are
timing exceptions. A bank that is not loading therefore clears at the
second edge of a reset rather than the first. By then every port valid and
ready is low, so nothing is accepted or answered from the old contents.
``slot_valid`` and the recall buffer's ``stored`` count keep a plain reset,
because a value left over the first edge would start a macro access in
reset. Data registers that the ports read only with their valid, such as
``l2_vic_done_id`` and ``l2_vic_done_dirty``, may hold other values than in
release 1.1 after a reset in traffic, while that valid is low.

The sweep counter's gate
~~~~~~~~~~~~~~~~~~~~~~~~

One new gate, ``u_gate_sweep``, is built like the unit gates. It sits on the
root of ``clk`` and gates the sweep counter (``sweep_active``,
``sweep_run`` and ``sweep_set``), which moves only in reset and in the
sweep. Its enable is a flop on the root clock, loaded from
``reset_hold | sweep_active``: the stretched synchronized reset and the
sweep. As at the unit gates, the synchronized reset also opens it from its
assertion. Its test enable is ``scan_en``. The gate's latch closes at the clock
edge as seen at the gate, about 80 ps ahead of the counter's flops. After
the uncertainty (30 ps), that lead and the latch's setup (40 ps), the
enable has 850 ps for its clock-to-Q and wire, which take about 80 ps.
Without the sweep term the gate would close two edges after the release,
the counter would stop and most tag entries would keep their power-up
contents. The four-state reset simulation starts the tag macros at X and
requires every entry to read invalid, with tag 0 and good parity, after the
sweep (*Gully-STAG verification*, section Reset simulation).

No other bank was found that idles for long stretches and whose load is
known a cycle ahead, so every other new gate is one that synthesis infers
from a load enable. Port input stages keep the gates of release 1.1, and
valid flags, macro enables, one-cycle outputs and gate-enable flops stay on
their unit's clock. Readies stay low while a unit's gate is closed, wake-up
takes at most four cycles and the snoop answer at most five, as in release
1.1.

Clock tree
~~~~~~~~~~

The tree of this level is built of BUFx4 to BUFx12f, with a BUFx4 at the
head of each gated branch and a 45 ps slew aim at the registers, under the
60 ps limit. The macro clock groups keep their BUFx12f and their lead of
50 ps, since hold at the macro inputs rests on them. The tree plan is
derived in *Gully-STAG floorplan*, section The low-power build.

Power targets
~~~~~~~~~~~~~

Standard-cell power (clock network, registers and combinational logic, at
the typical corner with extracted parasitics) is judged against release 1.1
measured again in the same run, in the windows that the locked bench's
FIGURE lines give.

=================================== ============== ====================== ==========
window                              release 1.1    low-power build        judged by
=================================== ============== ====================== ==========
full load, recall window            17.755 mW      at most 85%, 15.18 mW  sign-off
                                                                          ``goals``
                                                                          and own
                                                                          check
full load                           16.683 mW      at most 85%, 14.37 mW  own check
snoop-only                          2.366 mW       at most 85%, 2.18 mW   own check
idle                                0.494 mW       at most 100%, 0.512 mW own check
=================================== ============== ====================== ==========

Release 1.1's column is the hand-off of its block as laid out with the reset
mends. The bounds in mW are 85% (100% when idle) of release 1.1 as it was
laid out before (17.867, 16.914, 2.566 and 0.512 mW) and are kept. The own
check fails when release 1.1 reads more than 1% off this table, or
when the work served in any of the four windows (snoops, fills, evictions,
victims and recall lines per cycle) differs between the two levels by more
than 0.5%, or by more than 0.001 a cycle where release 1.1 serves none. Sign-off's goal reads its
own measure, in which release 1.1 draws 17.457 mW, so 15.18 mW is a cut of
13.0% there. Setup slack at SS
must stay at least +30 ps and hold slack at FF at least +7 ps, so that no
power is bought with margin. Every other target of release 1.1 holds,
including the idle and snoop-only ratios against this level's own full
load. A swap to RVT is not counted as a saving, because it lowers leakage
at SS, which the typical-corner figure hardly shows.

Figures from runs
-----------------

Measured figures (cell count, slack, SLVT share, power ratios, IR drop,
snoop latency, served rates) are not given here. They are recorded for each
run in runs/, and the README sets the latest against the targets above.
Where a figure rests on the typical-only macro views, it is marked there as
an estimate. The testbench and its runs are described in *Gully-STAG
verification*.
