Gully-STAG verification
=======================

The top-level testbench ``gully_stag_tb`` drives every port of ``gully_stag``
from models of the two L1s, the L2 controller, the interconnect and the
register requester, and checks every output against a reference model of
*Gully-STAG interface*. The model is written in the bench from that page
alone. Where the page leaves an order or a timing free, the model accepts
every outcome it allows and no other. The bench uses no DPI, writes no files,
overrides no parameter and reads nothing inside ``dut``.

Testbench
---------

======================== =====================================================
file                     contents
======================== =====================================================
tb/gully_stag_tb_pkg.sv  sizes, register map, tag parity, and the (72,64)
                         Hsiao check bits and decoder
tb/gully_stag_tb.sv      clocks and resets, the port agents, the reference
                         model and the runs
======================== =====================================================

The top is ``gully_stag_tb`` and the instance under test is ``dut``. The
plusarg ``+period_ns`` sets the ``clk`` period (1.0 for 1 GHz, 0.9375 for the
8,533 MT/s grade). ``clk_cfg`` runs at its own 5.0 ns at every period and is
asynchronous to ``clk`` (``+cfg_period_ns`` overrides it for experiments).
Its first edge is drawn from the seed and the test's name, so that the runs
meet the crossing at many phases. It falls between a tenth and nine tenths
of the way along the grid that the edges of both clocks fall on (500 ps at
1.0 ns, 156.25 ps at 0.9375 ns), so that no two edges meet, and the bench
fails if they ever do. Both resets assert at 0.1 ns, before the first edge
of either clock, so that a flop with an asynchronous reset sees the
assertion from any start state. They are held for the 20 ns minimum of
*Gully-STAG interface*, section Resets, in whole ``clk`` cycles (20 at
1.0 ns, 22 at 0.9375 ns). Inputs change and outputs are sampled at
the falling edge of ``clk``, so a transfer is known to be accepted at the
next rising edge when its valid and ready are both high at the sampling
point. ``+seed=N`` seeds the traffic and ``+trace`` prints every transfer.

The L1 agents keep the lines each L1 holds. A miss is sent for a line that
the side neither holds nor has outstanding, with an ID that is free, and
the L2 agent answers it with a fill after a delay. A fill into an occupied
way either follows an eviction of that way, accepted in the same cycle or
earlier, or replaces the line in place. A cancelled fill leaves the way as
it was. An invalidation acts only when its way holds its line, and one with
recall is answered exactly once, with the line's data when the line was
modified. Stores turn clean E lines of L1D into modified ones without any
port traffic. The L2 agent offers victims of dirty, clean, outstanding and
absent lines, takes ``l2_rcl`` and ``l2_replay`` with a chosen readiness, and
schedules a new fill for every replay it takes. Fills and evictions are
offered at most once every two cycles on each side.

The reference model keeps, for each shadow entry, its history of commits
with the edge of each commit, the open victims with the invalidations they
have sent, the tracked misses with their replay marks, the recall answers
owed, the recall lines owed on ``l2_rcl``, the error indication windows and
the registers.

=========================== ===========================================================
output                      check
=========================== ===========================================================
``snp_rsp``                 one answer per accepted snoop, in order of acceptance, with
                            its ID. The status must be one that some choice of the
                            commits between edges N and L-1 gives under the answer
                            rules. Where it depends on whether an open victim will
                            still send a recall, the check waits for that victim's
                            completion
``l1_s_fill_cancel``        high exactly in the cycle after edge F+1 of a fill whose
                            miss is marked, low in every other cycle
``l1_s_inv``                the line of an open victim, a way whose entry held the line
                            or had a parity error at the lookup, the recall flag of
                            that entry, each way at most once per victim, payload held
                            until accepted
``l1_d_inv_tag``            not in use by another victim that still owes answers
``l2_vic_done``             an open victim, after every invalidation it needed, every
                            recall answer, and its line on ``l2_rcl`` at least one edge
                            earlier. The dirty flag must equal what L1D returned
``l2_rcl``                  lines in the order their dirty answers were accepted, with
                            the victim's ID, corrected data, recomputed check bits and
                            the uncorrectable flag, payload held until accepted
``l2_replay``               only for a cancelled miss, with its side, ID and line, only
                            when no victim of the line accepted before the launch edge
                            is open, at least one edge after the last completion
``l2_err_rail``             a code word outside an error window. Each real error must
                            show 00 or 11 within four cycles (see below)
readies and valid outputs   low from the first edge after ``rst_n`` is asserted until
                            256 cycles after its release, at power-on as at every
                            other reset, and any transfer offered
                            from the release on is accepted within 300 cycles. In
                            the resets run the first one is accepted at exactly
                            edge 261 after the release
input readies               low in a parked block, from 32 cycles after the last
                            transfer until a valid input is offered
``snp_req_ready``,          never low for more than eight consecutive cycles with a
``l2_vic_ready``            request offered, the latter while fewer than 16 victims
                            are open
``l1_s_miss_ready``         never accepts a miss with 32 misses tracked
``cfg_ack``, ``cfg_rdata``  no rise without a request, none during the main reset and
                            its sweep, low during ``rst_cfg_n``, read data held while
                            ``cfg_ack`` is high, every register against the model. A
                            read raised right after the release of ``rst_cfg_n`` is
                            not acknowledged before the sixth ``clk_cfg`` edge plus
                            the edges that a read of an idle port takes when raised
                            for an edge at the same phase of ``clk``. A write raised
                            inside ``rst_cfg_n`` is acknowledged exactly there, with
                            the old value, and one high at the reset's first edge
                            is not acknowledged
=========================== ===========================================================

Every run drains its traffic at the end, fails on any transfer that stays
offered for 2,000 cycles, and reads all registers against the model. A
watchdog ends a run after 400,000 cycles. A run stops after twelve
failures. Its last line is ``BENCH PASS`` only when no check failed.

Register clock
--------------

Until release 1.2 the bench derived ``clk_cfg`` from ``clk`` as five
``clk`` periods with a fixed offset, so the clocks kept one phase relation
and a register access crossed in the same number of ``clk`` cycles every
time. At the grade's 937.5 ps that gave a register clock of 4.6875 ns, which
sign-off rejected (*Gully-STAG design review*, finding G8). With ``clk_cfg``
at 5.0 ns the ratio is 5.33 at the grade, and the relation moves from one
``clk_cfg`` edge to the next through three phases, so that an access
crosses in a number of cycles that changes between accesses. The checks
that rested on the fixed relation were changed as follows. Every other
check and every outcome rule is that of release 1.1.

================================= ================================ ================================================
check                             release 1.1 bench                now
================================= ================================ ================================================
register clock                    five ``clk`` periods, first edge 5.0 ns, first edge drawn from the seed and the
                                  at 0.37 periods                  test, off the shared edge grid
reset length                      20 ``clk`` cycles                20 ns rounded up to whole ``clk`` cycles, since
                                                                   20 cycles at 937.5 ps are 18.75 ns, under the
                                                                   minimum of four ``clk_cfg`` cycles
first read after ``rst_cfg_n``    idle read latency measured       idle read raised for a ``clk_cfg`` edge at the
                                  before the reset, at any phase   phase of the sixth edge after the release, after
                                                                   the first read, since the edges a read takes
                                                                   depend on that phase
a reset in each cycle of a write  each write of the sweep raised   each write raised for an edge at the phase of the
                                  at the next free edge            measured write, so that an offset names the same
                                                                   cycle of the same transfer at every step
TAG_ERR_LINE write amid lookup    calibration and writes at any    the later writes raised for an edge at the phase
errors (release 1.1)              edge, relying on fixed phases    of the calibration write
edges of both clocks              not checked                      a run fails where an edge of one meets an edge
                                                                   of the other, or where no edge at a wanted phase
                                                                   comes within 64 ``clk_cfg`` cycles
================================= ================================ ================================================

A request is held for an edge at a given phase by the requester itself,
which raises ``cfg_req`` at a falling ``clk_cfg`` edge only when the next
rising edge lies at that distance after a rising ``clk`` edge (within
0.5 ps). The bench computes the edge times from its own clock generators.
The two self-checks of the last row were seen to fail on the patched RTL at
1.0 ns: ``+cfg_period_ns=5.0003`` at 1 ps precision, whose half period is
rounded onto the ``clk`` grid, fails with ``bench error: edges of clk and
clk_cfg met at 2.501 ns``, and ``+cfg_period_ns=4.99913`` at 1 fs and
937.5 ps, whose phases do not repeat, fails the errors run with ``bench
error: no register clock edge at 0.0076 ns after a main clock edge in 64
cycles``.

Runs
----

Each run is named by its plusargs. Run times are for the RTL in Verilator on
one core of the project's machine.

============================ =============================================== =========== ======= =======
plusargs                     what it checks                                  covers      cycles  seconds
============================ =============================================== =========== ======= =======
``+test=full_load``          power workload after a warm-up, in two          R1, R3      8,296   0.29
                             windows. ``full_load``: snoops offered in
                             every cycle, fills at the L1 rate on both
                             sides, a victim of a modified L1D line offered
                             every other cycle, 4,000 cycles.
                             ``full_load_recall``: L1D refilled with
                             modified lines, then a victim every other
                             cycle with L1I fills and no snoops or L1D
                             fills, 1,200 cycles. The bounded readies
