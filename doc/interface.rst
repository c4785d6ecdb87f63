Gully-STAG interface
====================

This page specifies what is seen at the ports of ``gully_stag`` and in its
registers. It is complete enough to build a testbench from. The block
internals are in the Gully-STAG specification.

Conventions
-----------

All ports except the register port are synchronous to the rising edge of
``clk``. A transfer on a valid/ready channel is accepted at edge N when valid
and ready are both high just before edge N. The sender holds the payload and
valid until acceptance. A valid output (``snp_rsp_valid``,
``l2_vic_done_valid``) has no ready and is high for exactly one cycle per
event. Edge N+k is the k-th rising edge after edge N. An output launched at
edge N is high from just after edge N until just after edge N+1.

Addresses are 64-byte line addresses, bits 43 to 6 of the physical address.
The set index is address bits 13 to 6 and the tag is bits 43 to 14. Every
output is driven from a flip-flop.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================ === ===== ==========================================================
port             dir width meaning
================ === ===== ==========================================================
clk              in  1     main clock, 1.0 GHz
clk_cfg          in  1     register port clock, 200 MHz, asynchronous to ``clk``
rst_n            in  1     main reset, active low, asynchronous assertion
rst_cfg_n        in  1     register port reset, active low, asynchronous assertion
scan_en          in  1     scan shift enable, 0 in functional mode
test_mode        in  1     1 in scan test, bypasses the reset synchronizers
scan_in          in  16    scan chain inputs (chain 15 is on ``clk_cfg``)
scan_out         out 16    scan chain outputs
================ === ===== ==========================================================

``scan_en`` and ``test_mode`` are 0 in functional mode.

Snoop channel (north)
~~~~~~~~~~~~~~~~~~~~~

================== === ===== ========================================
port               dir width meaning
================== === ===== ========================================
snp_req_valid      in  1     snoop request
snp_req_ready      out 1
snp_req_addr       in  38    line address [43:6]
snp_req_id         in  10    transaction ID, returned in the answer
snp_rsp_valid      out 1     answer, one cycle
snp_rsp_id         out 10
snp_rsp_status     out 2     0 miss, 1 hit, 2 dirty (3 is never sent)
================== === ===== ========================================

L1 channels (west), for each side s in {i, d}
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== === ===== =====================================================
port                 dir width meaning
==================== === ===== =====================================================
l1_s_miss_valid      in  1     copy of an L1 miss sent to L2
l1_s_miss_ready      out 1
l1_s_miss_addr       in  38
l1_s_miss_id         in  5     miss ID, unique among the side's outstanding misses
l1_s_fill_valid      in  1     copy of an L2 fill arriving at the L1
l1_s_fill_ready      out 1
l1_s_fill_addr       in  38
l1_s_fill_way        in  2     way that the fill goes into
l1_s_fill_state      in  2     granted state: 1 S, 2 E, 3 M (0 is not allowed)
l1_s_fill_id         in  5     ID of the miss that the fill answers
l1_s_fill_cancel     out 1     the fill accepted two edges earlier is cancelled
l1_s_evict_valid     in  1     the L1 has dropped a line
l1_s_evict_ready     out 1
l1_s_evict_set       in  8
l1_s_evict_way       in  2
l1_s_inv_valid       out 1     invalidation of an L2 victim
l1_s_inv_ready       in  1
l1_s_inv_addr        out 38
l1_s_inv_way         out 2
l1_s_inv_tag         out 4     victim tag, returned with the recall answer
l1_d_inv_recall      out 1     (side d only) the L1 must answer on ``l1_d_rcl``
l1_d_rcl_valid       in  1     (side d only) recall answer
l1_d_rcl_ready       out 1
l1_d_rcl_tag         in  4     tag of the invalidation being answered
l1_d_rcl_dirty       in  1     1 with modified data, 0 without data
l1_d_rcl_data        in  512   word k is bits 64k+63 to 64k
l1_d_rcl_check       in  64    check bits of word k are bits 8k+7 to 8k
==================== === ===== =====================================================

L2 channels (east)
~~~~~~~~~~~~~~~~~~

