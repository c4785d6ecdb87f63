Gully-STAG protocol models
==========================

The coherence and replay rules of ``gully_stag`` are checked by two
explicit-state models, written in Murphi for the rumur checker, and by a
Python reference model that the testbench and the self-test use. The message
model (``model/messages.m``) treats every transfer as one atomic step and
checks the protocol between the L1s, L2 and the block. The pipeline model
(``model/pipeline.m``) steps the tag pipeline one clock edge at a time with
the tables that hold the protocol state. Both use the smallest size at which
requests collide: two lines that map to one set.

``make model`` builds and runs both models and fails on any error, on a
missing checker and on a run longer than five minutes. ``make model-variants``
puts back, one at a time, each rule that the models showed to be wrong and
fails unless the model still finds the counterexample. The top Makefile takes
both targets from ``model/models.mk``. The checker is installed with
``apt-get install rumur``, and its C output is compiled with
``cc -O2 -mcx16 -pthread``.

Correctness criteria
--------------------

Both models check the properties below. A message that arrives in a state
that does not expect it is an error in its own right, for example a recall
answer for a closed victim, a fill without a tracked miss or a second dirty
line for one victim.

================================ ==========================================================
property                         rule
================================ ==========================================================
inclusion                        A line held by an L1 is held by L2, or it has an open
                                 victim whose lookup is still to come or whose invalidation
                                 of that way is still to be sent.
shadow covers the L1             A line held by an L1 is in the shadow entry of its way, or
                                 that entry has a parity error.
shadow is exact                  A valid entry without parity error is held by the L1, or
                                 an eviction or a fill of that way is on its way.
snoop answers                    The answer is never miss while an L1 holds the line, and
                                 always dirty while L1D holds it in E or M or its modified
                                 data is between the L1 and the acceptance on ``l2_rcl``.
no lost data                     The newest version of each line is held by L2, an L1 or
                                 the recall path.
no stale fill                    A fill that commits never carries data older than the
                                 last line recalled from the L1 for that address.
one writer                       At most one L1D way holds a line in E or M, and it holds
                                 the newest version.
order                            A replay is launched only while no victim of its line is
                                 open, and after the completion of every victim that
                                 marked it. A completion follows the acceptance of its
                                 line on ``l2_rcl`` by at least one edge.
deadlock freedom                 From every reachable state a state with no open victim,
                                 no tracked miss and an empty recall buffer can be reached.
write-queue bound (pipeline)     A write queue never takes an entry when full.
no starvation (pipeline)         A lookup waits at most three cycles for its grant, and a
                                 write cycle at most two.
================================ ==========================================================

Data is tracked as a version number for each line. A store to an E or M line
in L1D makes a new version. Where the pipeline model checks a snoop answer, it
accepts the answer if it is correct at some edge from the snoop's read edge to
its answer edge, because the contract lets commits in that window be seen or
not.

Deadlock freedom is checked as a rumur liveness property. The checker's own
deadlock check is turned off, because the event budgets below leave every run
in a final idle state.

Message model
-------------

The message model holds the L1I and the L1D, each with one set of two ways,
L2 with its copy of each line, the shadow entries, the victim table, the
replay tracker with one entry for each side, the recall buffer and the
channels between them. Each line has its own victim entry, since L2 never
opens two victims of one line. The events are these:

* an L1 miss, accepted here and sent to L2 in the same step;
* an L2 fill, answered from L2's copy, which may be older than the L1's while
  the line's victim is open;
* a fill accepted here, with its cancel decision and commit in the same step.
  A fill may go into a valid way, and the L1 then keeps the old line unless
  the fill commits;
* an L1 store, and an L1 that drops a line, writes modified data straight to
  L2 and sends an eviction;
* an L2 victim, offered and accepted in one step, and its lookup as a later
  step, so that commits between acceptance and lookup are covered;
* an invalidation, posted or with recall, accepted by the L1, which acts on
  it at once;
* a recall answer with or without data, the transfer on ``l2_rcl``, the
  completion and the replay;