``+test=snoop_only``         one snoop every four cycles after a warm-up,    R10         3,651   0.04
                             each answered at exactly N+3
``+test=idle``               core parked for 2,400 cycles after a warm-up,   R10         3,661   0.04
                             nothing may move, every input ready low
``+test=snoop_latency``      60 isolated snoops of lines in every state,     R10         6,151   0.05
                             every tenth after 600 idle cycles (parked
                             block, every input ready low), each answered
                             at exactly N+3
``+test=snoop_stream``       back-to-back snoops for 2,000 cycles, no other              3,401   0.05
                             traffic, then 100 more cycles while 24 misses
                             arrive with their fills held, every answer
                             within five cycles
``+test=recall_stream``      victims of dirty L1D lines offered every cycle, S3          1,881   0.02
                             ``l2_rcl_ready`` always high, 150 lines
``+test=races``              directed races, then 3,000 cycles of random     R2, R3, R4, 29,156  0.45
                             traffic on six sets                             R5, S1, S2,
                                                                             S3, S5
``+test=errors``             tag parity per group and side through INJECT,   R8, S4      8,681   0.16
                             single data, single check-bit, double and
                             triple errors in each word, a counter write
                             amid errors, clean answers with garbage data,
                             counter saturation, then random recall errors
                             in mixed traffic
``+test=register``           every address, writable bits, old value on      R7, S6      131,326 0.73
                             writes, ignored addresses and low address bits,
                             ``filter_off``, STATUS under load, and each
                             reset kind in each cycle of a write
``+test=resets``             register reads raised in the sweep, the first   R6, R7, R9, 16,766  0.55
                             read after ``rst_cfg_n``, writes raised inside  S6
                             ``rst_cfg_n``, each reset alone and
                             both together in mid-traffic at the minimum
                             length, transfers offered from the release on
                             and the edge of the first acceptance, resets at
                             random points of random traffic, resets while
                             parked with every input ready low
``+test=random +seed=1``     16,000 cycles of constrained-random traffic     R1, R3, R4, 16,996  0.75
                             against the model with the ready bounds         R5
                             asserted, random readies, shuffled recall
                             answers, recall errors and a ``filter_off``
                             interval
``+test=random +seed=2``     the same with other hot sets and tags           as above    17,006  0.67
============================ =============================================== =========== ======= =======

The twelve runs take about 3.5 s together. The review findings R1 to R12 and
the second-review cases S1 to S6 are described in *Gully-STAG design review*.
R11 and R12 are layout findings and have no bench run.

The directed races are these:

* an L1D line granted E, snooped, stored to, snooped again, then victimized
  (R5),
* a victim whose way is evicted and refilled, on either side and with either
  kind of refill, between its lookup and its invalidation (R2),
* a miss accepted while a victim of its line is open and filled after the
  victim closed, a miss followed by a victim that closes before the fill, and
  a miss after the victim closed, which must not be cancelled (R4),
* a snoop of a line offered in every cycle from its recall invalidation to
  its completion, with the answer and then the line held back (S1),
* victim lookups zero to five cycles after a refill of the same way was
  accepted (S2),
* a snoop of a filled line zero to three cycles after its fill was accepted,
  behind zero to four other fills of the same way with their evictions, on
  either side and in every granted state, while other snoops keep a lookup
  waiting in every cycle, and a snoop of the line with tag 0 after an
  eviction of its set and way, in the same settings (lookups of queued
  writes),
* a replayed miss behind ten dirty lines held in the recall buffer (S3),
* two victims in one set with a crossing fill that is cancelled (S5),
* a second victim of a line zero to three cycles after the first one closes,
  while a cancelled miss waits for its replay, and a victim open while L2
  takes the replay,
* four lines in each of two sets that differ in one set-address bit, for
  every bit and on either side, filled into all four ways and then snooped,
* the refill of R2 on either side behind zero to fifteen other open
  victims, whose invalidations are held so that the tested one waits its
  turn, followed by snoops of every line involved,
* a replay with the rest of the block parked, once for a marked miss whose
  victim has closed before the fill and once for a fill cancelled while its
  victim is open, the victim then completing well after its invalidation.
  One more miss is held on the side after each pair, up to fifteen,
* a victim of a line that was filled into its way by a refill that evicted
  the way's previous line, with no later eviction on that side, on either
  side and behind zero to fifteen other open victims whose invalidations are
  held on the other side. The line is snooped after the victim closes and
  again after the other victims close, and it must miss both times (drop
  rule, *Gully-STAG specification*, section Back-invalidation). This race
  was added in release 1.5.1.

The lookups of queued writes have twins for the reference model in
``tests/cases`` (``bypass_snoop_at_fill_commit.seq`` and
``bypass_tag_zero_after_eviction.seq``), with the wrong answers as rejected
lines. The bench keeps them as directed races rather than reading the
sequences, because the sign-off allows twelve runs and the ports do not let a
sequence fix the edges at which the block takes its inputs. The races sweep
those edges instead.

The ports do not show which victim entry or tracker entry a transfer takes,
so the last three races are repeated until every entry has been used. Each
refill race starts with no victim open, and the misses held on one side
leave the other side's entries free.

Counter writes. The errors run writes TAG_ERRORS while snoops of a set with
a parity error count one error in every cycle, so the write meets an error
in its own cycle wherever it reaches the ``clk`` domain. The old value that
the write returns gives the number of errors counted before it, and the
counter must then read the written value plus all later errors of the
stream.

Register port resets (R7, S6). A write of 40 ``clk`` cycles from request to
acknowledge is measured first. Each reset kind (``rst_cfg_n`` alone,
``rst_n`` alone, both) is then asserted for its minimum length of 20 ns in
each of the 43 cycles from the request to two cycles past the end of that
transfer. Afterwards the written register must hold its old or its new value,
every other register its old value (its reset value where ``rst_n`` took
part), and no acknowledge may appear without a request. Note that a
zero-delay simulation cannot show the mixed capture of S6 itself.

Requests inside a register port reset. The resets run asserts ``rst_cfg_n``
between two ``clk_cfg`` edges for the minimum of four cycles and raises a
write of TAG_ERRORS either before the assertion or just after one of the
four edges of the reset, held until acknowledged. A write raised after an
edge must be acknowledged at exactly the edge that an idle write, raised for
an edge at the phase of the sixth edge after the release, gives, and must
answer with the old value, so a second access would show. The write that is
high at the reset's first edge must get no acknowledge within 100 ``clk_cfg``
edges, and TAG_ERRORS must then read its old or its new value.

Start states. The sign-off bench starts every register at 0. ``make
bench-start`` (in CI) runs the idle run of each level's bench in the
simulator with the block started from unknown values in four states and from
eight random two-state starts (``scripts/bench_start.py``, seeds 1 to 8),
so that the reset checks meet the outputs that an unreset start leaves at
the first edge. A run passes only with ``BENCH PASS`` and no failure. With
the unit gates' reset term taken out, pytest sees it fail at edge 1.

Tag error line (release 1.1)
----------------------------

The bench of release 1.1 is the 1.0 bench with ``eco/bench.patch`` applied,
and it runs on the patched copy of the RTL. Its reference model keeps the
values that TAG_ERR_LINE may hold. A lookup with a possible parity error adds
the entry it would capture at each edge of its window (the data side first,
then the lowest way) while the register is clear, and leaves a valid value
alone. A register access accepts any value that the model held while its
transfer was open, and a write clears the model, after which every lookup
seen during the transfer may still be captured. Every register check of the
1.0 bench reads TAG_ERR_LINE as well, and 0x1C is no longer among the
unlisted addresses of the register run.

=============== ============================================================= ===========
test            what is checked                                               run
=============== ============================================================= ===========
capture         a fill damaged through INJECT captures nothing, and the next  errors
                snoop of its set, or in another case a victim lookup, reads
                back with valid 1 and the side, way and set of that entry.
                The first parity case since reset is the value held until
                the first write
no overwrite    later snoop and victim errors, and writes to TAG_ERRORS,      errors,
                ECC_UNCORRECTABLE, INJECT and CTRL, leave the register. Each  register
                reset kind in each cycle of a write to every register finds
                an error held in it
clear           writes of ``0xFFFFFFFF``, 0, ``0x8001_03FF`` and other        errors
                patterns return the value from before on ``cfg_rdata`` and
                leave every field 0
write and error a write during a stream of lookup errors captures the error   errors
in one cycle    that TAG_ERRORS counts in the write's cycle (see below)
order of ways   one lookup with damaged ways D1, D3, I0 and I2 gives D1, I1   errors
                and I3 give I1, I0 and D3 (a victim lookup) give D3, D2 and
                D3 give D2, D0 and I0 give D0
saturation      an error is captured with TAG_ERRORS at ``0xFFFF``            errors
resets          ``rst_cfg_n`` alone keeps a held error, an error found while  resets
                ``rst_cfg_n`` is low is captured, ``rst_n`` alone and both
                resets together clear it
first read      the first access after each of these resets is a read of      resets
                TAG_ERR_LINE. After ``rst_n`` it is raised in the sweep and
                answered after it with 0
=============== ============================================================= ===========