==================== === ===== =========================================================
port                 dir width meaning
==================== === ===== =========================================================
l2_vic_valid         in  1     L2 victim: every L1 copy of the line must go
l2_vic_ready         out 1
l2_vic_addr          in  38
l2_vic_id            in  6     L2's victim ID, returned in the completion and the data
l2_vic_done_valid    out 1     the victim is complete, one cycle
l2_vic_done_id       out 6
l2_vic_done_dirty    out 1     modified data was returned on ``l2_rcl``
l2_rcl_valid         out 1     recalled modified line
l2_rcl_ready         in  1
l2_rcl_id            out 6     victim ID
l2_rcl_data          out 512   corrected data
l2_rcl_check         out 64    check bits of the corrected data
l2_rcl_uncorrectable out 1     some word had an uncorrectable error, data as received
l2_replay_valid      out 1     a miss to be sent to L2 again
l2_replay_ready      in  1
l2_replay_addr       out 38
l2_replay_side       out 1     0 L1I, 1 L1D
l2_replay_id         out 5     the miss ID
l2_err_rail          out 2     error indication, two-rail coded
==================== === ===== =========================================================

Register port (south, on ``clk_cfg``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============ === ===== ===================================
port         dir width meaning
============ === ===== ===================================
cfg_req      in  1     request, four-phase handshake
cfg_we       in  1     1 write, 0 read
cfg_addr     in  8     byte address, bits 1 and 0 ignored
cfg_wdata    in  32
cfg_ack      out 1
cfg_rdata    out 32    valid while ``cfg_ack`` is high
============ === ===== ===================================

Shadow tags
-----------

The block keeps one entry for each set and way of each L1 (256 sets, four
ways, two sides). An entry holds the tag, a state and two parity bits. The
states are I (invalid), S (read only), E (writable, clean when granted) and M
(writable, dirty when granted). An L1 may store to an E line without telling
the block, so E and M are both treated as possibly modified.

An entry changes only on these events, in the order in which they are
committed:

- a fill that is not cancelled writes its line and state into its set and way;
- an eviction writes its set and way invalid;
- a victim invalidation writes the hit way invalid when it is sent, unless the
  victim has dropped the write (see Victims).

A fill is committed at the edge after its acceptance (edge F+1), when its
cancel decision is made. An eviction accepted at edge F is also committed at
edge F+1. Snoops never change an entry.

After reset every entry is invalid.

Snoops
------

A snoop accepted at edge N is answered with the same ID. Without contention
the answer is launched at edge N+3, and it is never launched later than edge
N+5 while no victim or fill traffic competes, at any rate of evictions that
the L1s may send. Answers come in the order of acceptance, at most one per
cycle. The block accepts one snoop per cycle when no other traffic is
present.

Let L be the edge that launches the answer. The answer reflects every commit
at or before edge N and none at or after edge L-1. Whether a commit between
those edges is reflected is not specified, so a reference model accepts
either answer there. The status is:

1. Dirty, when ``CTRL.filter_off`` is 1.
2. Dirty, when the tag parity check fails on any entry of the set on either
   side (the error is counted).
3. Dirty, when an open victim of the same line has sent, or will send, an
   invalidation with recall (see Victims), until its ``l2_vic_done_valid``.
   A victim that is open at every edge from N to L-1 counts here, and one
   that is open at only some of them may or may not.
4. Dirty, when the L1D entry holds the line in E or M.
5. Hit, when L1D holds it in S or L1I holds it in any valid state.
6. Miss otherwise.

Every snoop is looked up, also while ``CTRL.filter_off`` is 1, so a tag
parity error that it finds is counted in every case.

Misses and fills (replay tracker)
---------------------------------

Each accepted miss is tracked until a fill with the same side and ID is
committed without cancellation. The tracker holds ``REPLAY_ENTRIES`` misses
across both sides (32 in this design). ``l1_s_miss_ready`` is low while the
tracker cannot take another miss. Every fill must answer a tracked miss of its
side. A miss ID is not reused until its fill is committed uncancelled. The L1
must not send a miss to L2 before its copy has been accepted here, and L2 may
answer a miss of a line that it has offered as a victim only after that victim
has been accepted, because otherwise a victim could open and complete unseen
between the two.

A victim is open from the edge that accepts it up to, but not including, the
edge that launches
its ``l2_vic_done_valid``. A tracked miss is marked for replay when a victim
of the same line is open at any edge from the miss's acceptance up to and
including the acceptance of its fill. This includes a victim accepted at the
same edge as the miss or the fill.

A fill of a marked miss is cancelled: ``l1_s_fill_cancel`` is high in the
cycle after edge F+1 (it is launched at edge F+1), and the L1 must drop the
fill and leave the way unchanged. ``l1_s_fill_cancel`` is low in every other
cycle. A cancelled fill changes no shadow entry.

A cancelled miss is raised on ``l2_replay`` once no victim of its line is
open, and never earlier than one cycle after the ``l2_vic_done_valid`` of the
last such victim, so L2 receives the recalled data before the replayed miss.
Once raised, ``l2_replay_valid`` is held until accepted. While a cancelled
miss may be raised, ``l2_replay_valid`` is never low for more than eight
consecutive cycles. A victim of the same line accepted at the edge that
launches the replay, or while the replay waits for ``l2_replay_ready``, leaves
the miss marked, so its next fill is cancelled and replayed again after that
victim. The entry stays tracked after the replay, is unmarked, and waits for
the new fill, which is checked in the same way. Replays of different misses
may come in any order.

Evictions
---------

An eviction (set, way) makes the entry invalid when committed. It may be
accepted in any cycle, including one in which a fill of the same set and way
is accepted, in which case the eviction is committed first. The L1 must send
the eviction of a set and way no later than a fill into that way, or the
eviction would erase the new entry.

Victims
-------

A victim accepted from L2 takes one of 16 victim entries; ``l2_vic_ready`` is
low while all 16 are open. L2 must not offer a victim of a line that already
has an open victim, or with the ID of an open victim. The victim looks up both
sides of its set. Its lookup reflects every commit at or before its acceptance
edge, and commits after that may or may not be reflected.

For each way of each side:

- a valid entry of the line with no parity error: an invalidation is sent to
  that side and way. On L1D it has ``l1_d_inv_recall`` = 1 when the entry is
  E or M and 0 when it is S;
- an entry whose parity check fails: an invalidation is sent to that way, with
  recall on L1D, and the shadow entry is left unchanged, because its tag
  cannot be trusted.

An invalidation carries the line address, the way and the victim tag. The L1
acts on it only if that way holds the line. An invalidation with recall is
answered exactly once on ``l1_d_rcl`` with the same tag: with
``l1_d_rcl_dirty`` = 1 and the line's data when it held the line modified, and
with ``l1_d_rcl_dirty`` = 0 otherwise. Invalidations without recall get no
answer.

A valid hit's shadow entry is written invalid at the edge that accepts its
invalidation, unless a fill or eviction of the same side, set and way has been
committed after the victim's lookup and before that edge. In that case the way
already holds another line and the victim drops its write. A cancelled fill
never causes a drop. A fill or eviction committed at the same edge as the
invalidation's acceptance comes after the victim's write, so the L1's
replacement survives.

The victim completes when every invalidation is sent, every recall answered,
and any modified line has been transferred on ``l2_rcl``.
``l2_vic_done_valid`` is then launched with the victim's ID, and
``l2_vic_done_dirty`` is 1 when modified data was returned. The transfer on
``l2_rcl`` is accepted at least one edge before the completion is launched. A
victim with no hit completes without any invalidation.

While every invalidation is accepted as it is raised, a victim sends its first
invalidation, or completes without one, within 200 cycles of its acceptance.
It completes within 32 cycles of the last of its invalidations, recall
answers and ``l2_rcl`` transfer.

Completions, invalidations and recall lines of different victims may come in
any order.

Recall buffer
-------------

A recall answer with ``l1_d_rcl_dirty`` = 1 carries 512 data bits in eight
64-bit words, each with eight check bits of the (72,64) Hsiao code below. The
line is checked, single errors are corrected, and it is sent on ``l2_rcl``
with the victim's L2 ID. ``l2_rcl_data`` is the corrected data and
``l2_rcl_check`` its recomputed check bits. When some word has an
uncorrectable error, the data and check bits of that word are passed as
received and ``l2_rcl_uncorrectable`` is 1. Lines leave in the order in which
their answers were accepted. With ``l2_rcl_ready`` always high the buffer
sustains one line every two cycles. While the buffer holds a line whose answer
was accepted more than four cycles earlier, ``l2_rcl_valid`` is never low for
more than eight consecutive cycles.

Check bits. Data bit j of a word (0 to 63) has an 8-bit column h(j). Columns
0 to 55 are the 56 values of weight three in increasing order (0x07, 0x0B,
0x0D, 0x0E, 0x13, ...). Columns 56 to 63 are the first eight values of weight
five in increasing order (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57).
Check bit i is the XOR of the data bits j whose h(j) has bit i set. The
syndrome is the recomputed check byte XOR the received one. A zero syndrome
is no error. A syndrome equal to h(j) flips data bit j (corrected). A syndrome
of weight one is an error in that check bit (corrected, data unchanged). Any
other syndrome is uncorrectable.

Error indication
----------------

``l2_err_rail`` is a two-rail pair, 01 or 10 while no error is seen. Every
tag lookup checks the parity of all eight entries of the set, and every
recall line entering the buffer checks all eight words. A failure makes
``l2_err_rail`` 00 or 11 for at least one cycle, within four cycles of a
snoop's answer, of a victim's first invalidation (or of its completion when it
sends none), or of the line's acceptance. Which code word is shown when there
is no error depends on the data. A fault in the checker itself also shows as
00 or 11 in normal traffic.

A fill still waiting in a write queue is checked with its own parity bits,
including an error injected through ``INJECT``, in place of the array's old
word.

Tag parity. Parity bit 0 is the even parity of tag bits 14 to 0. Parity bit 1
is the even parity of tag bits 29 to 15 and the two state bits. The state is
coded I 0, S 1, E 2, M 3.

Registers
---------

Registers are 32 bits wide. Unused bits read 0. Addresses not listed read 0
and ignore writes. Counters are 16 bits wide and saturate at 0xFFFF. A write
to a counter sets it, and an event in the same cycle is added to the written
value.

======= ================= ====== ===========================================================
address name              access contents
======= ================= ====== ===========================================================
0x00    CTRL              RW     bit 0 ``filter_off``: every snoop answers dirty. Reset 0
0x04    STATUS            RO     bits 4:0 open victims; bits 21:16 tracked misses; bit 31
                                 ``err_line_valid`` at level ``gully_stag_compact_eco1``,
                                 below
0x08    TAG_ERRORS        RW     lookups that found a tag parity error
0x0C    ECC_CORRECTED     RW     recall lines with a corrected error and none uncorrectable
0x10    ECC_UNCORRECTABLE RW     recall lines with an uncorrectable word
0x14    RAIL_ERRORS       RW     cycles in which ``l2_err_rail`` was 00 or 11
0x18    INJECT            RW     bit 0: invert parity bit 0, bit 1: invert parity bit 1, of
                                 the next committed fill on either side. Each bit clears when
                                 used. When fills of both sides commit at the same edge, one
                                 of them, either side, takes the bits
0x1C    TAG_ERR_LINE      RW     the first lookup with a tag parity error since reset or the
                                 last write, below
======= ================= ====== ===========================================================

This is the register map of release 1.1, with STATUS bit 31 of release 1.4.
Release 1.0 has no TAG_ERR_LINE, so there 0x1C reads 0 and ignores writes like
any address not listed.

Tag error line
~~~~~~~~~~~~~~

TAG_ERR_LINE tells where a tag parity error was found, so that firmware can
tell one failing entry, which it scrubs by invalidating that L1 line, from
widespread upset.

===== ====== ================================================================
bits  field  contents
===== ====== ================================================================
31    valid  a tag parity error has been captured since reset or since the last
             write
16    side   0: instruction tags, 1: data tags
9:8   way    way of the entry with the error
7:0   set    set of the entry with the error, address bits 13:6 of the lookup
===== ====== ================================================================

A lookup with an error is one that TAG_ERRORS counts: a snoop or victim
lookup that finds a tag parity error in any way of either side. While
``valid`` is 0, the next lookup with an error is captured and ``valid``
becomes 1. While ``valid`` is 1, later errors leave the register unchanged. A
lookup with an error is captured whether or not TAG_ERRORS has saturated.
Where one lookup finds errors in several ways or on both sides, the data side
is captured before the instruction side, and within a side the lowest way.

A write of any value clears the register: every field reads 0 until the next
capture. An error that TAG_ERRORS counts in the ``clk`` cycle in which the
write takes effect is captured, as a counter adds an event to the written
value, so the register then reads that error with ``valid`` 1. As for every
register, ``cfg_rdata`` of the write gives the value from before it.

``rst_n`` clears the register. A reset of ``rst_cfg_n`` alone leaves it
unchanged.

Status
~~~~~~

===== ================ ======================================================
bits  field            contents
===== ================ ======================================================
31    err_line_valid   TAG_ERR_LINE bit 31, at level
                       ``gully_stag_compact_eco1`` only
21:16 tracked misses   misses held in the replay tracker
4:0   open victims     victims open in the victim entries
===== ================ ======================================================

Bit 31 lets firmware that polls STATUS see a captured tag parity error without
a second read. It is read-only and follows TAG_ERR_LINE bit 31 exactly. It is
set in the ``clk`` cycle in which TAG_ERR_LINE captures a lookup with an error,
and cleared by a write to TAG_ERR_LINE and by ``rst_n``. A reset of
``rst_cfg_n`` alone and a write to STATUS leave it unchanged. A STATUS read
returns in bit 31 what a TAG_ERR_LINE read taking effect in the same ``clk``
cycle would return, so a write to TAG_ERR_LINE that meets an error in its own
cycle leaves bit 31 set.

Bit 31 is the metal-only change of release 1.4 on the compact block. At the
levels ``gully_stag``, ``gully_stag_eco1``, ``gully_stag_8533`` and
``gully_stag_compact`` it reads 0, as do bits 30 to 22 and 15 to 5 at every
level.

Register port protocol
~~~~~~~~~~~~~~~~~~~~~~

The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` stable, and holds them until ``cfg_ack`` rises. It then lowers
``cfg_req``, and the block lowers ``cfg_ack``. A new request may start once
``cfg_ack`` is low. ``cfg_rdata`` holds the register's value from before the
access, for reads and writes alike, while ``cfg_ack`` is high. An access takes
effect in the ``clk`` domain exactly once.

Resets
------

``rst_n`` and ``rst_cfg_n`` are asserted asynchronously and released
synchronously inside the block. Each must be held low for at least 20 ns: 20
``clk`` cycles, or four ``clk_cfg`` cycles. The two clocks run during reset.

``rst_n`` resets every ``clk`` domain register, the victim entries, the
tracker, the recall buffer and the registers. After its release every shadow
entry is written invalid, which takes 256 cycles (the sweep). ``rst_n`` is
asserted together with the L1s' reset, so the L1s are empty when it ends.

The logic behind each reset synchronizer resets synchronously, so it enters
reset at the first edge of its clock after the reset is asserted. No port
accepts a transfer while the logic behind it is in reset: every ready and
every valid output is low from the first ``clk`` edge after ``rst_n`` is
asserted until the sweep has ended. A transfer that meets that edge with ready
still high is lost with the rest of the block's state, which is harmless
because its sender is reset with the block. A snoop accepted before the reset
gets no answer. A transfer offered on any ``clk`` side channel from the release of
``rst_n`` on is accepted within 300 cycles of the release.

The first ``clk`` edge that can accept a transfer after ``rst_n`` rises is the
261st: two edges pass the reset synchronizer, the sweep starts at the third
and writes one set in each of the next 256 cycles, and the readies are
registered at the 260th edge. The first ``clk_cfg`` edge that samples
``cfg_req`` after ``rst_cfg_n`` rises is the sixth: two edges pass the reset
synchronizer, three more pass the port's own reset flop and its two-flop
synchronizer, and the sixth loads the request. A request that is already
high at the first ``clk_cfg`` edge after ``rst_cfg_n`` is asserted is
abandoned: it gets no ``cfg_ack``, it gives one access or none, and the
requester must lower ``cfg_req`` before its next request. A request raised
after that edge is taken at the sixth edge after the release and not earlier.
When ``rst_cfg_n`` is asserted again before the third ``clk_cfg`` edge after
its release, the two resets act as one, and a request raised after the first
edge of the earlier one is taken at the sixth edge after the later release.
At power-up the port's flops start at any value, so a request that is
already high at the first edge may instead be taken at the sixth edge after
the release and acknowledged.

A reset of ``clk_cfg`` alone returns the register port to idle: ``cfg_ack``
falls and no register is written except by a request that had already reached
the ``clk`` domain, which is completed once. A reset of ``clk`` alone keeps
``cfg_ack`` low from three ``clk_cfg`` cycles after its assertion until the
sweep has ended. An acknowledge in those three cycles is that of an access
made before the reset, whose effect the reset clears. A request still open
after them is completed after the sweep. In every case a register port request
gives one access or none, and never an access to an address other than the
one requested.

Idle and wake-up
----------------

Units with no work stop their clocks. An input ready may then be low although
the unit has room. A valid input wakes its unit, and the ready rises within
four cycles, so a transfer offered to a parked unit just after edge K is
accepted at edge K+5 at the latest. The block is parked when no input valid is
high, no transfer is in progress and no victim, replay or recall line is
outstanding (misses may wait for their fills). From 32 cycles after the last
transfer of a parked block until a valid input wakes a unit, every input ready
(``snp_req_ready``, ``l2_vic_ready``, ``l1_d_rcl_ready`` and the miss, fill
and eviction readies of both sides) is low. The snoop latency counts from
acceptance. Outside reset, the sweep and wake-up, ``snp_req_ready`` is never
low for more than eight consecutive cycles, and ``l2_vic_ready`` likewise
while fewer than 16 victims are open, whatever fill and eviction traffic the
L1s send (at most one fill and one eviction per side every two cycles). In the
same conditions, a fill, an eviction or a recall answer that is offered waits
at most eight cycles for its ready, and so does a miss while at least two
tracker entries are free.

SRAM enables
------------

No SRAM is enabled in a cycle without an access, and none is enabled while
``scan_en`` is 1.
