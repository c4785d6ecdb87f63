Gully-STAG design review
========================

Before design work, the plan of the block was given with the requirements to
reviewers who had no part in it. They worked concrete cases through it and
reported only the faults they could show with a failing case. Their findings
are R1 to R12. A second review of the same plan added the cases S1 to S6.
Each of these held against the plan and is fixed by the decisions recorded in
*Gully-STAG specification*, section Changes since the reviewed plan.

The last column names the runs that cover each finding. Bench runs are named
by their plusargs, as listed in *Gully-STAG verification*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Writes had priority, and a lookup needs all eight arrays. With L1I
       refilling in even cycles and L1D in odd cycles, within the allowed
       rates, no cycle had all arrays free, so snoops and victims waited
       without bound.
     - serious
     - Writes batched into write cycles on both sides, lookups and write
       cycles alternating, snoop and victim queues sharing lookups round
       robin, ready on fill and eviction, a refill carrying its replaced
       line. Full load defined as an offered load, served rates printed.
     - ``+test=full_load`` (bounded wait), *Gully-STAG protocol models*
       (write-queue bound, no starvation)
   * - R2
     - An invalidation carried only set and way. L1D evicted the victim's
       line and refilled the way before the invalidation went out, so the
       L1 dropped the new line and returned its data under the old victim.
     - serious
     - The invalidation carries the line address and the L1 acts only on a
       tag match. An open victim drops its shadow write when a later fill or
       eviction hits its set and way.
     - ``+test=races``, *Gully-STAG protocol models*
   * - R3
     - The fill is registered at the pins and the cancel is registered, so
       the cancel reached the pins a cycle later than stated, and an L1
       built to the table kept a cancelled fill.
     - serious
     - Cancel defined in the second cycle after acceptance, one-cycle check
       from the fill's input register to the cancel register, shadow write
       held for the verdict.
     - ``+test=races``, ``+test=random`` (cancel cycle on each fill), fill
       check in placed timing
   * - R4
     - Misses were compared with a victim only when the victim arrived. An
       L1I miss accepted while a victim of its line was open, and filled
       after the victim closed, was never cancelled.
     - serious
     - Each accepted miss is compared with all open victims, a victim
       accepted in the same cycle included, and marked for replay.
     - ``+test=races``, *Gully-STAG protocol models*
   * - R5
     - With no E state in the copy, a silent store to an E line left the
       snoop answering hit while L1D held modified data.
     - serious
     - States I, S, E and M. The answer is dirty for E or M, and a recall
       may return no data.
     - ``+test=random`` (lines granted E, then snooped)
   * - R6
     - Fill and eviction had no ready, so during reset and the sweep they
       were either lost or taken by logic in reset.
     - serious
     - Fill and eviction are valid/ready, all readies are low through reset
       and sweep, and ``rst_n`` comes with the L1s' reset.
     - ``+test=resets`` (fill in the last sweep cycle and the first after
       it, snoop in the first cycle after reset)
   * - R7
     - The ``clk`` side acted on a request that ``rst_cfg_n`` had not
       cleared, an untimed reset edge could launch a request with partly
       reset address bits, and an acknowledge in flight could reach
       ``cfg_ack`` during a ``clk`` reset.
     - serious
     - The port was rebuilt so that no reset crosses between the domains
       (see S6). A request once launched completes once, and held fields
       stay stable until the other side has answered.
     - ``+test=register``, ``+test=resets`` (each reset at its minimum
       length in each cycle of a transfer)
   * - R8
     - Two even-parity groups with one result inverted gave 01 for every
       good entry, so no checker cell saw another code input and a stuck
       tree stayed hidden. SEC-DED flags were merged single-rail.
     - serious
     - Each parity group is split into halves that give data-dependent
       pairs, and the SEC-DED check bits enter the same two-rail tree as
       pairs, as in the Schreiber Jansch thesis cited in the specification
       (sections II.2.1 and II.2.2). Checker hierarchy kept
       through synthesis.
     - ``+test=errors`` (injection per group and per word), coverage of
       the code inputs of each two-rail cell, a stuck rail as a project
       fault
   * - R9
     - Logic resets synchronously behind unit gates that open only on
       traffic, so a reset while parked clocked no gated flop, the sweep
       never ran and the injection bits kept their power-up values.
     - serious
     - The gate enables include the stretched synchronized reset and the
       sweep, and the minimum ``rst_n`` length is derived from that path.
     - four-state reset simulation from X with all gates closed,
       ``+test=resets`` (reset while parked)
   * - R10
     - A parked unit's gate had to open from the pin in the same cycle,
       with 375 ps left against 405 to 480 ps of insertion, wire and logic.
       Opening from the valid flop instead lost the first snoop.
     - serious
     - Readies are low while the gate is closed, a valid input wakes the
       unit, and the latency counts from acceptance.
     - ``+test=idle``, ``+test=snoop_latency`` (snoop to a parked block),
       gate enables in placed timing
   * - R11
     - The bump map put VDD and VSS each on its own 50 um lattice, twice as
       dense as one array, with one pad row partly off the die. The array
       as required gives four bumps a rail and about 4% drop at 1.25 times
       full load with the planned straps.
     - serious
     - One 50 um array centred on the die, VDD and VSS alternating, pads
       wholly inside. The macro power that sign-off counts is derived in
       the specification.
     - IR run at full load with that bump array on the routed design
       (first full pass)
   * - R12
     - The planned 118 x 178 um core is 51% utilization, not 54%. At 54%
       (115 x 173 um) the tag cluster overlapped the recall column and its
       channel by 4.8 um, and the hold cells of about 1,000 macro inputs
       were not counted.
     - serious
     - Tag cluster flush with the west and north edges, recall column flush
       with the east and south, fit condition stated. Hold at the macro
       inputs by clock offset or counted delay cells.
     - first synthesis (sets the outline), floorplan target script
   * - S1
     - A snoop arriving while an L1D recall was open read the already
       invalidated shadow entry and answered miss, although the modified
       data was still in L1D or in the SEC-DED stages.
     - serious
     - Snoops compare with the open victims and answer dirty while a victim
       of the line has sent or will send an invalidation with recall, until
       its completion.
     - ``+test=races`` (snoop in each cycle between invalidation and
       completion), *Gully-STAG protocol models*
   * - S2
     - A victim lookup read the array before a queued refill of the same
       way was written, hit the old line and queued an invalid write behind
       the refill, so the shadow lost a line that L1D held.
     - serious
     - The in-flight write bypass serves victim lookups as well as snoops.
     - ``+test=races`` (refill queued at the victim's read edge),
       *Gully-STAG protocol models*
   * - S3
     - A victim closed once its dirty line was in the buffer, so a replayed
       miss of the line could reach L2 ahead of the data and be served from
       stale memory.
     - serious
     - The victim closes after its line has been accepted on ``l2_rcl``,
       and the replay waits for the close.
     - ``+test=races`` (``l2_rcl_ready`` held low), ``+test=recall_stream``,
       *Gully-STAG protocol models*
   * - S4
     - A parity error in the way that held the victim's line hid the hit,
       so L1D kept a line that L2 had dropped. Taking the error as a hit
       instead could erase the entry of another line.
     - serious
     - Every way with a parity error gets an invalidation, with recall on
       L1D, and keeps its shadow entry.
     - ``+test=errors`` (parity errors under victim lookups),
       *Gully-STAG protocol models*
   * - S5
     - A fill into victim A's set and way was cancelled because it matched
       victim B, yet A still dropped its shadow write, leaving A valid in E
       or M after it had left the L1.
     - serious
     - A victim drops its write only for a committed fill or eviction
       committed after its lookup and before the edge that accepts its
       invalidation. Its invalid write goes ahead of the commits of that
       edge (see P1).
     - ``+test=races`` (two victims in one set with a crossing fill),
       *Gully-STAG protocol models*
   * - S6
     - ``rst_cfg_n`` asserted just before the ``clk`` edge that captures a
       write could clear the capture flops at different times and write a
       register that was not requested. Zero-delay simulation and the
       untimed path both miss it.
     - serious
     - No reset crosses between the domains as a reset. The ``clk_cfg``
       side holds its request flag and fields until the ``clk`` side has
       answered or is seen in reset, and the reset lengths include that
       time.
     - ``+test=register``, ``+test=resets`` (from a random start state),
       sign-off's clock-domain crossing check

   * - P1
     - The pipeline model showed that an invalidation, once raised, cannot
       be held back for a fill awaiting its verdict. With the victim's write
       queued last, a fill committed at the edge that accepted the
       invalidation was overwritten, and the entry ended invalid while the
       L1 installed the new line.
     - serious
     - The victim's invalid write enters the queue ahead of the commits of
       the edge that accepts its invalidation.
     - ``+test=races``, *Gully-STAG protocol models*
   * - P2
     - The pipeline model showed that a way replaced in a lookup by a queued
       fill was still checked with the array's old parity. An upset in the
       old word made a victim recall a line and skip its write, and an
       injected error in a queued fill was not seen by snoops.
     - serious
     - Queued words carry their parity bits, and a bypassed way is checked
       with them.
     - ``+test=errors``, *Gully-STAG protocol models*
   * - P3
     - The pipeline model and the testbench showed a replay launched one
       edge after a new victim of the same line was accepted, while that
       victim was open.
     - serious
     - A replay is held back from a victim accepted at the last edge, and a
       victim accepted while a replay waits leaves the miss marked.
     - ``+test=races``, ``+test=random``, *Gully-STAG protocol models*
   * - P4
     - The pipeline model showed that a waiting lookup can wait three
       cycles (victim, write, snoop, write), not two.
     - minor
     - The bound is stated as three cycles. The snoop latency bound holds,
       since it applies without victim traffic.
     - ``+test=full_load``, ``+test=random`` (ready bounds)

The rows P1 to P4 come from the protocol models, which were run on the
decisions after the reviews and found faults in them.

The reviewers also recomputed the tag read path, the SEC-DED stage, the
registered port outputs, the idle power ratio and the SLVT share, and found
them within budget by estimate. Those figures are measured in the runs.

Closure review
--------------

After the block first passed sign-off at the frozen RTL, its result was
read as the block's integration would read it. The findings C1 to C7 came
from that reading, and the RTL changes that they needed were made under the
freeze for that reason.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The specification's limits gained a goal on the die area, at most
       24,700 um2, which the sign-off configuration did not yet hold.
     - minor
     - The locked limits were copied into the sign-off configuration.
     - sign-off ``lock`` and ``goals``
   * - C2
     - The outline was derived from each new netlist, so any netlist change
       moved the pin order, the bump feed points and the abstract.
     - serious
     - Die and core are fixed at the figures of the frozen netlist (129.330
       x 190.080 um). The derivation stays in ``flow/floorplan.py --derive``
       and *Gully-STAG floorplan*, and the target check reports the starting
       utilization of each netlist inside the frozen outline.
     - target check (``outline``, ``starting utilization``), CI
   * - C3
     - The sign-off RTL check compared the registers of seven units only
       over random cycles, because its reader numbers the bits of unpacked
       ``[43:6]`` line arrays from 0.
     - serious
     - The six line-register arrays are held from bit 0 (``[37:0]``), with
       no change of behaviour. Every register now pairs by name, and the
       entry for moved registers is gone.
     - sign-off ``rtl``, run ``rtl2``
   * - C4
     - Mutant survivors in the L1D tag side's queued-write bypass and in the
       clock-gate wake terms had no catching test.
     - serious
     - Snoops of queued writes in the races run; every input ready low in a
       parked block; the first edges after each reset. Mutants 3 and 22
       change no output, as *Gully-STAG verification* argues.
     - ``+test=races``, ``+test=idle``, ``+test=resets``, sign-off
       ``mutants``
   * - C5
     - The full-load run served 0.25 snoops and 0.223 recall lines a cycle,
       so the recall path ran at under half its stated rate and full-load
       power and IR were low.
     - serious
     - The full-load point is settled in *Gully-STAG specification*,
       section Full load, with the reason why the three stated rates cannot
       be served at once. The run gained a recall window at 0.5 lines a
       cycle, and sign-off judges power and IR over it.
     - ``+test=full_load``, run ``mix1``, sign-off ``power`` and ``ir``
   * - C6
     - Hold at FF was +4.5 ps, with the flow's and sign-off's extraction
       differing by some picoseconds.
     - minor
     - The flow repairs hold to 12 ps instead of 5.
     - run ``hold12``, sign-off ``slack``
   * - C7
     - The block had to be rebuilt and signed off on the result from a
       clean build folder.
     - minor
     - ``make signoff`` on the closed design.
     - the release run in runs/

Release 1.1 ECO review
----------------------

The ECO plan for TAG_ERR_LINE (*Gully-STAG release 1.1 ECO*) was reviewed
before the ECO ran, by a reviewer who had no part in it and read the
requirements, the interface page, the plan and the RTL patch.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The ECO's sign-off configuration had no ``[frozen]`` table and none of
       the ECO's own goals, so a moved cell or pin would pass.
     - serious
     - ``[frozen]`` keeps ports, pins, pin order, outline, placement and the
       clock tree against the 1.0 routed DEF; goals hold cells moved at 0
       and bound cells added and nets routed again from the cone size.
     - sign-off ``frozen`` and ``goals``
   * - E2
     - The TAG_ERR_LINE fields hold unless captured or cleared. Had
       synthesis turned that hold into a new clock gate, the copied cones
       would have lost it, and a second error or any register access would
       have cleared the register.
     - serious
     - The patched netlist has the same 1,140 clock gates as 1.0, and the
       fields' cones read their own outputs. The ECO stops where a new
       register's clock has no register in the block, as a new gate would
       give.
     - run ``eco1``, the cone file; bench ``+test=register``
   * - E3
     - Equivalence of the patched netlist with the patched RTL says nothing
       of the database that ships.
     - serious
     - None needed in the plan: sign-off's ``equiv`` proves the ECO
       database's netlist equal to the patched netlist, ``rtl`` compares it
       with the patched RTL, and the gate-level runs use it. The plan now
       says so.
     - sign-off ``equiv``, ``rtl``, ``gatesim``
   * - E4
     - The 1.0 database is filled, so new cells would find no free site.
     - minor
     - The ECO removes the fill first and places it again at the end; the
       placement comparison does not count fill.
     - run ``eco1``
   * - E5
     - Chain balance within one flop means that every chain of the main
       clock takes a new flop, and the new chain links need hold in shift.
     - minor
     - Each new flop goes ahead of the nearest flop of a chain with room,
       and the chains end at 546 or 547 flops. The flow's hold repair times
       the shift paths, and new links under 18 ps get a delay cell.
     - target check ``chain balance``, scan shift, sign-off ``slack``
   * - E6
     - The clock cycle in which a register write takes effect is not seen
       at the ports, so the rule for a write and an error in one cycle
       cannot be checked from outside without a fixed timing reference.
     - minor
     - See *Gully-STAG verification* for how the bench pins that cycle.
     - bench, below
   * - E7
     - It was not stated whether a snoop with ``filter_off`` set is looked up
       and its error counted.
     - minor
     - The interface page states that every snoop is looked up, so its
       error is counted and captured.
     - *Gully-STAG interface*, section Snoops
   * - E8
     - ``result_set`` shares a leaf clock net with the read-line flops that
       launch the tag compare, so the added sinks move that leaf's latency.
     - minor
     - Measured instead of avoided: setup at SS is +40.1 ps after the ECO
       as before it.
     - sign-off ``slack``, run ``eco1``

Release 1.2 grade review
------------------------

The plan for the 8,533 MT/s grade (``gully_stag_8533``, main clock 937.5 ps)
was reviewed before implementation by a reviewer who had no part in it. The
review read the requirements, the plan, the grade's locked limits against
those of 1.0, the RTL with the 1.1 patch, the functional constraints, the
specification, the floorplan page and the release records of 1.0 and 1.1.
The routed 1.0 block (variant ``release_eco``) was then re-timed at SS in the
router's timer with the flow's extracted parasitics and a copy of the
functional constraints in which ``clk`` and the three one-period bounds were
set to 937.5 ps. The same session at 1,000 ps read the worst register path at
+33.0 ps, where sign-off read +40.1 ps, so these slacks sit about 7 ps below
sign-off's. Hold was timed at FF on the same block. No block was placed or
routed at the grade, and no power, IR drop, bench or sign-off run was made.
Power and IR figures below are scaled from the 1.0 records and are
estimates.

====================== ======== ======== ======================================== ========================================
group                  937.5 ps 1,000 ps start                                    end
====================== ======== ======== ======================================== ========================================
register to register   -29.5    +33.0    ``u_binv_engine.new_line[23]``           ``u_replay_tracker.l2_replay_addr[36]``
tag bypass, L1D        -14.9             ``u_tag_side_d.read_line[8]``            ``u_tag_side_d.check_pairs[7]``
tag macro read         +311.5   +374.0   ``u_tag_side_d.u_way_2.u_ram``           ``u_tag_side_d.check_pairs[11]``
fill check             +84.4    +146.9   ``u_replay_tracker.fill_in_line[1][19]`` ``u_replay_tracker.l1_d_fill_cancel``
snoop answer           +75.5    +138.0   ``u_binv_engine.line_q[8][2]``           ``u_snoop_pipe.snp_rsp_status[0]``
SEC-DED stage          +13.5    +76.0    ``u_recall_buffer.stage1_data[248]``     ``u_recall_buffer.stage2_uncorrectable``
recall read            +630.5   +693.0   ``u_recall_buffer.u_data_high.u_ram``    ``u_recall_buffer.l2_rcl_data[373]``
miss ready registers   -3.7              ``u_replay_tracker.verdict_valid[0]``    ``l1_d_miss_ready`` register
``l1_`` inputs         +20.2    +82.7    ``l1_d_inv_ready``                       ``u_binv_engine.pending_q[14][1][2]``
``l1_`` outputs        +127.7   +190.2   ``l1_i_miss_ready`` register             ``l1_i_miss_ready``
``l2_`` inputs         +37.3    +99.8    ``l2_replay_ready``                      ``clockgate$_888`` enable
``l2_`` outputs        +154.8   +217.3   ``u_binv_engine.l2_vic_done_valid``      ``l2_vic_done_valid``
``snp_`` inputs        +3.6     +66.1    ``snp_req_valid``                        ``u_tag_side_i.sram_write[1]``
``snp_`` outputs       +104.0   +166.5   ``u_snoop_pipe.snp_rsp_status[1]``       ``snp_rsp_status[1]``
``cfg_`` ports         +2,577.4 +2,577.4 ``cfg_req``                              ``u_cfg_port.state[1]``
``clk_cfg`` to ``clk`` +156.4   +218.9   ``u_cfg_port.held_addr[4]``              ``u_csr.rail_errors[15]``
``clk`` to ``clk_cfg`` +831.8   +894.3   ``u_cfg_port.rdata_hold[10]``            ``u_cfg_port.cfg_rdata[10]``
``rst_n``              +270.2   +332.7   ``rst_n``                                ``u_reset_sync/u_bypass``
scan ports             +98.1    +160.6   ``u_replay_tracker.entry_line[19][26]``  ``scan_out[14]``
hold at FF             +11.9             ``l1_d_rcl_data[11]``                    ``u_recall_buffer.stage1_data[11]``
====================== ======== ======== ======================================== ========================================

Slacks are in ps. Empty cells at 1,000 ps are paths that were not the worst
of their group there. Hold was timed once, since it does not depend on the
period. At 937.5 ps, 31 endpoints fail with a TNS of -382.6 ps, 83 are
below +25 ps and 194 below +50 ps.

Several cases held. The tag macro read has 311.5 ps left, with the macro's
239.8 ps clock-to-output already derated by 10%, so it would still pass with a macro
read more than twice as slow as the typical-only view gives. The fill check over 32 entries and
16 victims, the snoop answer register, the 576-bit recall lane and the
register-port bounds all pass at 937.5 ps. With 35% of the cells in SLVT,
the typical-corner leakage of the standard cells rises from 0.09 mW to about
0.37 mW (the kit's SLVT cells leak 9.7 times as much as LVT). Idle would
then be about 0.80 of 18.2 mW (4.4%) and snoop-only about 2.96 of 18.2 mW
(16.2%), against 15% and 35% (estimate). The cell count (50,330 of 96,000)
and the SLVT share (1.0%) leave ample room.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The victim hold-back on replays fails at 937.5 ps. A victim accepted
       at the last edge is compared with all 32 tracker entries before the
       replay pick loads ``l2_replay_addr``, ``l2_replay_id`` and
       ``l2_replay_side``. That cone has 26 of the 31 failing endpoints,
       down to -29.5 ps, through 17 cells (772 ps of cell and wire delay)
       of which one is SLVT.
     - serious
     - Move this cone to SLVT first. In the kit an SLVT cell is about 17%
       faster at SS than its LVT twin, which is worth about 130 ps on this
       path for some 20 cells a path. ``REPLAY_ENTRIES`` stays at 32,
       because the compare grows with it.
     - sign-off ``slack`` (setup/func/SS), path report of run ``g1``
   * - G2
     - The plan budgets the tag read cycle as macro, compare and merge, but
       the critical path of that cycle is the bypass of a queued write. It
       runs from the lookup register ``read_line`` through the queue's set
       compare, the youngest-match select and the parity halves of the
       selected word to ``check_pairs``. At 937.5 ps it fails by 14.9 ps on
       L1D (four endpoints), while the macro path itself has 311.5 ps left.
     - serious
     - The bypass path is added to the grade's tag read budget. SLVT on the
       set compare and the bypass parity cells gives about 130 ps. If that
       is not enough, the queued word's checker pairs are formed when the
       write is queued, so the bypass only selects them. That is an RTL
       change, made only with the path report behind it.
     - sign-off ``slack``, path report of ``u_tag_side_*.check_pairs`` in
       run ``g1``, bench ``+test=errors``
   * - G3
     - Each port budget is fixed in ps, so every interface loses exactly
       62.5 ps inside the block. The internal budgets after the 30 ps
       uncertainty are 507.5 ps (``l1_``), 457.5 ps (``l2_``) and 357.5 ps
       (``snp_``), against 570, 520 and 420 ps at 1.0 GHz. The register
       port keeps 2,970 ps. On the 1.0 block the snoop input keeps only
       3.6 ps, because ``snp_req_valid`` passes eleven cells into the L1I tag
       write select in its arrival cycle. The miss readies fail by 3.7 ps
       from the fill verdict into their port registers. The plan's third
       lever, useful skew at the port registers, is capped at about 15 ps.
       A capture clock on an input port that is later by a given amount at
       SS loses about 0.61 times that amount of FF hold (172.6 over
       281.7 ps of insertion delay), against 9.2 ps of hold margin.
       Sign-off also holds port registers near the mean clock arrival (in
       ASAP7, 5% of the period or 30 ps), and 1.0 sits at 14.8 ps.
     - minor
     - SLVT on the snoop input cone and on the verdict path to the miss
       readies. Skew at the port registers is not counted on. Any register
       clocked apart is listed as ``[[timing.offset]]`` with its reason.
     - sign-off ``slack`` and ``clocks`` (port skew), run ``g1``
   * - G4
     - Hold at FF does not depend on the period, but SLVT and sizing do act
       on it. At FF an SLVT cell is about 14% faster (HB1xp67 16.7 to
       14.3 ps, INVx1 13.6 to 11.7 ps). On the 1.0 block, 806 endpoints
       hold with less than 15 ps, 154 of them from ``l1_`` inputs. The
       worst is ``l1_d_rcl_data[11]``, where an SLVT input buffer alone
       would take 5 ps of its 11.9 ps (9.2 ps in sign-off). Each hold cell
       added back then costs setup at SS on the same port cone (estimate).
     - minor
     - The Vt swap is kept off cells whose hold slack at FF is under 20 ps.
       The flow's hold repair margin of 12 ps stays.
     - sign-off ``slack`` (hold/func/FF), run ``g1``
   * - G5
     - Full-load IR drop at the grade was estimated at about 2.3%, with the
       grid to be strengthened if needed. Scaling the 1.0 sign-off (2.17%
       at 54.26 mW) by the clock, with leakage held, gives about 57.8 mW and
       2.31%. That leaves 0.09% (0.6 mV), about 2 mW of added current
       before any upsizing or SLVT. The strong layers have no room. M8 and
       M9 straps are already 2.0 um, the widest the deck allows, at one
       pair every 10 um with 3.0 um spacing. The flow's estimate was
       2.44% at 58.0 mW with 1.6 um straps (run ``route7``). The only lever left is M5 to M7, which also carry the
       signals (estimate).
     - serious
     - IR is run on the first routed database of the grade, before timing
       closure spends cells. Widening is planned on M7, then on the M5 and
       M6 straps over the recall column and the register file, where the
       worst drop sits (``u_recall_buffer.u_check_bits.u_regfile`` at
       74.7, 16.1 um). Any widening is checked against routing overflow.
     - sign-off ``ir``, run ``bench1`` (2.26% on VDD, no widening)
   * - G6
     - The plan scales the requirements' macro powers (1.6, 4.27 and
       2.13 mW), but sign-off takes the Liberty power at the clock's rate.
       That is 2.69 pJ a cycle on each clock pin, so 2.87 mW at
       1,066.7 MHz. Only the 64x256 still falls short of its figure, by
       4.27 - 2.87 = 1.40 mW. The 1.31 mW of the 1.0 configuration would
       count each 64x256 at 4.18 mW.
     - minor
     - ``power.macro_mw`` for ``fakeram7_64x256`` is 1.40 in
       ``signoff/gully_stag_8533.toml``, with the derivation in the
       specification. The tag macros (2.87 against 1.6 mW) and the register
       file (5.74 against 2.13 mW) need nothing.
     - sign-off ``power`` and ``ir``
   * - G7
     - The functional constraints give the ``rst_n`` bound and both register
       port crossings as a literal 1,000 ps, commented as one ``clk``
       period. A grade constraint file that changes only the clock would
       bound them to 1.07 periods. At 937.5 ps they hold on the 1.0 block
       (+270.2, +156.4 and +831.8 ps).
     - minor
     - The grade's constraints set the three bounds to 937.5 ps, so the
       recorded longest bound follows the period.
     - sign-off ``sdc`` and ``record`` (``max_delays_ns``)
   * - G8
     - Found after the review, in sign-off run ``g1``: ``bench`` failed
       ``clock/clk_cfg`` ("period_ns is 5.0; the runs applied 4.688 ns"),
       and ``power`` failed ``period/clk_cfg`` and took no workload, so
       ``ir`` had no power to spread. The release 1.1 testbench set the
       register clock to five ``clk`` periods in a fixed phase, where the
       register port is asynchronous at 200 MHz at every grade. Three
       checks rested on that fixed phase (the TAG_ERR_LINE write amid
       lookup errors, the first read after ``rst_cfg_n`` and the reset in
       each cycle of a write), and its resets of 20 ``clk`` cycles last
       18.75 ns at the grade, under the 20 ns minimum.
     - serious
     - The testbench runs ``clk_cfg`` at 5.0 ns at every level, asynchronous,
       with a first edge drawn from the seed and the test, and holds each
       reset for 20 ns in whole ``clk`` cycles. A check that needs the
       ``clk`` cycle of a crossing raises its request for a ``clk_cfg`` edge
       at a known phase of ``clk``. The bench fails where edges of the two
       clocks meet (*Gully-STAG verification*, section Register clock).
     - sign-off ``bench``, ``power`` and ``ir``, run ``bench1``;
       ``make bench-faults`` at 1.0 ns and 937.5 ps

The grade was then synthesized and laid out afresh at 937.5 ps (run ``g1``).
Synthesis and repair at the tighter clock rebuilt the cones of G1 to G3, and
the same timer read the replay pick at +54.9 ps (six SLVT cells of 23 on its
worst path), the L1D tag bypass at +46.0 ps, the miss readies at +91.6 ps
and the snoop inputs at +75.6 ps. Sign-off read setup at +47.2 ps and hold
at FF at +10.8 ps, with 0.8% of the cells in SLVT, so G4 did not arise.
Sign-off could judge power and drop at the grade only after G8 was fixed.
On the same routed block it then read 57.76 mW and 2.26% on VDD at the
recall buffer's check-bit register file (run ``bench1``), so G5 needed no
strap to be widened.


Release 1.3 compact review
--------------------------

The plan for the compact derivative (``gully_stag_compact``, the release 1.1
function at 1.0 GHz in a slot of 120 x 175 um) was reviewed before the first
layout by a reviewer who had no part in it. The review read the
requirements, the plan, the compact level's locked limits and the 1.0
floorplan page, and worked on paper with small scripts that read the routed
1.0 DEF, the technology LEF and the macro LEFs. The scripts replayed the
outline, macro, pin and row scripts for the compact core of 115.668 x
170.64 um in a die of 120 x 175 um. Checked against 1.0, the replay gave
1,739 of the 1,753 pin positions exactly (the other 14 one track away, at
half-track ties) and the 1,428 row pieces exactly. No layout, drop analysis
or sign-off was run for the review, so its congestion and drop figures are
estimates scaled from the 1.0 records.

Several cases held. The starting utilization is 63.6% (6,100 um2 of cells,
98.7 um2 of taps and 6,347 um2 of macros over 19,737.6 um2). The arrangement
needs 65.744 + 15.012 + 33.25 = 114.006 um of width, which leaves a channel
of 16.674 um where the tag cluster (84.096 um) and the recall column
(93.696 um) overlap by 7.152 um. The channel's rows are 14.674 um wide inside
the halos, so they get taps. Every macro stays ``R0`` or ``MY`` with its y
coordinate on the 0.048 um M4 grid. The rows hold 12,691.7 um2 after macros
and halos (16,175.9 um2 in 1.0), so release 1.1's 7,848.7 um2 of cells fill
them to 62.6% (49.1% in 1.0). Every edge keeps its 1.0 order and no two pins
of a layer come closer than two tracks.

============== ===== ===== ================== ========= ========= =================
group          edge  pins  span (um)          1.0 pitch compact   closest, layer
============== ===== ===== ================== ========= ========= =================
L1 control     west  307   171.800 to 89.704  0.267     0.267     0.256 um on M6
L1 recall      west  583   3.160 to 86.704    0.169     0.143     0.240 um on M4
L2 recall      east  585   3.160 to 94.856    0.157     0.157     0.128 um on M6
L2 control     east  102   97.856 to 171.800  0.873     0.725     1.440 um on M4
snoop          north 63    69.904 to 115.828  0.877     0.729     1.408 um on M7
register, scan south 113   4.160 to 59.206    0.570     0.487     0.960 um on M5
============== ===== ===== ================== ========= ========= =================

Pitches are in um. The slot's bump sites are those that the bump script
derives for a 120 x 175 um die, with VDD at the lower-left site, and each
pad covers two M9 straps of its net (the pads at x = 10 and 110 um use the
straps at 2.5 and 117.5 um, which reach past the core edge as 1.0's edge
straps do). The farthest core corner from the ``clk`` pin comes 7% closer,
so 1.0's insertion delay (281.7 ps at SS) and skew were not expected to grow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A1
     - The plan expected the full-load drop near 1.0's 2.17%, since the bump
       count is the same. The nearest VDD bump of the check-bit register
       file, 1.0's worst point, moves from 40.1 to 44.8 um, that of the low
       data macro from 6.9 to 15.7 um, and the nearest VSS bump of the high
       data macro from 4.8 to 13.3 um. The cells sit 1.28 times denser. If
       the cells' third of the drop scales with density, the drop is about
       2.37% of the 2.4% limit.
     - moderate
     - The drop was measured on the first routed block before any strap was
       changed. Sign-off read 2.25% on VDD and 1.33% on VSS at the check-bit
       register file, within the limit, so the grid below M9 is 1.0's. The
       margin of 0.15 points is listed as a weakness.
     - sign-off ``ir``, runs ``c1`` and ``c1r``
   * - A2
     - The plan named M4 to M6 at the L1 pins and M6 over the recall column
       as the routing risk, and both are geometrically unchanged. The new
       narrow point is the overlap band, where 1.0's full-width strip of
       1,044 um2 of rows becomes a 16.674 um channel of 134.7 um2. In 1.0,
       568 M3 wires cross east of the cluster, and in the compact block M3
       between the north-east and the south-west regions can pass only
       through that channel (about 370 usable tracks, 153%).
     - moderate
     - The trial global route of the first placement was read in the band
       window (x = 67.9 to 84.6 um, y = 85 to 100 um) before any blockage
       was added. It found no congested gcell there. Its hot spot lay below
       the backs of the two pair columns (x = 30 to 35 um, y = 66 to 78 um),
       and the global route after the tree left one edge of overflow, as in
       1.0. No blockage was added.
     - runs ``c1`` (placement and global route)
   * - A3
     - The plan's fallback (the check-bit macro or the recall column moved
       so that the bands don't overlap) can't work. The overlap is
       84.096 + 93.696 - 170.64 = 7.152 um wherever a stacked column stands.
       Only unstacking the data macros removes it, and then the 585 east
       recall pins get 44.8 um beside the macro row, a pitch of 0.077 um,
       under the pin script's floor of 0.128 um.
     - moderate
     - The fallback was not needed, since the 1.0 arrangement routed. A
       fallback would put the data macros side by side with the ``l2_rcl_``
       pins continuing above the macro row on M4 and M6 (74.9 um on M6 alone
       or 37.4 um on both layers).
     - run ``c1``
   * - A4
     - The floorplan target check held the starting utilization to 54% within
       1.5 points, and the compact core gives 63.6%. The slot can't meet 54%,
       which needs 23,233 um2 of core against 19,737.6 um2.
     - minor
     - The target check takes the outline from the slot (``--slot 120.0
       175.0``) and holds the compact level's starting utilization to 63.5%
       within 1.5 points, the plan's figure.
     - own floorplan target check, ``make ci-flow-compact``

Release 1.4 spare-cell and ECO review
-------------------------------------

The plan for release 1.4 (spare cells in the compact block, and STATUS bit 31
made as a metal-only ECO on it, level ``gully_stag_compact_eco1``) was read by
one reviewer who had no part in it, before the plan was fixed. Rows M1 to M5
are that review's findings. The project's own reviewer then got only the
requirements and the plan and worked cases by hand from the two documents,
with no layout or script run. Its rows follow from M6. None was judged
serious.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - A square grid of 25 um started 12.5 um off the core edges loses 16
       of its 35 points to the macros and leaves the D pair channel with no
       cluster, so a gate at (49, 128) um is about 46 um of route from a
       spare. The reach of 18 um in the first plan was a straight line.
     - moderate
     - The grid is derived by ``flow/spare_grid.py`` from the core, the
       macros and their keep-outs: a site one pitch above each tag channel's
       mouth and one in the recall channel, a 25 um grid moved onto free
       rows, then sites wherever a row is more than 25 um of route from
       every cluster, and last the sites that others cover are dropped. The
       result is 27 clusters (Gully-STAG floorplan, section Spare cells).
     - own target check ``spare cells`` (lists every cluster and the worst
       reach, seen to fail on a grid with an empty channel in
       ``tests/test_spare_grid.py``), run ``s1``
   * - M2
     - If synthesis folds the STATUS select into shared decodes, the ECO must
       build the 6-bit compare from spares, which takes more cells of some
       kinds than one cluster holds and draws on clusters 25 to 50 um apart.
     - moderate
     - The compact synthesis keeps ``stag_csr``'s eight decoded selects as
       named nets (``u_csr.u_selects.sel_*``, a synthesis input beside the
       frozen RTL, held whole at the floorplan). Clusters hold two NAND2 and
       two NOR2. The ECO stops when a net it needs is absent.
     - run ``e1`` record (nets tapped and spares used); the apply step
       stopped on the release 1.3 block with "net
       u_csr.u_selects.sel_status is absent"
   * - M3
     - A spare flop behind the nearest unit's gate clocks only while that
       unit is awake, ``clk_cfg`` had no spare flop, and spare flops off the
       chains would break full scan unnoticed.
     - moderate
     - No spare flop is placed in this release (they are optional), so full
       scan has no exception and no clock is recorded for one. A change
       that needs a new register is not covered by the spares.
     - own scan checks on run ``s1`` (16 chains, 8,264 flops in chains)
   * - M4
     - ``[frozen]`` compares the ECO with the base rebuilt in the same run,
       so a base that changed after its masks were made would still pass.
     - moderate
     - ``signoff/gully_stag_compact.placement.txt`` holds the digest of the
       base's placement (every instance's master, location and orientation,
       by master and in 16 bands), written by
       ``scripts/placement_digest.py``. ``make compact-eco-flow`` stops when
       the rebuilt base differs from it.
     - ``make compact-eco-flow`` stopped on a copy of the base with one
       register moved by one site (band 3 named)
   * - M5
     - Spares placed after global placement would be missed by CI, which
       stops there.
     - minor
     - The spares are the last step of the global placement stage, so CI's
       placed DEF, early check, equivalence and target check see them.
     - ``make ci-flow-compact``
   * - M6
     - A tag channel is a 15 x 84.1 um slot open only to the south. With one
       cluster at its foot, a gate at its north end is about 63 um of route
       away, and a gate at the mouth corner 31 um unless a cluster stands
       less than 25 um below the mouth.
     - moderate
     - Each tag channel holds three clusters (at y = 113.8, 139.7 and
       164.8 um). Reach is measured as route around the macros, and the
       mouth keep-out is given in um (half a pitch below each pair column
       and the channel's lowest pitch).
     - own target check ``spare cells`` on run ``s1``: worst reach 25.0 um
   * - M7
     - Bit 31 is registered twice on the way out, once on ``clk``
       (``rdata_hold``) and once on ``clk_cfg`` (``cfg_rdata``). Tapping the
       second would take ``err_line_valid`` into the 5 ns domain without a
       synchronizer, and a write-qualified select would make bit 31 read 0.
     - moderate
     - The ECO's cone comparison names the one register whose next state
       changed, ``u_cfg_port.rdata_hold[31]`` on ``clk``, and the select
       tapped is the read decode of 0x04, which has no write term.
     - run ``e1`` record; sign-off ``crossings`` on the ECO block
   * - M8
     - Synthesis of the patched RTL renames nets and can rebuild the whole
       bit 31 read multiplexer, so a structural comparison of cones reports
       many changed cells.
     - moderate
     - The cones are compared by function, not structure: each register's
       next state in the routed base and in the patched netlist is evaluated
       on 4,096 random states with registers paired by name. The change is
       then written as the old input ORed with a product of two nets of the
       base, which gave one AO21 and one inverter.
     - run ``e1`` record; sign-off ``equiv`` and ``rtl`` on the ECO block
   * - M9
     - The change touches more nets than the cone's three (the old
       multiplexer output moves to the AO21, and pins leave the tie net),
       and an incremental global route may move other nets, the clock
       included.
     - moderate
     - The plan lists six nets, the tie net among them, whose wires are
       removed before routing. The bound on nets rerouted is twice that, 12.
       ``[frozen]`` holds the clock tree and counts every rerouted net.
     - sign-off ``frozen`` and ``goals`` on run ``e1``
   * - M10
     - A stock route stage repairs antennas with diodes and places fill, and
       a diode needs a site that fill holds.
     - moderate
     - The ECO's apply step runs only the detailed router, with no antenna
       repair and no fill step, and stops if any cell was added, removed,
       moved or resized. The kit has no antenna rules.
     - ``flow/eco_spare.tcl`` on run ``e1``; sign-off ``frozen`` base_layers
   * - M11
     - The DEF comparison and the digest see masters and places, not the
       masters' layouts, so a changed cell view would pass as metal-only.
     - moderate
     - The GDS XOR (``scripts/gds_layer_xor.py``) fails on any changed layer
       that is not metal or via. The digest does not hash the masters'
       LEF and GDS; that is listed as a weakness.
     - run ``e1``: 12 layers changed, M2 to M7 and V1 to V6
   * - M12
     - Fill and repair cells are named by counters, so a rebuild that inserts
       the same cells in another order renames them, and global placement
       may differ at another thread count.
     - moderate
     - The digest keeps the names, which is the stricter choice, and the
       release pins the thread count (8). ``scripts/compare_builds.py``
       compares two builds' published blocks (DEF, netlist, bumps, GDS with
       its dates left out). Builds at another thread count were not
       compared; that is listed as a weakness.
     - run ``release1.4``: the digest check passed on the clean clone's base,
       and ``make compare-builds`` read all five levels equal to the working
       tree's build
   * - M13
     - Spare flops that are scan cells would be threaded into the chains by
       the stitcher, and plain ones can't rejoin a chain.
     - minor
     - No spare flop is placed (M3). The chains are those of release 1.3:
       15 of 546 to 547 flops and one of 63.
     - own target check and scan shift on run ``s1``
   * - M14
     - A STATUS read captured at the capture edge returns 0, as a
       TAG_ERR_LINE read would, while a bench written from the plan's
       sentence could expect 1.
     - minor
     - The bench judges bit 31 against TAG_ERR_LINE and the TAG_ERRORS
       counter for reads placed one to five cycles around one capture, and
       needs reads on both sides of the change.
     - ``make bench-compact-eco1``, fault ``one_cycle_late``
   * - M15
     - Without the compact block's ``power.macro_mw``, full load at the ECO
       level would fall by some 2.6 mW and both ratios would be judged
       against another full load.
     - minor
     - The ECO configuration takes the compact block's power window and
       ``macro_mw`` unchanged.
     - sign-off ``power`` on run ``e1`` against run ``s1``