The clk cycle in which a write takes effect is not visible at the ports, so
the errors run pins it with the counter rule. Eight sets hold one damaged
entry each, at every side and way, and snoops of them are accepted in
consecutive cycles while a write is raised 24 cycles into the stream. For a
write to TAG_ERRORS the old value gives the number of errors counted before
the write's cycle, so the next snoop of the stream is the one whose error
meets the write, and the counter must end at the written value plus that
error and all later ones. The distance from the request to the acceptance of
that snoop is kept. A write to TAG_ERR_LINE is then raised in the same way,
with the register valid and holding an entry outside the stream, and it must
read back the entry of the snoop at the same distance from its request. A
second TAG_ERRORS write after it must give the same distance, or the run
fails. Both later writes are raised for a ``clk_cfg`` edge at the phase of
``clk`` that the first one met, so the distance is repeatable although the
clocks are asynchronous. This rests on a reading that *Gully-STAG interface*
does not state, namely that the cycle in which a write takes effect depends
only on the phase of its request and not on its address or data. On the
patched RTL the write met the snoop accepted three edges after the request
was raised, the 24th of the stream at 1.0 ns and the 33rd at 937.5 ps.

The check was seen to fail on scratch copies of the patched RTL:

====================================================== ======================
copy                                                   first failing run
====================================================== ======================
a write clears the register and drops an error of its  errors, at the write
own cycle (capture only while ``valid`` is 0)          during the stream
the highest damaged way is captured                    errors
the instruction side is captured first                 errors
a write clears ``valid`` alone                         errors, register
a write to any address clears the register             errors, register
``rst_n`` leaves ``valid`` set                         resets, register
====================================================== ======================

The six copies are kept as patches of the patched RTL in
``tests/faults/eco1``, one for each row. ``make bench-faults`` applies each to
a scratch copy of ``build/eco1/src``, builds the bench with sign-off's options,
and runs all twelve runs at the main clock of the release 1.1 design file
(1.0 ns) and of the grade's (0.9375 ns, at 1 fs). The unmodified copy must
pass every run at both periods first, because a bench that fails the correct
RTL shows nothing. A copy counts as caught when one of its runs fails. With
the bench of release 1.1 and again with that of release 1.2.1, whose
register clock runs at 5 ns at both periods, every copy was caught at both
periods, and the failing runs were exactly those of the table. The first
copy, whose failure rests on the phase-locked writes of section Register
clock, fails the errors run at 1.0 ns with ``TAG_ERR_LINE reads 8000005b
after a write that met a lookup error in its own cycle`` and at 937.5 ps
with ``TAG_ERR_LINE reads 800101ca`` in the same check. The simulator named in ``tools/`` runs these copies. Its
runs are not those of Verilator cycle for cycle, so its cycle counts differ
from those below, but the same runs failed under both.

The directed sequence ``tests/cases/model_tag_err_line.seq`` is the twin of
these cases for the Python reference model, with the wrong values as
rejected lines. There an error counted at the edge of a write is captured,
because the model applies a register write first at its edge.

On the patched RTL all twelve runs pass at both periods, in about 3 s
together.
The register run measured a write of 35 cycles there at 1.0 ns and 48 at
937.5 ps, because the measurement starts before the wait for a ``clk_cfg``
edge and includes the requester's random hold, so each reset is asserted in
each of 38 and 51 cycles of the transfer. The sign-off mutant check of
the ECO configuration draws the mutants of release 1.0, except that 1.0's
mutant 13 (``u_csr.write`` stuck at 0) gives way to mutant 11
(``err_line_capture`` stuck at 0), which the errors run catches. The score is
28 of 30 in all modules and 20 of 20 in control logic, and survivors 3 and 22
are those of release 1.0 in code that the ECO leaves unchanged. Coverage
reaches 99.49% of lines and 99.13% of branches, and every line and branch
that the ECO adds is covered.

Not checked for TAG_ERR_LINE:

* A write of another address taking effect in another cycle than a write of
  TAG_ERRORS, which the reading above excludes.
* A read while a victim lookup with an error is still open. The model takes
  a victim's lookup when the victim completes, so the tests read only after
  every victim has completed.

The 8,533 MT/s grade
--------------------

The grade runs the testbench of release 1.1 on the same patched copy of the
RTL, with the design file that ``make grade-src`` writes. That file gives
``clk`` 0.9375 ns, which sign-off passes to every run as ``+period_ns``, and
``clk_cfg`` runs at its own 5.0 ns (section Register clock). The design file
also sets the bench's precision to 1 fs, because a half period of 468.75 ps
is not a whole number of ps. At 1 ps the half periods were rounded to
469 ps, and the errors run of the release 1.2 bench, which then still kept
the clocks in a fixed ratio, stopped on its own check::

    bench error: two writes met the stream 2 and 3 cycles after their requests

Release 1.2 ran the bench with ``clk_cfg`` at five ``clk`` periods
(4.6875 ns), and sign-off failed ``bench`` (``clock/clk_cfg``), ``power`` and
``ir`` on it. With the bench of release 1.2.1 all three pass on the same
routed block (run ``bench1``), and sign-off reads 57.76 mW at full load and
2.26% of drop on VDD.

============================== ============ ============ ============
sign-off, bench of 1.2.1       1.0          1.1          grade
============================== ============ ============ ============
bench runs                     12 of 12     12 of 12     12 of 12
mutants, all modules           28 of 30     28 of 30     28 of 30
mutants, control logic         20 of 20     20 of 20     20 of 20
line coverage                  99.48%       99.49%       99.49%
branch coverage                99.11%       99.13%       99.13%
============================== ============ ============ ============

Survivors 3 and 22 are those of release 1.0 at every level. The stuck-rail
fault is caught by the full-load run at every level. The six faulty copies
of section Tag error line (release 1.1) are caught at both clock periods
(``make bench-faults``).

The compact block
-----------------

The compact block (``gully_stag_compact``) has the function of release 1.1
at 1.0 ns, so it runs the testbench of release 1.2.1 on the same patched copy
of the RTL and with the same design file as release 1.1
(``build/eco1/design.json``). Its sign-off judged bench, mutants, coverage,
gate-level simulation and the stuck-rail fault on that copy and on its own
netlist (run ``c1r``): 12 of 12 bench runs, 28 of 30 mutants of all modules
and 20 of 20 of the control logic (survivors 3 and 22 as at every level),
99.49% of lines and 99.13% of branches. The stuck-rail fault failed the
full-load run. Its own checks ran the SRAM-enable test on the same design
file (8 of 8) and the reset and scan simulations on its routed netlist.

The compact block's ECO (release 1.4)
-------------------------------------

Level ``gully_stag_compact_eco1`` adds STATUS bit 31 (*Gully-STAG
interface*, section Status). Its bench is the bench of release 1.2.1 with
``eco/compact_bench.patch`` applied on top of ``eco/bench.patch``, in the copy
that ``make compact-eco-src`` writes. No other level applies it, so there
every STATUS check still expects bit 31 at 0. The design file and the twelve
runs are unchanged.

The model takes bit 31 from its values of TAG_ERR_LINE. A STATUS read or the
old value of a STATUS write accepts bit 31 of any value that TAG_ERR_LINE held
while the transfer was open, and the other fields are judged as before. After
each reset in each cycle of a register write, bit 31 must equal bit 31 of the
TAG_ERR_LINE read that follows it. The directed tests are these:

=============== ============================================================= =======
test            what is checked                                               run
=============== ============================================================= =======
reset value     every address reads 0 after ``rst_n``                         register
capture         a damaged fill leaves bit 31 at 0, and the next snoop of its  errors
                set, or in another case a victim lookup, sets it
STATUS writes   writes of 0 and ``0x7FFFFFFF`` leave bit 31 set and           errors
                TAG_ERR_LINE unchanged, writes of ``0xFFFFFFFF`` and
                ``0x80000000`` leave it clear
clear           a write of ``0x80000000`` to TAG_ERR_LINE clears bit 31       errors
reads near a    reads of TAG_ERRORS, TAG_ERR_LINE and STATUS, each placed     errors
capture         one to five cycles from a single capture (below)
writes near a   TAG_ERRORS and TAG_ERR_LINE writes placed one to five cycles  errors
capture         from a single error, with TAG_ERR_LINE holding another entry,
                and STATUS read after each (below)
resets          with an error held, ``rst_cfg_n`` alone in mid-traffic, then  resets
                ``rst_n`` alone and both resets, each in mid-traffic. The
                first access after each reset is a STATUS read raised as it
                ends, which must give bit 31 as 1, 0 and 0. After ``rst_n``
                it is answered after the sweep and must read 0 in all bits
=============== ============================================================= =======

Two register reads cannot take effect in the same ``clk`` cycle, and the
cycle in which one takes effect is not seen at the ports, so the rule that a
STATUS read returns what a TAG_ERR_LINE read in the same cycle would return
is checked by distances. One damaged snoop is placed among 40 clean snoops
accepted in consecutive cycles, and the read is raised for a ``clk_cfg``
edge at the phase of the TAG_ERR_LINE stream writes of section Tag error
line (release 1.1). The distance is counted from the raise of the request to
the acceptance of the damaged snoop. TAG_ERRORS counts the error in the cycle
in which TAG_ERR_LINE captures it, so its read tells at each distance whether
the capture came before the read. TAG_ERR_LINE and STATUS bit 31 must agree
with it at every distance, and each must have been read on both sides of the
step, or the run fails. Writes are judged in the same way. A TAG_ERRORS write
whose old value holds the error took effect after it, so a TAG_ERR_LINE write
at that distance must leave the register clear, and elsewhere the error met
the write in its own cycle or came later and must be held. STATUS bit 31
read after each write must equal TAG_ERR_LINE bit 31. Both rest on the
reading stated there, that the cycle of an access depends only on the phase
of its request. At 1.0 ns every read saw the capture at distances 1 and 2
and none at 3 to 5, and every write at distance 3 captured the error of its
own cycle.