* one tag parity upset in any entry.

The state is 238 bits. Misses are limited to two and victims to two in a run,
with one store for each line. The run explores 166,785 states in about 5 s.
A run with three misses explored 5,996,344 states in 255 s and passed, which
is too close to the five-minute limit for the standing run.

The message model leaves out all timing, the data values other than their
versions, more than one outstanding miss on a side, a fill granted in M (an E
fill and a store cover the same path), ``filter_off`` and the other
registers, the reset sweep and clock gating. Coherence between L1I and L1D is
kept by L2 and is not checked.

Pipeline model
--------------

The pipeline model steps every register that holds protocol state at each
rising edge of ``clk``. The L1s, L2 and the interconnect offer transfers
between edges and hold them until they are accepted. The readies of the L1s
and of L2 for ``l1_s_inv``, ``l2_rcl`` and ``l2_replay`` are chosen at each
edge. The model contains:

* the way arrays of L1D (two ways) and L1I (one way) in one set, and one
  write queue of four entries on each side;
* the lookup and write-cycle arbiter, with round robin between the snoop and
  the victim queue, and the in-flight write bypass for snoop and victim
  lookups alike;
* the snoop pipe from acceptance (E0) through the read (E1) and E2 to the
  answer at E3, with the victim-table compare after E2;
* the victim engine with its queue, the read, E2 and E3 stages, the table
  with its drop masks and recall counts, and one invalidation register on
  each side whose valid is held until accepted;
* the tracker with marks and wait masks, the miss input registers, the fill
  input and cancel registers and the eviction input registers;
* the recall path as its input register, two stages and a buffer of two
  lines whose head is on ``l2_rcl``;
* the replay output register.

The state is 411 bits. A run has at most two misses, two victims, one snoop,
one eviction and one parity upset. With all of them the run had explored
12,690,000 states when the five-minute limit stopped it, so the standing runs
split the budgets:

================== ================================ ========== ======
run                budgets                          states     time
================== ================================ ========== ======
``messages``       2 misses, 2 victims, 1 upset     166,785    5 s
``pipeline_snoop`` 1 snoop, 1 eviction, no upset    1,099,725  81 s
``pipeline_upset`` 1 eviction, 1 upset, no snoop    1,186,836  100 s
================== ================================ ========== ======

Times are with four checker threads on a shared machine. Covers show that
three writes queue on one side, a recalled line reaches the buffer and a fill
is cancelled in both pipeline runs, and that a victim lookup waits three
cycles and two victims queue in the run with a snoop.

The pipeline model leaves out a snoop and a parity upset in the same run,
more than one snoop (so snoop throughput and the answer latency bound are
left to the testbench), the read and write alternation and the read register
of the recall buffer, its full depth of 64 lines, more than two victim
entries and one tracker entry for each side, the register port and counters,
the two-rail error merge, the reset sweep and clock gating.

Decisions the models forced
---------------------------

The rules below are what the models check as the design. Where a rule of
the first plan was wrong, the model found the counterexample listed in the
next section.

1. A snoop answers dirty while an open victim of its line has a recall
   invalidation pending or sent, until the victim's completion is launched.
2. Victim lookups use the in-flight write bypass, so they see every fill and
   eviction committed at or before their read edge. Commits from the edge
   after the read set the drop mask.
3. A cancelled fill never sets a drop mask.
4. A victim completes only after its dirty line has been accepted on
   ``l2_rcl``, and at least one edge later.
5. A way with a tag parity error gets an invalidation, with recall on L1D, and
   its entry is left as it is.
6. The parity result of a way is that of the word the compare uses. A way
   that the bypass replaces takes the parity of the queued write, which
   carries an injected error when the fill had one.
7. A victim's invalid write is queued ahead of the commits of the same edge.
   The invalidation of a way is not held back while a fill or eviction of its
   side waits in the input register, because a raised ``l1_s_inv_valid``
   cannot be withdrawn.