Release 1.5 power review
------------------------

The plan for release 1.5 (level ``gully_stag_lp``, the 1.1 function at 1.0
GHz in the 1.0 outline with standard-cell power at least 15% under 1.1)
was read by one reviewer who had no part in it, before the plan was fixed.
Rows L1 to L5 are that review's findings. The project's own reviewer then
got only the requirements and the plan, worked cases through them by hand
and recomputed the budgets, with no layout or script run. Its rows follow
from L6.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - Goals of setup +20 ps at SS and hold +5 ps at FF, against 1.1's
       +40.1 and +9.3 ps, let a 50 ps skew target and fewer delay cells at
       the macro inputs pass while half the setup margin and 4.3 ps of hold
       were spent.
     - serious
     - The locked goals are setup at least +30 ps (the setup uncertainty
       again) and hold at least +7 ps (the 5 ps that a top's flat timing
       reads under the block alone, and some margin). The skew bound stays
       30 ps and the macro clock groups are unchanged.
     - sign-off ``goals`` of the level; run ``lp3`` +76.7 and +9.3 ps
   * - L2
     - Only sign-off's recall window was fixed. A snoop-only window with 19%
       parked cycles reads 2.176 mW, under the bound, with no change to the
       design.
     - serious
     - The own power check takes every window from the locked bench's
       FIGURE lines on both levels, measures 1.1 again in the same make
       call and fails when 1.1 reads more than 1% off its hand-off table
       or the two levels' windows differ.
     - ``make lp-power-check`` (``scripts/lp_power_check.py``); a snoop-only
       window shifted by 300 ns read 2.324 mW on 1.1, 9.45% off the
       table, and failed; ``tests/test_lp_power_check.py``
   * - L3
     - A bank gate keyed on its write queue closes a cycle or two after
       reset and stays closed through the sweep, so most sets keep their
       power-up contents. Tag models that start at zero read invalid with
       good parity and hide it.
     - serious
     - The one new explicit gate, ``u_gate_sweep`` on the sweep counter,
       has the stretched reset and the sweep in its registered enable. The
       four-state reset simulation starts the tag macros at X, checks that
       they are X at time 0, and requires all 2,048 entries invalid with
       tag 0 and good parity after the sweep.
     - own reset simulation on run ``lp3`` (4 of 4); fault ``sweep_term``
       (2,024 entries left unknown), a sign-off fault of the level; ``make
       reset-xsim-faults`` (a sweep that writes only set 0)
   * - L4
     - 0.85 x 17.867 = 15.187 and 0.85 x 16.914 = 14.377, so goals of 15.2
       and 14.4 mW admitted a saving of 14.9%.
     - moderate
     - The bounds are rounded down: 15.18 and 14.37 mW.
     - sign-off ``goals``; the own power check holds both the 85% share
       and the rounded bound
   * - L5
     - The plan did not say which chip asks for the saving. In the next
       chip a block in the 1.0 outline overruns the 120 x 175 um slot and
       lacks STATUS bit 31 and the spare cells.
     - moderate
     - The current chip, which places 1.1 in the 1.0 outline, asks for it
       for its next tapeout. The compact block and its ECO are not changed.
     - sign-off ``frozen`` (ports, pins, pin order, outline against the
       1.0 routed DEF)
   * - L6
     - Full load offers more work than the arrays serve, so a gate that
       delays acceptance lowers power with no saving, and the interval
       figures, measured in streams of one traffic, do not see it. One
       recall every three cycles instead of two would remove about 1.2 mW.
     - serious
     - The own power check compares the work served in each full-load
       window (snoops, fills, evictions, victims and recall lines per
       cycle) and fails on a difference over 0.5%. In release 1.5 the
       snoop-only and idle runs printed no served work, so those windows
       were held to the same start and end alone. Since release 1.5.1 they
       print the same five rates, and the check holds all four windows.
     - own power check on run ``lp3`` (all ten figures equal); test with
       fills 1% low; from release 1.5.1 tests with a changed snoop-only or
       idle figure
   * - L7
     - A bank gate on a port's input registers cannot open from a
       registered valid, since the valid arrives 400 ps after the edge
       before. Either the line is lost or acceptance slips a cycle.
     - moderate
     - No new explicit gate sits on a port input stage. Those stages keep
       the gates that synthesis infers from their load enables, as in 1.1.
     - bench ``recall_stream`` (2.000 cycles) and the served work of the
       full-load windows
   * - L8
     - Flops that must change while their bank's gate is closed (the write
       enable after the last sweep write, a one-cycle answer, a stage's own
       valid, a gate's enable flop) would stick.
     - serious
     - Only the sweep counter has a new explicit gate, and its enable flop
       sits on the root clock outside it. ``sweep_active`` falls in a cycle
       in which the gate is open, since the enable was loaded from it. Every
       other new gate is inferred from a load enable that is true in every
       cycle in which the bank changes. Macro enables, valids and one-cycle
       outputs keep their clocks.
     - SRAM-enable test (8 of 8), the bench (16 of 16), the reset
       simulation on run ``lp3``
   * - L9
     - A gate below a unit gate takes one more edge of reset, and a gate
       over the register port's crossing would need the ``clk`` copy of
       ``rst_cfg_n``.
     - moderate
     - ``u_gate_sweep`` sits on the root clock, one level like the unit
       gates, so the 1.1 reset stretch covers it. Banks with an inferred
       gate take the reset of the previous edge in their load and clear at
       the second reset edge, when every valid and ready is already low
       (*Gully-STAG specification*, section The low-power build). No gate
       covers the register port's crossing.
     - bench ``resets``, reset simulation from X
   * - L10
     - Hold at the macro inputs has 2.3 ps above the goal. Smaller macro
       clock drivers or a new gate level under 5% derate would take it and
       need more delay cells, which toggle with every access.
     - moderate
     - The macro clock groups keep their BUFx12f and their 50 ps lead, and
       no new gate level lies between a driver and its macros. Delay cells
       are counted with their power.
     - run ``lp3``: hold +9.3 ps, 4,433 HB cells at 0.467 mW against 4,580
       at 0.469 mW in 1.1
   * - L11
     - The idle bound has no headroom, and moving unit gates to their
       sinks' centre or padding always-on branches adds idle clock load.
     - moderate
     - No unit gate was moved, and the tree pads no always-on branch on
       purpose. Idle is measured against 1.1 in the same run.
     - own power check, idle 0.463 mW (90.5% of 1.1) on run ``lp3``
   * - L12
     - With the 1% tolerance on 1.1's measurement, a build at 15.18 mW
       against a 1.1 that reads 17.70 mW is only 14.2% under it.
     - minor
     - The check holds both the 85% share of 1.1 as measured and the fixed
       bound, so the lower of the two counts.
     - ``tests/test_lp_power_check.py``
   * - L13
     - The plan names no bench line for the full-load, snoop-only and idle
       windows.
     - minor
     - The locked bench prints ``full_load_start_ns``, ``full_load_end_ns``,
       ``full_load_recall_start_ns``, ``full_load_recall_end_ns``,
       ``snoop_only_start_ns``, ``snoop_only_end_ns``, ``idle_start_ns``
       and ``idle_end_ns``. The check fails on a missing window or on
       windows that differ between the levels.
     - own power check
   * - L14
     - A looser skew target adds hold cells on scan paths, which toggle in
       normal operation and eat into the clock saving.
     - moderate
     - The skew bound stays 30 ps. Hold cells are counted in the level's
       power.
     - run ``lp3``: 4,433 HB cells against 4,580 in 1.1
   * - L15
     - The macro clock lead is limited by the setup paths into the macros,
       not by their read paths.
     - minor
     - The lead is unchanged (50 ps), and setup into the macros is timed at
       SS by sign-off.
     - sign-off ``slack`` on run ``lp3``
   * - L16
     - The bump map is said to be kept but the ``[frozen]`` table does not
       hold it.
     - minor
     - ``make lp-flow`` compares the level's bump file with that of the 1.0
       block and stops if they differ.
     - ``make lp-flow`` in run ``lp3`` and the release run
   * - L17
     - The clock latency at the port registers is not held, while the chip
       was balanced for 1.1's.
     - minor
     - The mean arrival is reported against 1.1 and the hand-off views carry
       the level's own latency (*Gully-STAG integration notes*, section The
       low-power build).
     - run ``lp3``: 309.3 ps at SS against 305.9 ps, 176.7 ps at FF against
       188.1 ps

The reviewer also found sound the table's sums and shares, the four
bounds, the idle and snoop-only ratios at the lower full load (3.56% and
15.2% at the bounds), the setup and hold margins that can be spent, the
timing of a new gate's enable against its early clock with the enable flop
outside the bank, scan through gated banks, the snoop pipe's answer, the
snoop input budget (370 ps at the worst port skew, against the plan's 375
ps, which is not derived), the sweep term, the drop and the Vt swap.