``make bench-compact-eco1`` passes lock, design and bench (12 of 12 runs),
and the whole sign-off of the level ran them again on the ECO block (run
``e1``). ``make bench-compact`` still passes
12 of 12 runs without the patch. In sign-off's simulator the errors run grew
from 13,576 to 18,246 cycles and the resets run from 15,636 to 17,551, and
the other runs are unchanged. The twelve runs take about 3 s together.

The five faults are patches of the compact copy in
``tests/faults/compact_eco1``. ``make bench-faults`` runs them after an
unmodified control of that copy passes every run, beside the six faults of
release 1.1, and a copy counts as caught when one of its runs fails.

=================================== ========================= ==========================================
copy                                failing runs              first failure
=================================== ========================= ==========================================
bit 31 stuck at 0                   errors, register, resets  STATUS read after the first tag parity case
not cleared by a TAG_ERR_LINE write errors, register          STATUS read after a write to TAG_ERR_LINE
cleared by ``rst_cfg_n`` until the  register, resets          bit 31 against TAG_ERR_LINE after a
next error                                                    register port reset in a write, and the
                                                              first read after ``rst_cfg_n`` in
                                                              mid-traffic
one cycle late                      errors                    STATUS bit 31 of 0 at distance 2, where
                                                              TAG_ERRORS counts the error
read in bit 30                      errors, register, resets  STATUS read after the first tag parity case
=================================== ========================= ==========================================

The six faults of release 1.1 were also applied to the compact copy and were
all caught by the same runs as in section Tag error line (release 1.1). A
write that drops the error of its own cycle then also fails the writes near
a capture, at distance 3.

Not checked for STATUS bit 31:

* The cycle in which it clears. A read cannot take effect within the
  transfer of the write before it, so a late clear is not seen at the ports.
* A read while a victim lookup with an error is still open, as for
  TAG_ERR_LINE.
* Periods other than 1.0 ns. The distance checks fail rather than pass when
  a sweep misses the step.

Spare cells and the metal-only ECO
----------------------------------

Five own checks cover what sign-off does not measure at the two compact
levels of release 1.4. Each was seen to fail once.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - check
     - holds
     - seen to fail on
   * - target check ``spare cells`` (``--spares 25.0 25.0``)
     - the cluster mix, fixed places, tied inputs and open outputs (used
       spares as the ECO plan says), a cluster in every channel, none in a
       mouth, routed reach at most 27.5 um
     - a grid with its tag channel's clusters removed
       (``tests/test_spare_grid.py``)
   * - placement digest (``scripts/placement_digest.py``)
     - the rebuilt base placed as the committed digest says
     - the base with one register moved by one site (``make
       compact-eco-flow``), and the cases of
       ``tests/test_placement_digest.py``
   * - ECO plan and apply
     - one function change per register, every net present, no cell added,
       removed, moved or resized
     - the release 1.3 block, which has no kept selects (``net
       u_csr.u_selects.sel_status is absent``)
   * - GDS layer XOR (``scripts/gds_layer_xor.py``)
     - only metal and via layers changed
     - a layout with a cell moved by 0.054 um
       (``tests/test_gds_layer_xor.py``)
   * - build comparison (``scripts/compare_builds.py``, ``make
       compare-builds``)
     - two builds publish the same DEF, netlist and bumps byte for byte, and
       the same GDS with the dates of its headers left out; run
       ``release1.4`` read all five levels equal to the working tree's build
     - the compact base against the compact ECO block, and a moved shape, a
       changed text, a missing file and a cut GDS
       (``tests/test_compare_builds.py``)