8. A cancelled miss raises ``l2_replay_valid`` only when its wait mask is
   empty and no open victim of its line is in the victim table, which covers
   a victim accepted at the previous edge. At the replay handshake the entry
   stays marked if a victim of its line has been accepted since.
9. A lookup waits at most three cycles for its grant when both lookup queues
   and write cycles wait. This is the bound that the planned arbitration
   gives. A write cycle waits at most one cycle.
10. The fill and eviction readies of a side are high only when its write
    queue, with the transfers held in its input registers, has room for a
    fill, an eviction and one victim write. An invalidation is launched only
    when the queue has room for its write. With four entries no queue
    overflows.
11. ``l1_d_rcl_ready`` is high only when the buffer has room for the line,
    counting the dirty lines in the two correction stages.
12. A victim is open at edges from its acceptance up to, but not including,
    the edge that launches its completion.
13. A fill into a valid way moves the shadow entry to the new line at F+1,
    while the L1 keeps the old line until it sees the cancel at F+2. A snoop
    of the old line read in that cycle may answer miss, since the answer is
    correct at edge F+2.

The models also depend on three rules for the L1s and L2 that the port
contract does not yet state:

* the L1 sends a miss to L2 no earlier than the edge at which the block
  accepts its copy;
* an eviction of a set and way is accepted no later than a fill into that set
  and way (the model gives a side's fill and eviction the same ready);
* L2 answers a miss for a line whose victim it has offered only after the
  block has accepted that victim.

Counterexamples
---------------

Each counterexample is kept as a variant of its model and as a directed
sequence in ``tests/cases``, which the reference model runs in the self-test
and the testbench can play on the block. Trace lengths count the steps that
the checker fired.

===================================== =================== ===== ================================================
variant (``make model-variants``)     property failed     steps sequence in ``tests/cases``
===================================== =================== ===== ================================================
``messages_snoop_table``,             snoop answers       7, 15 ``review_c1_snoop_during_recall.seq``
``pipeline_snoop_table``
``pipeline_no_bypass``                inclusion           9     ``review_c2_victim_sees_queued_fill.seq``
``messages_early_done``,              snoop answers,      9, 21 ``review_c3_replay_after_recalled_data.seq``
``pipeline_early_done``               no stale fill
``messages_parity_miss``              inclusion           6     ``review_c4_victim_parity_error.seq``,
                                                                ``review_c4_parity_error_other_line.seq``
``messages_cancel_drop``,             shadow is exact     10,   ``review_c5_cancelled_fill_no_drop.seq``
``pipeline_cancel_drop``                                  14
``pipeline_write_order``              shadow covers       15    ``model_inv_same_edge_fill.seq``
                                      the L1
``pipeline_macro_parity``             shadow is exact     12    ``model_queued_parity.seq``
``pipeline_replay_race``              order               15    ``model_replay_new_victim.seq``
``pipeline_lookup_wait``              no starvation       15    none (measured by the testbench)
``messages_late_copy``                inclusion           7     none (rule for the L1)
``messages_late_evict``               shadow covers       8     none (rule for the L1)
                                      the L1
===================================== =================== ===== ================================================

Snoop and victim table. L1D holds a line in E, its victim sends the recall
invalidation, and the entry is written invalid. Without the compare with the
victim table a snoop then answers miss while the modified line is in the L1
or on its way to L2. The sequence checks that the answer is dirty until the
completion.

Victim lookup without bypass. A fill commits into the write queue and a
victim of the same line reads the arrays before the queue is written. The
lookup misses, the victim completes clean and the L1 keeps a line that L2 has
dropped. The sequence commits a refill just before the victim is accepted and
checks that the victim sees it.

Early completion. The victim completes while its dirty line waits in the
recall buffer. A snoop then answers miss for data that is not yet in L2, and
a later miss fetches the old line from memory. The sequence holds
``l2_rcl_ready`` low and rejects both the completion and the replay until the
line has moved.

Parity error as a miss. An upset entry of a line held in M does not match
its victim, which completes clean while the L1 keeps the line. The two
sequences inject the error through ``INJECT`` on the line itself and on
another line of the set.

Cancelled fill and drop. A fill of B into the way that holds A is cancelled
by the victim of B, yet sets the drop mask of the victim of A. The entry keeps
A after the L1 has dropped it. The sequence checks the entry and a snoop
answer of miss after both victims complete.

Victim write order. The invalidation of A to a way waits for
``l1_d_inv_ready``, and meanwhile a fill of B into the same way is accepted.
The L1 takes the invalidation at the edge that commits the fill. With the
victim write queued after the fill, the entry ends invalid while the L1
installs B. The hold rule of the first plan cannot prevent this, because the
invalidation's valid was raised before the fill arrived. The sequence checks
that the entry holds B and that a snoop of B answers hit.

Parity of a replaced word. A way whose macro word has a parity error is
replaced in the lookup by a queued fill of the victim's line. With parity
taken from the macro word, the victim treats the way as an error, sends a
recall and skips its write, and the entry keeps a line the L1 has dropped.
The same rule misses an injected error that is still in the queue. The
sequence uses ``INJECT`` for both.

Replay race. A victim is accepted at the edge that launches a fill cancel,
after the last victim that marked the miss has completed. Its wait bit is set
one edge later, so the replay is raised while the new victim is open. The
sequence rejects the replay until the edge after the new victim's
completion.

Lookup wait. With a victim lookup, a write cycle, a snoop lookup and another
write cycle in turn, the next victim waits three cycles. The bound of two in
the first plan does not hold, and the snoop latency under victim traffic is
measured by the testbench.

Late miss copy and late eviction. If L2 answers a miss before the block
accepts its copy, a victim of the line can open and complete in between, and
the fill then commits a line that L2 no longer holds. If a fill into a way is
accepted before the eviction of the line it replaces, the eviction commits
last and erases the new entry. Both are rules for the L1 that the port
contract should state.

Reference model
---------------

``model/stag_model.py`` checks the port events of a run edge by edge. The
caller reports each transfer with the edge that accepts it (for
``l2_replay``, the edge that launches its valid), in edge order. Within an
edge the model applies register writes, completions, victim acceptances,
invalidations, commits, fills, evictions, misses, recall answers, ``l2_rcl``
transfers, replays and snoops in that order. It raises ``ProtocolError`` for
any event that the contract does not allow.

The model keeps freedom where the contract gives it. A snoop answer may
reflect the state after any edge from its acceptance to two edges before its
answer. A victim's lookup may fall at any edge from its acceptance to its
first invalidation, so the model keeps every distinct lookup result in that
time and narrows them with each invalidation seen. Where two results remain,
the earliest decides the write of the entry. The victim tag is learnt from
the first invalidation. Counters that depend on the edge of a lookup
(``TAG_ERRORS``) and ``RAIL_ERRORS`` are checked against a range.

A directed sequence has one event a line, written as the edge, the event and
its fields (``14 inv side=d addr=A way=2 tag=3 recall=1``). ``let A = 0x1205``
names an address. A line that starts with ``!`` must be rejected, and the
model state is restored after it. The ``entry`` and ``read`` checks close
their edge, so they come last for that edge.

=========== ===========================================================
event       fields
=========== ===========================================================
miss        side, addr, id
fill        side, addr, way, state (S, E or M), id
cancel      side, value: the cancel launched at this edge
evict       side, set, way
victim      addr, id
inv         side, addr, way, tag, recall
recall      tag, dirty, data (a seed for the line), flip... (bits to invert,
            512 and up are check bits)
l2_rcl      id
done        id, dirty
replay      side, addr, id
snoop       addr, id
answer      id, status (miss, hit or dirty)
write       addr, value, maybe (1 when a register port reset cut the write)
read        addr, value
entry       side, set, way, state, error
=========== ===========================================================

The self-test runs with ``python3 -m pytest tests/test_stag_model.py``. It
checks the Hsiao code on every single-bit error of data and check bits of six
words and on 300 random double-bit errors, the tag parity bits, basic port
behaviour, and every sequence in ``tests/cases``.
