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