The ECO's function is proved by sign-off's ``equiv`` (the ECO netlist
against the patched copy's synthesis) and ``rtl`` (against the patched RTL),
not by the plan's 4,096 random states, which only choose the change. The own
checks of run ``s1`` and of the ECO block (scan shift, reset simulation,
power ratios, SLVT share, SRAM enables) ran with the spares in. The spares'
open outputs are not a net, and the simulations and traces pass over them.

The low-power build (release 1.5)
---------------------------------

The level ``gully_stag_lp`` runs the locked bench of release 1.2.1 on the
1.1 copy with ``eco/lp_rtl.patch`` applied (``make bench-lp``), and
sign-off's mutants, coverage, gate-level runs, equivalence and RTL check on
that copy. The patch only changes when banks are clocked. A comparison of
every output on every ``clk`` edge between the 1.1 copy and the patched
copy, over the twelve bench runs and more seeds, was made once with a
scratch harness that the repository does not keep. Every run matched except
``resets``, where ``l2_vic_done_id`` and ``l2_vic_done_dirty`` differed on
568 edges, all while ``l2_vic_done_valid`` was low on both copies, because a
bank that is not loading clears at the second reset edge.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - check
     - holds
     - seen to fail on
   * - bench (sign-off ``bench``)
     - 16 of 16, snoop answer 3 cycles, intervals 1.000 and 2.000
     - the stuck-rail fault
   * - mutants and coverage
     - 29 of 30 mutants, 18 of 20 in control logic with the bench of
       release 1.5.1 (17 of 20 in release 1.5), lines 99.49%, branches
       99.15% in release 1.5
     - sign-off's own bars
   * - reset simulation
     - 4 of 4, every tag entry invalid after the sweep, every gate shut at
       power-up
     - fault ``sweep_term`` (2,024 entries unknown)
   * - own power check (``make lp-power-check``)
     - 85% of 1.1 at full load and snoop-only, 100% at idle, 1.1 within 1%
       of its table, equal windows and served work in all four windows
     - a snoop-only window shifted by 300 ns, a changed snoop-only figure,
       and ``tests/test_lp_power_check.py``
   * - SRAM-enable test
     - 8 of 8 on the patched RTL
     - the planted extra enable

The fault ``sweep_term`` (``tests/faults/lp/sweep_term.patch``) drops the
sweep term from ``u_gate_sweep``'s enable. Sign-off plants it by appending
it to the level's patch and runs ``make lp-reset-xsim``, the reset
simulation of the patched RTL, which must fail with tag entries wrong after
the sweep. The locked bench fails it too: no port opens, since the sweep
never ends.

Four mutants survived this level's sign-off in release 1.5, when the bench
was locked. Their fates in release 1.5.1 are these:

* 111, the eviction-commit term of one victim entry's drop compare inverted
  (``stag_binv_engine``), is caught by the races run. Sign-off's text names
  ``evict_commit[1]``, which is element 0 of the two-element array, the L1I
  side, for entry 8. The entry then sets its drop bit whenever the side's
  last committed eviction has its set, so a victim whose way saw no fill or
  eviction after its lookup drops its invalid write and the shadow entry
  keeps the line. The race of a victim behind a refill that evicted its way
  (section Runs) fails on it with ``snoop 229 of line 10c840e609 (set 9)
  accepted at edge 22131 answered hit, expected miss``. The same change
  applied by hand on the L1D side fails with ``snoop 620 of line 10c840e62e
  (set 46) accepted at edge 22313 answered dirty, expected miss``. Both
  changes pass all twelve runs of the release 1.5 bench.
* 2, the dirty flag of write queue slot 0 of the L1D tag side's bypass read
  from slot 4, is mutant 3 of release 1.0 on the patched copy. The patch
  does not change the slot choice or the write room, and the queue slot
  proof passes on the low-power copy too (``tests/test_queue_slot_proof.py``,
  case ``low-power``), so slot 0 never holds a fill and the mutant is
  unreachable. No test can catch it, and none was added.
* 96 and 97, ``queue_load`` and ``pick_hit[13]`` stuck at 1, are not proved
  equivalent, and the release 1.5 argument that an enable held on only
  reloads the held value is wrong (section Proofs about the survivors).
  By the RTL they can change ``l2_vic_done_id`` and ``l2_vic_done_dirty``
  while ``l2_vic_done_valid`` is low, inside a reset, which *Gully-STAG
  specification* (section Register banks) leaves free at this level, so no
  test at the ports can catch them. A differential simulation found no
  output changed by either. They stay survivors.

With the release 1.5.1 bench, sign-off's mutant check of the low-power copy
draws the same 50 mutants and scores 29 of 30 in all modules and 18 of 20 in
control logic, with coverage passing (run ``bench2m``, ``--only
mutants,coverage``).

Figures
-------

============================================== ================ ================================
FIGURE line                                    run              value on the current RTL
============================================== ================ ================================
``snoop_latency_cycles``                       snoop_latency    3
``snoop_interval_cycles``                      snoop_stream     1.000
``recall_interval_cycles``                     recall_stream    2.000
``full_load_snoops_per_cycle``                 full_load        0.250
``full_load_fills_per_cycle``                  full_load        0.983
``full_load_evictions_per_cycle``              full_load        0.298
``full_load_victims_per_cycle``                full_load        0.250
``full_load_recall_lines_per_cycle``           full_load        0.247
``full_load_start_ns``, ``_end_ns``            full_load        1528.0, 5528.0
``full_load_recall_snoops_per_cycle``          full_load        0.000
``full_load_recall_fills_per_cycle``           full_load        0.486
``full_load_recall_evictions_per_cycle``       full_load        0.187
``full_load_recall_victims_per_cycle``         full_load        0.500
``full_load_recall_recall_lines_per_cycle``    full_load        0.500
``full_load_recall_start_ns``, ``_end_ns``     full_load        6728.0, 7928.0
``snoop_only_start_ns``, ``_end_ns``           snoop_only       956.0, 3356.0
``snoop_only_snoops_per_cycle``                snoop_only       0.250
``snoop_only_<kind>_per_cycle``                snoop_only       0.000 for the other four kinds
``idle_start_ns``, ``_end_ns``                 idle             956.0, 3356.0
``idle_<kind>_per_cycle``                      idle             0.000 for all five kinds
``cycles``                                     every run        see Runs
============================================== ================ ================================

The latency is the largest count of cycles from the accepting edge to the
edge that launches the answer. The snoop interval is the mean number of
cycles between acceptances, and the recall interval the mean number of
cycles between lines on ``l2_rcl``. The full-load rates are served transfers
per cycle over each steady window, and the ``_ns`` figures bound the windows
that the power runs integrate over. The snoop-only and idle runs print the
same five rates over their windows (snoops, fills, evictions, victims and
recall lines), so that the own power check of the low-power level can hold
the work served equal in every window. The first window is the full-load point
and the second the recall point of *Gully-STAG specification*, section Full
load. The full-load figures are those of commit 53c9650, which changed the
offered traffic of the run (run ``mix1``). Its earlier window served 0.970
fills, 0.378 evictions and 0.223 recall lines at the same 0.250 snoops and
victims.

Readings of the specification
-----------------------------

Where *Gully-STAG interface* is silent or open, the bench takes the reading
below.

1. The open or closed state of a victim is sampled like a commit for rule 3
   of the snoop answer, except that its acceptance or completion at edge
   L-1 may or may not be seen. A completion at L-1 follows the line's
   transfer to L2, so either answer is safe.
2. A victim is open at edges V to D-1. A miss accepted at the edge of the
   completion may be marked or not.
3. After a replay the marking window restarts at the edge that accepts the
   replay. A victim open at that edge or later, up to the new fill, marks the
   miss. One accepted between the launch and the acceptance of the replay
   and closed before the acceptance may mark it or not.
4. A victim lookup takes place at some edge after its acceptance. A way
   whose entry changed after the acceptance may or may not be invalidated,
   and when it is, the recall flag must fit one of the values it held.
5. The error indication may stay at 00 or 11 until a later check of the
   same kind (a tag lookup, or a recall line) has passed cleanly, and for
   four cycles after that. RAIL_ERRORS is compared with the non-code cycles
   seen on the port.
6. A write to CTRL takes effect before its acknowledge reaches the
   requester. Snoops accepted after that see the new value.
7. INJECT is used by the next fill that is not cancelled. The tests never
   have two fills commit at one edge while a bit is set.
8. Readies and valid outputs are judged from the first ``clk`` edge after
   ``rst_n`` is asserted, and ``cfg_ack`` from the first ``clk_cfg`` edge after
   ``rst_cfg_n`` is asserted. An acknowledge may still rise up to four
   ``clk_cfg`` cycles after ``rst_n`` is asserted.
9. A write cut by ``rst_n`` may leave its register at the reset value or at
   the written value, since the specification completes the request after
   the sweep but also resets the register.
10. ``l2_err_rail`` is not judged during reset and the first eight cycles
    after ``rst_n`` is released.
11. A clean recall answer (dirty 0) carries no line, so its data and check
    pins are not checked and must raise no error.
12. Each lookup reads all eight tag macros once, and each dirty line is
    written once and read once in the recall buffer.
13. A cancelled miss whose line has no open victim is raised on
    ``l2_replay`` within 2,000 cycles, the limit the bench sets for any
    offered transfer.

Fills and evictions cannot be offered in the last sweep cycle after a reset,
because the tracker is empty and the L1s hold nothing, so R6 is covered by
snoops, victims and misses offered from the release on and by fills offered
in the first cycles after the sweep.

SRAM enables
------------

``tests/sram_enable/run.py`` builds the bench under a top
``sram_enable_tb`` that binds a counting probe into every instance of
``fakeram7_256x34``, ``fakeram7_64x256`` and ``fakeregfile_64x64``. It runs
the bench's own workloads and compares, at the end, each macro's enables with
the accesses that the port traffic implies:

* each tag macro is read once for every accepted snoop and victim,
* the tag macros' write counts, sorted, equal those of the eight sides and
  ways, each the number of committed fills, evictions and victim invalid
  writes that the reference model made there, plus 256 for every sweep,
* each data macro and the check-bit register file is written once for every
  dirty recall answer and read once for every line on ``l2_rcl``,
* no macro is enabled while ``scan_en`` is 1.

The write counts are matched as sorted lists because the ports do not tell
which instance holds which way. The last case adds one read enable to the
first tag macro at an idle clock edge, as a forced pin would, and must fail.

The bench runs at the period of the first clock of the design file
(``clk``), passed as ``+period_ns``, and is built at the design file's bench
timescale, which is 1ns/1ps unless the file names another. The grade thus
runs at 0.9375 ns with a precision of 1 fs, as its sign-off bench does. A
timescale whose unit is not 1 ns fails the test, because the bench takes its
delays in ns. Each design file is built in its own folder under
``build/sram_enable``, named after the folder that holds the file (``base``
for the project's own ``design.json``), so that the levels can be run in turn
without rebuilding. ``make sram-enable`` runs the three levels' design files.

========================================================= ========= ========= ========= ============
run                                                       expected  1.0       1.1       grade 8533
                                                                    1 ns      1 ns      0.9375 ns
========================================================= ========= ========= ========= ============
``+test=full_load``                                       pass      pass      pass      pass
``+test=errors``                                          pass      pass      pass      pass
``+test=recall_stream``                                   pass      pass      pass      pass
``+test=snoop_stream``                                    pass      pass      pass      pass
``+test=random +seed=1``                                  pass      pass      pass      pass
``+test=idle +scan_from=1500``                            pass      pass      pass      pass
``+test=random +seed=2 +scan_from=3000 +scan_only``       pass      pass      pass      pass
``+test=recall_stream +extra_enable=1200``                fail      fail      fail      fail
========================================================= ========= ========= ========= ============

At every level the failing case reports::

   SRAM ENABLE error: sram_enable_tb.bench.dut.u_tag_side_i.u_way_0.u_ram.enable_probe has 166 read enables for 165 reads

In the ``scan_only`` case ``scan_en`` is held at 1 for 400 cycles in mid-traffic,
where the bench itself fails because lookups are lost, so only the enables
are judged there. Nearly all of the test's time is the build, which on four
jobs takes about 50 s for release 1.0 and 165 s each for release 1.1 and the
grade. The eight runs of a level take about 2 s.

Results on the current RTL
--------------------------

=================== ========= ====================== =========================
run                 Verilator four-state simulator   random start state, both
                                                     simulators, seeds 1 and 2
=================== ========= ====================== =========================
full_load           pass      pass                   pass
snoop_only          pass      pass                   pass
idle                pass      pass                   pass
snoop_latency       pass      pass                   pass
snoop_stream        pass      pass                   pass
recall_stream       pass      pass                   pass
races               pass      pass                   pass
errors              pass      pass                   pass
register            pass      pass                   pass
resets              pass      pass                   pass
random +seed=1      pass      pass                   pass
random +seed=2      pass      pass                   pass
=================== ========= ====================== =========================

The sign-off check of the design and the bench passed with these runs. The
four-state and random-start columns were taken before the bench gained the
lookups of queued writes, the parked readies and the first accesses after a
reset, and were not repeated.

Mutation survivors
------------------

The sign-off mutant check of run ``release2`` left five survivors (3, 22,
28, 90 and 92) with a score of 27 of 30 in all modules and 18 of 20 in
control logic. Mutant 16 of the earlier draw is kept in the table because it
had no test either. Each was applied by hand to a copy of the RTL and all
twelve runs were repeated on it. The real RTL passes every run. With the
bench of this revision, ``make bench`` draws the same mutants and scores 28
of 30 in all modules and 20 of 20 in control logic. Survivors 3 and 22 are
left. The bars pass with them, so the list of open items (``tb/pending``) does not list them,
and the README names 22 as a weakness.

====== ========================================= ========================================= ===============================
mutant change                                    effect at the ports                       caught by
====== ========================================= ========================================= ===============================
3      the dirty flag of write queue slot 0 of   none, because no fill is ever queued in   none
       the L1D tag side's bypass is read from    slot 0 (proved)
       slot 4
16     first stage of the register port reset    the port samples ``cfg_req`` at the fifth resets, first read after
       synchronizer stuck at 1 (earlier draw)    ``clk_cfg`` edge after the release        ``rst_cfg_n``
22     the tracking flag of a victim entry       none                                      none
       stays set after the entry closes
28     the state term of the queued compare of   a fill waiting in slot 5 of the L1I tag   races, lookups of queued writes
       slot 5 stuck at 0 in the L1I tag side     side is not seen by a snoop accepted at
                                                 its commit edge
90     ``wake_fill_i`` stuck at 1                the tag and tracker clocks never stop, so idle, snoop_latency, resets
                                                 the miss, fill and eviction readies stay  (parked readies)
                                                 high in a parked block
92     the tracker's gate enable stuck at 1      the tracker clock never stops, so the     idle, snoop_latency, resets
                                                 miss readies stay high in a parked block  (parked readies)
====== ========================================= ========================================= ===============================

The failing lines on each caught mutant are these (the first of each run):

* 28, races: ``snoop 757 of line 234568ce95 (set 149) accepted at edge 1195
  answered miss, expected hit``. The same term dropped (stuck at 1) in the
  L1D tag side fails races with ``snoop 0 of line 0000000035 (set 53)
  accepted at edge 3747 answered hit, expected miss``, which the bench could
  not see before because no line of tag 0 was ever snooped.
* 90, idle: ``l1_i_miss_ready high in a parked block`` at edge 993, and the
  same in snoop_latency (edge 695) and resets (edge 10989).
* 92, idle: ``l1_i_miss_ready high in a parked block`` at edge 993, and the
  same in snoop_latency (edge 708) and resets (edge 11954).
* 16, resets: ``read raised at clk_cfg edge 1 after the release of rst_cfg_n
  acknowledged at edge 8, expected 9 at the earliest``, on the patched RTL
  with the bench of release 1.2.1 at 1.0 ns and at 937.5 ps alike (edge 2
  with the bench of release 1.0).

The parked-ready rule and the first edges after each reset are stated in
*Gully-STAG interface* (sections Idle and wake-up, and Resets), from the
clock gating and reset sections of the specification.

Mutant 3 changes no output, and this is proved. A fill takes the highest
free slot of the six, and an eviction the lowest. A fill or eviction ready
is raised only while at most four slots, counting the writes in the two
stages ahead of the queue and the transfers of that cycle, are claimed. When
a fill reaches the queue, at most four other slots are therefore taken,
apart from an eviction queued at the same edge, which takes the lower free
slot. The fill always finds a free slot above slot 0, which only ever holds
evictions, whose word is invalid and matches no lookup.

The pytest ``test_queue_slot_proof`` proves two properties of both tag sides
by k-induction with SymbiYosys on the whole ``gully_stag``: no fill is ever
taken into slot 0, and a valid slot 0 always holds a word of state I. The
second makes the term that the mutant changes 0 in both designs, so the
bypass dirty flag is the same at every lookup. The proof runs four cycles of
reset and then leaves every input free, ``rst_n`` included, apart from
``scan_en`` and ``test_mode``, which are held at 0. It assumes no rule of
*Gully-STAG interface*. The tag, data and check macros and the register port
are black boxes whose outputs are free at every edge, so the proof covers
more behaviour than the design has. Each unit clock gate is replaced by a
clock enable from its gate enable register, which is the value the gate
latch passes to the edge. The base case and the inductive step both pass at
a depth of 12 cycles, so the properties hold at every cycle after reset, the
sweep included. The test takes about 35 seconds on two cores at commit
4f1b28c.

The proof was seen to fail on a scratch copy of the RTL in which the write
room compare allows one more claimed slot (``FILL_SLOTS - 1 - taken``). The
inductive step fails on the first property after 48 seconds, and the base
case passes because 12 cycles do not reach the end of the sweep. A bounded
check of that copy from reset to cycle 290 was stopped after 15 minutes
without a result, so no trace from reset was obtained for it.

The same properties also pass on one tag side alone, with free inputs, the
readies registered from the write room and the fill valid one edge after
the fill transfer, as the top builds them (142 seconds). The earlier attempt
on the L1D tag side, whose trace did not reach slot 0 on the RTL, therefore
allowed some behaviour of its inputs that this model does not, or checked a
different property. Its model was not kept, so which is not known. The probe
that counted queued fills by slot over eight runs, and found none in slots 0
and 1, is not kept either. Slot 1 is not covered by the proof, and the
inductive step for it fails, which may come from an unreachable start state.

Mutant 22 sets the tracking flag of a closing entry instead of clearing
it. The flag only lets fills and evictions set the entry's drop mask, and
the mask is read only while the entry has invalidations pending. Those come
from the lookup result of the entry's next victim, and the lookup before it
clears the mask and sets the flag in both designs. A bounded check of the
victim engine against this mutant, with the tag arbiter's lookup pipeline in
front of both, found no output difference in the first 18 cycles from a
start of zeros. The unbounded proof of release 1.5.1 holds only under an
assumed lookup order whose own proof has not closed (section Proofs about
the survivors), so the mutant is undecided and stays a survivor.

Proofs about the survivors
--------------------------

The survivors of the victim engine were taken to SymbiYosys with the setup
of the slot 0 proof: the whole ``gully_stag``, four cycles of reset and then
every input free apart from ``scan_en`` and ``test_mode``, the macros and the
register port as black boxes, and each unit clock gate replaced by a clock
enable from its gate enable register. The checkers are bound into the top
(``tests/formal/victim_tracking_check.sv``, ``bank_reload_check.sv``). A
proof counts only when the base case and the inductive step both pass.

========= ========================================== ======================== ========
mutant    property                                   result                   time
========= ========================================== ======================== ========
22 (1.0)  the mutant's drop mask equals the design's proved by k-induction at 28 s
          for every entry with invalidations pending depth 4, given the
                                                     lookup order
22 (1.1)  as for 1.0, on the 1.1 copy                as for 1.0               23 s
22        the lookup order of the victim entries     undecided                stopped
96, 97    a bank changes without its load only at    proved by k-induction at 32 s
          the first edge of a reset, and the next    depth 8
          edge loads zero into it
96, 97    a bank never changes without its load      false at the first edge
                                                     of a reset
2 (low-   slot 0 never takes a fill                  proved by k-induction    about
power)                                                                        60 s
========= ========================================== ======================== ========

The times are those of pytest (``tests/test_victim_engine_proofs.py`` and
``tests/test_queue_slot_proof.py``) on two cores, with the patching and
preparation of the RTL included.

The lookup order states that every queued, head or read entry is open, not
looked up and held in exactly one of these places, that a result arrives
only for an open, tracked entry that is not looked up, that a closed entry
has no flag, pending mask or lookup, and that the open count, the queue
count and the queue pointers agree. ``make proof-lookup-order`` asserts it.
Its base case passes at depth 4, but the inductive step did not finish in
any of these attempts, each stopped without a result: the SMT engine with
yices at depths 4, 6 and 8 with the mask property (8 to 15 minutes), the
same at depth 4 on the order alone (23 minutes), PDR on the order alone (25
minutes, still at frame 27) and with the mask property (9 minutes), and the
order with a count of each entry's places in place of the pairwise
distinctness of the queue slots (depths 2 and 4, 15 minutes each). Without
that distinctness the step fails in seconds. A later attempt in a scratch
folder, which the repository does not keep, cut the model to the victim
engine and the tag arbiter with free inputs and free invalidation state, and
proved the order in three layers (counts, then each entry's place tracked
by ghost bits, then the order itself), each by k-induction with only the
earlier layers assumed (about 17 minutes in all). It passed only with a
memory preparation that keeps the queue's read register apart. With the
preparation of the other proofs, which merges ``head_index`` into the queue
memory's read port, the second layer's step failed at once, and the cause
was not found. That proof is therefore not counted. The mask property was seen to
fail on a checker whose mutant keeps its mask at the lookup read, a change
that does alter the drop decision: the inductive step fails after 11
seconds, on a state that meets every assumed rule of the lookup order.

For 96 and 97, the banks of the low-power copy load their value masked by
``rst_n`` and take the reset seen at the previous edge in their load. At the
first edge of a reset a bank with no event therefore keeps its value in the
design and clears in the mutant, and the step of the invariant that no bank
changes without its load fails there, on ``open_q`` and ``looked_q`` of entry
13. What is proved is that such an edge is always the first of a reset and
that the next edge loads zero in both designs. The proof was seen to fail on
a copy whose ``queue_load`` lacks the reset term. State loaded in the cycle
of difference is not reset: with 96, ``head_index`` and ``head_line`` can
differ, and with 97 entry 13 can close at the second reset edge in one
design only. This was reasoned from the RTL.

Both mutants were then simulated against the low-power copy with a scratch
harness that the repository does not keep: a module bound into
``gully_stag`` recorded all 39 output ports at every ``clk`` edge in Verilator,
for the twelve bench runs and the resets run with seeds 2 to 40, on the
design and on each mutant edited into the RTL by hand. No output differed
at any of the 851,461 edges of each copy, and the bench passed on both
mutants in every run. Inside the engine the mutated bank differed only
between the first and second edge of a reset (136 edges for 96, 35 for 97),
and with 96 ``head_index`` and ``head_line`` then differed until the head's
next load, always while ``head_valid`` was low on both copies. The twelve
bench runs never had entry 13 open at a reset, so only the extra resets runs
exercised 97, and no run made entry 13 close at the second edge of a reset
in one copy only, the case that could change ``l2_vic_done_id`` and
``l2_vic_done_dirty`` while their valid is low. The mutants stay survivors.

Not checked
-----------

* The mixed capture of S6 and other effects of asynchronous reset edges,
  which need timing and are left to the clock-domain crossing check.
* The scan chains and ``scan_out``, which the bench holds at 0, and
  ``test_mode``.
* Which way each tag macro holds, since the SRAM test matches write counts
  only as a sorted list.
* The two-rail checker cells seeing all four code inputs, and a stuck rail
  inside the checker, which need access inside the design.
* The latency bound of five cycles under victim and fill traffic, where the
  specification gives none. Those runs check only that every snoop is
  answered.
* Error windows for parity faults that an injected fill creates while a
  lookup of the same set is in flight. The tests never overlap the two.
* REPLAY_ENTRIES other than 32. The bench takes the value of the
  specification.
* Runs other than idle from a start state that is not all zeros, and a
  register request held high through the first ``clk_cfg`` edge of the
  power-on reset.
* A register port reset asserted again before the third ``clk_cfg`` edge
  after its release. The resets run asserts ``rst_cfg_n`` once per case, so
  the rule of *Gully-STAG interface*, section Resets, for two resets that
  act as one is not run by the bench.

Own sign-off checks
-------------------

Two scripts cover targets that the sign-off command does not measure: the
four-state reset simulation and the power ratios. Each exits with 0 only when
its target is met, with 1 when it is missed and with 2 when it cannot run or
cannot read one of its inputs. Both run on the published block after the
sign-off command::

   python3 scripts/reset_xsim.py --def build/gully_stag/final.def
   python3 scripts/power_ratios.py --def build/gully_stag/final.def

Their work folders are ``build/ownchecks/reset_xsim`` and
``build/ownchecks/power``.

Reset simulation
~~~~~~~~~~~~~~~~

``scripts/reset_xsim.py`` runs the testbench ``tests/reset_xsim/reset_xsim_tb.sv``
in the simulator in four states, on the RTL of ``design.json`` and, with
``--netlist`` or ``--def``, on a netlist with the kit's cell models. Every
register, latch and memory starts unknown. Both resets are asserted at time 0
and released at 20 ns, their minimum length of *Gully-STAG interface*,
section Resets (20 ``clk`` cycles and four ``clk_cfg`` cycles). ``clk`` runs
at the period of the design file's ``clk`` entry (``+clk_period_ns``), so
the grade is simulated at 937.5 ps, and ``clk_cfg`` at 5 ns. Every file is
simulated at the bench timescale of the design file (1ns/1ps unless it names
another), so the grade runs at 1 fs and its half periods of 468.75 ps are
exact. A timescale whose unit is not 1 ns or whose precision is coarser than
1 ps ends the script with 2. Every input
is driven to a constant. Valid inputs are low, and so are the readies of the
invalidation, ``l2_rcl`` and ``l2_replay`` channels, so that a valid output
without a reset cannot be drained. After the 256-cycle sweep and 20 more
cycles, one snoop, one victim without a hit and one read of STATUS are sent,
so that the payloads are seen while their valids are high. A transfer that is
not accepted or answered within 60 ``clk`` cycles (40 ``clk_cfg`` cycles for
the register port) fails the run.

The outputs are sampled at every falling edge of ``clk``. Those on ``clk`` are
judged from the first ``clk`` edge after the main reset synchronizer has
released (the third edge after ``rst_n`` rises) to the end, and ``cfg_ack`` and
``cfg_rdata`` from the first ``clk_cfg`` edge after the register port's
synchronizer has released.

======================================================== ===========================
output                                                   must be 0 or 1
======================================================== ===========================
every ready and valid output, ``l1_i_fill_cancel``,      in every sample
``l1_d_fill_cancel``, ``l2_err_rail``, ``cfg_ack``
``snp_rsp_status``, ``snp_rsp_id``, ``l1_s_inv_addr``,   while its valid is high
``l1_s_inv_way``, ``l1_s_inv_tag``,
``l1_d_inv_recall``, ``l2_vic_done_id``,
``l2_vic_done_dirty``, ``l2_rcl_id``,
``l2_rcl_data``, ``l2_rcl_check``,
``l2_rcl_uncorrectable``, ``l2_replay_addr``,
``l2_replay_id``, ``l2_replay_side``
``cfg_rdata``                                            while ``cfg_ack`` is high
======================================================== ===========================

Each design runs twice. The first run starts from unknown values alone. The
second also shuts every ``stag_clock_gate`` at power-up (the six unit gates,
and ``u_gate_sweep`` at the low-power level), the case of finding R9 in
*Gully-STAG design review*. The latch input of each gate's ``u_icg`` is
forced to be 1 only while its enable is a known 1, so a gate opens only when
the reset path opens it. In the RTL the testbench binds the force to every
instance of ``stag_clock_gate``; for a netlist the script writes the force
lines of every ``*.u_icg`` cell into ``clock_gates.svh``. The script requires
the six unit gates by name and reports how many other gates it found. Without this an unknown enable gives an unknown
gated clock, and in the RTL the edges of that clock reset the unit's
registers, which would hide an enable that lacks the reset term. For each
unknown output the script lists the number of unknown samples, the first one,
and how many fell while the output's valid was high.

The first results, on the RTL of commit dd305f3 and the published block of
run route10 (variant ``route10_eco``), judged the five transfer flags
(``l1_d_inv_recall``, ``l2_vic_done_dirty``, ``l2_rcl_uncorrectable``,
``l2_replay_side``, ``snp_rsp_status``) in every sample:

=========== ================= ======= ================================================
design      start             verdict unknown outputs
=========== ================= ======= ================================================
RTL         unknown           fail    ``l1_d_inv_recall``, ``l2_vic_done_dirty``,
                                      ``l2_rcl_uncorrectable``, ``l2_replay_side``,
                                      ``snp_rsp_status``
RTL         unit gates shut   fail    the same five
netlist     unknown           fail    the same five, ``cfg_ack`` from the first request
                                      (292 ns), one ``snp_rsp_status`` with its valid
                                      high, the read never acknowledged
netlist     unit gates shut   fail    the same five, ``cfg_ack`` from 292 ns, the read
                                      never acknowledged
=========== ================= ======= ================================================

The five flags are loaded with their transfer and have no reset, so each stays
unknown until its first transfer. None of them is unknown while its valid is
high. The synthesized netlist ``build/gully_stag/synth.v`` gives the same
result as the routed one.

The register port's state machine (``state`` and ``req_flag`` of
``stag_cfg_port``) has no reset. In the RTL the default branch of its case
statement takes an unknown state to WAIT, but the netlist's gates keep it
unknown, so ``cfg_ack`` turns unknown as soon as ``cfg_req`` rises. From the
unknown start the request also reaches the ``clk`` domain as an unknown
access, which makes CTRL unknown, and the snoop answered after it has an
unknown status. Every encoding of the state reaches IDLE while the port is
held in reset, so the fault lies in what the four-state simulation can show,
not in the port's function. This was read from the RTL and was not
simulated.

Two changes followed. The five flags are fields of a transfer, like its ID,
and *Gully-STAG interface* gives them no meaning while the valid is low, so
the testbench now judges them only while their valid is high. The register
port's state machine now enters its flush state in the port reset (commit
2538f8b), which settles an unknown request flag because the ``clk`` side is
in reset at power-up. On the RTL of that commit and on the routed block of
run ``release2`` all four runs pass.

The check was shown to fail on bad inputs. Each input below is a copy of the
RTL in the build folder, synthesized with the project's synthesis settings
(not placed). The first copy resets the five flags and the state machine
(``state`` to IDLE, ``req_flag`` to 0 while ``rst_cfg_n`` is low), and the
other two start from it.

======================================= ============ ============ ============ ============
copy of the RTL                         RTL,         RTL, gates   netlist,     netlist,
                                        unknown      shut         unknown      gates shut
======================================= ============ ============ ============ ============
flags and state machine reset           pass         pass         pass         pass
the same without the reset of           fail         fail         fail         fail
``l2_replay_valid``
the same without ``reset_hold`` in the  pass         fail         fail         fail
snoop unit's gate enable (R9)
======================================= ============ ============ ============ ============

Without its reset ``l2_replay_valid`` is unknown from the first judged sample
(23 ns), and the L1 miss readies turn unknown after the sweep. Without
``reset_hold`` the snoop unit's gate is never opened in reset, and
``snp_rsp_valid``, ``snp_rsp_status`` and later ``snp_req_ready`` stay unknown.
The RTL from an unknown start passes that copy, because the edges of the
unknown gated clock reset the unit, which is why the shut gates are a case of
their own. In the netlist the cell models do not clear a flop on an unknown
clock edge, so both cases fail. The testbench holds the output readies low
because, with a ready high, synthesis simplifies
``valid & ~(valid & ready)`` and the netlist then clears an unreset valid by
itself, which the RTL does not.

Both runs also check the tag macros. At time 0 every entry of the eight
``fakeram7_256x34`` instances must be unknown, so that a zero start cannot
hide a missed write, and 276 cycles after the reset's release every one of
the 2,048 entries must read invalid with tag 0 and good parity (state I is
00 in bits 31:30, and bits 32 and 33 are the even parity of bits 14:0 and
31:15). The arrays are read by hierarchical reference, and each macro
instance counts itself through a bound probe, so the run fails unless it
finds exactly eight. A patch that makes the sweep write set 0 in all of its
cycles (``tests/faults/xsim/sweep_stuck.patch``, run by ``make
reset-xsim-faults``) leaves 2,040 entries unknown and fails both runs, and
so does the low-power level's planted fault, which drops the sweep term from
``u_gate_sweep`` (2,024 entries).

The RTL runs take under a second and the netlist runs a few seconds each.
On the published blocks of release 1.0 and 1.1 at 1 ps and of the grade at
1 fs all four runs pass, in about 3 s per level including the netlist's
export. The grade's netlist is judged from 22.031 ns, the 24th ``clk`` edge
at 468.75 ps half periods.

Power ratios
~~~~~~~~~~~~

``scripts/power_ratios.py`` measures the standard-cell power of the final
netlist at the typical corner over the windows of the bench runs
``+test=full_load``, ``+test=idle`` and ``+test=snoop_only``, which their
FIGURE lines bound (``full_load_start_ns`` to ``full_load_end_ns`` and
likewise). It reports the ratios of idle and snoop-only power to full-load
power against the specification's limits of 15% and 35%.

The router reads the routed DEF, replaces the ``/`` in flattened names with
``.`` so that every instance can be matched to the dump, writes the netlist
without the cells that have no signal pins, and extracts its parasitics with
the kit's extraction rules, which hold one model that sign-off also uses at
the typical corner. Each bench run then simulates that netlist with the kit's
cell models and the macro models in ``models/``, in zero delay and from a
start of zeros. The whole run must end with ``BENCH PASS``, and its FIGURE
lines give the window. The same run is repeated with a dump of every signal,
stopped at the window's end, and the dump is cut to the window. Power is
reported from the typical Liberty files of the cell flavours in the netlist
(LVT and SLVT) and of the macros, the netlist, the SDC of mode ``func``, the
parasitics and the window's dump, read under the scope ``gully_stag_tb/dut``.
Standard-cell power is the sum of the sequential, combinational and clock
groups, so the macros are left out.

The bench runs at the period of the ``clk`` entry in the design file
(``--design``), passed as ``+period_ns``. The SDC (``--sdc``, by default the
first flow SDC of the design file) must create ``clk`` with that period in
ps. A design file without exactly one ``clk`` entry with a positive period,
or an SDC that disagrees with it, ends the script with 2 before any run.
The power report takes its period in the same way and the IR maps check it
against their own design file.

Both scripts also simulate at the bench timescale of the design file
(1ns/1ps unless it names another), so the grade runs at 1 fs. At 1 ps the
grade's half period of 468.75 ps was rounded to 469 ps, and ``clk_cfg`` edges
then met ``clk`` edges within about a microsecond, which the bench fails::

    BENCH FAIL at 1087.612 ns (edge 1159): bench error: edges of clk and clk_cfg met at 1087.612 ns

The stop, the dump and the status of a run count in the precision, so at
1 fs the window is cut in fs. A dump that counts in neither ps nor fs, or a
timescale whose unit is not 1 ns or whose precision is coarser than 1 ps,
ends the script with 2.

``--window NAME`` measures a further window of the full-load run, bounded by
its FIGURE lines ``NAME_start_ns`` and ``NAME_end_ns``, and prints its
standard-cell, macro and total power beside the others. The ratios stay on
the first window, the full-load point of the specification. A window that the
run does not print ends the script with 2.

The script fails when fewer than 99% of the pins take their activity from the
dump, when any driver is partly without parasitics, or when a net with a load
has none. Only nets that drive nothing (the unused carry outputs of full
adders) may go without parasitics. ``--netlist`` and ``--spef`` take a netlist
and its parasitics in place of the DEF.

Results on the published block of run route10 (variant ``route10_eco``), 4
threads, 2 min 45 s:

============ =================== ============= =========== ======== ======== ===== =======
run          window (ns)         standard      of which    macros   ratio    limit verdict
                                 cells (mW)    clock (mW)  (mW)
============ =================== ============= =========== ======== ======== ===== =======
full_load    1531.0 to 5531.0    16.286        7.272       33.928
idle         958.0 to 3358.0     0.450         0.321       1.418    2.76%    15%   pass
snoop_only   958.0 to 3358.0     2.269         1.300       23.018   13.93%   35%   pass
============ =================== ============= =========== ======== ======== ===== =======

On the routed block of run ``release2`` (RTL of commit 2538f8b), in
``make signoff``: full load 16.156 mW, idle 0.503 mW (3.12%), snoop-only
2.480 mW (15.35%), both within their limits, every pin annotated.

Both full-load windows were measured with ``--window full_load_recall`` on the
routed block of run ``mix1`` (``make flow-all FLOW_VARIANT=mix`` at commit
bb237e7, published from ``mix_eco``), with the script of commit da040d0 and
the testbench of commit 53c9650, 4 threads, 7 min 4 s:

================= ================= ========= ========= ======== ======== ========
window            ns                standard  of which  macros   total    ratio
                                    cells     clock     (mW)     (mW)
                                    (mW)      (mW)
================= ================= ========= ========= ======== ======== ========
full_load         1547.0 to 5547.0  16.443    7.407     34.045   50.487
full_load_recall  6747.0 to 7947.0  17.348    7.534     34.154   51.503
idle              958.0 to 3358.0   0.503     0.379     1.418    1.921    3.06%
snoop_only        958.0 to 3358.0   2.480     1.522     23.017   25.497   15.08%
================= ================= ========= ========= ======== ======== ========

The earlier window of the run (testbench of commit bb237e7) gave 16.156 mW of
standard cells (7.301 mW clock), 33.928 mW of macros and 50.084 mW in all on
the same block, from 1531.0 to 5531.0 ns. The recall window draws 0.905 mW
more in standard cells than the first window and 1.016 mW more in all, so
it sets the IR figure. The macro power rests on the kit's
typical-only views and is an estimate, and sign-off adds 1.31 mW to each
64x256 on top of it (53.1 and 54.1 mW in all). The served rates of the
netlist runs were those of the Figures table within 0.01. The script was
seen to exit with 2 on a window name that the run does not print
(``--window full_load_nothing``).

On the routed block of the release run ``release1.0`` (commit 2abda9a), in
``make signoff``: full load 16.847 mW of standard cells, recall window
17.797 mW, idle 0.492 mW (2.92% of full load) and snoop-only 2.518 mW
(14.95%), every pin annotated. The sign-off command read 54.26 mW over the
recall window, macros included.

Every pin took its activity from the dump. The windows differ by some tens of
ns from those of the Figures table, which come from runs in another
simulator. The same script with OpenROAD in place of the router, for the
netlist, the extraction and the power report, gave 15.956, 0.448 and
2.222 mW, and ratios of 2.81% and 13.92%.

With the bench of release 1.2.1 and each design file's timescale, on the
published blocks:

======= ========= ============ ============ ============ =========== ==========
level   timescale full load    idle         snoop-only   recall      time
                  (mW)         (mW)         (mW)         window (mW)
======= ========= ============ ============ ============ =========== ==========
1.0     1ns/1ps   16.847       0.492        2.518        17.797      8 min 51 s
                               (2.92%)      (14.95%)
1.0     1ns/1fs   16.847       0.492        2.518        17.797      8 min 36 s
                               (2.92%)      (14.95%)
grade   1ns/1fs   17.753       0.507        2.505                    3 min 12 s
                               (2.85%)      (14.11%)
======= ========= ============ ============ ============ =========== ==========

The figures are standard-cell power, every pin annotated. The grade ran on
4 threads. The two runs of release 1.0 also measured the recall window
(``--window full_load_recall``) and ran side by side on 4 and 2 threads.
Release 1.0 gives the figures of
``release1.0`` above to the last digit, and at 1 fs, set in a copy of its
design file, the same figures again, so the power step reads a dump in fs as
it reads one in ps. The grade's windows are 1452.2 to 5202.2 ns at full load
and 900.0 to 3150.0 ns for idle and snoop-only. Release 1.1 was not run
again. The power report of the grade, made in the same way at 1 fs, gives
the same three figures and 18.952 mW of standard cells over the recall
window (6327.2 to 7452.2 ns), in 6 min 58 s. The drop maps read it and give
1.54% of the supply on VDD at 1.25 times full-load power and 1.23% at
full-load power.

To show a miss, the test enables of the six unit gates were tied to 1 in a
copy of the netlist, which keeps every unit clock running, and the script was
run on it with the block's parasitics. Full load then gave 16.401 mW, idle
6.057 mW (36.93%) and snoop-only 6.885 mW (41.98%), and the script exited
with 1.

That no SRAM is enabled in a cycle without an access, the third power rule of
the specification, is checked by the SRAM enable test above and is not
repeated here.

Not checked by these scripts:

* Glitches, since the activity comes from a zero-delay simulation.
* Power at other corners, and an extraction other than the kit's one model.
* Each reset alone, other release phases against the clocks, and resets
  after traffic, which the bench's resets run covers from a known state.
* ``scan_out``, ``scan_en`` and ``test_mode``, which are held at 0.
* Unknown values that a four-state RTL simulation does not show because
  ``if`` and ``case`` take an unknown condition as one known branch. The
  netlist runs are the stronger check.
