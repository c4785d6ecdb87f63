Gully-STAG release 1.1 ECO
==========================

Release 1.1 adds the register TAG_ERR_LINE, which tells firmware where the
first tag parity error since reset or the last write was found. Its contents
and rules are given in *Gully-STAG interface*, section Registers. The change
is made as an ECO on the routed, ECO-repaired database of release 1.0, so the
1.0 block keeps its placement, pins, outline and clock tree, and make still
rebuilds the 1.0 database from the frozen RTL and scripts.

Change to the RTL
-----------------

The RTL change is the patch ``eco/rtl.patch``, which ``make eco-src``
applies to a copy of the frozen RTL and bench under ``build/eco1/src``. The
bench change is ``eco/bench.patch``, applied to the same copy. No port is
added.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - register
     - clock
     - next state
   * - ``result_set[7:0]``, new
     - ``clk_tag``
     - the read set of the data tag side (``read_line[13:6]`` of
       ``u_tag_side_d``, brought out as the port ``read_set``), on every
       edge, so it holds the set of the result in flight
   * - ``error_side_seen``, ``error_way_seen[1:0]``, ``error_set_seen[7:0]``,
       new
     - ``clk``
     - side and way of the error to capture (data side first, then the
       lowest way) and ``result_set``, on every edge, beside the existing
       ``tag_error_seen``
   * - ``u_csr.err_line_valid``, ``err_line_side``, ``err_line_way[1:0]``,
       ``err_line_set[7:0]``, new
     - ``clk_csr``
     - TAG_ERR_LINE: capture when ``tag_error_seen`` is high and the register
       is not valid or is being written, clear on a write, 0 at reset
   * - ``u_cfg_port.rdata_hold[31:0]``, changed
     - ``clk``
     - the read multiplexer of ``stag_csr`` gains address 0x1C

The new registers have no enable of their own outside ``stag_csr``, so
synthesis infers no new clock gate for them. The ``stag_csr`` clock is already
enabled in the cycle after every tag error event and every register access,
so its enable is unchanged. All other registers keep their next state, which
the equivalence of the patched netlist with the patched RTL shows.

How the change enters the database
----------------------------------

The ECO starts from the routed, ECO-repaired 1.0 database (``6_final.odb``
of the variant ``release_eco`` under ``make signoff``). Its steps are the make
targets ``eco-synth``, ``eco-cones``, ``eco-flow`` and ``eco-publish``.

1. The patched copy is synthesized by the project's own synthesis script, so
   register names are those of 1.0 and the two netlists pair register by
   register. The patched netlist has 40,897 cells and the same 1,140 clock
   gates as 1.0: the TAG_ERR_LINE fields keep their hold as a multiplexer on
   the ``stag_csr`` clock, and no gate is inferred for the new registers.
2. ``flow/eco_cones.tcl`` reads the patched netlist in a session of its own
   and walks back from the data input of every register that matches
   ``eco/registers.txt``, through logic, up to registers, clock gates, macros,
   ports and cells of the modules whose hierarchy synthesis kept (the reset
   synchronizer and the checker cells), which stand under the same names in
   the routed block. It writes the registers, the cone cells and the driver of
   every net that the cones read from outside. For the patch of release 1.1
   that is 63 registers (31 new and the 32 read data registers), 176 logic
   cells and 162 nets read from the block.
3. ``flow/eco_function.tcl`` reads the routed database and its extracted
   parasitics, removes the fill, and creates the new registers as scan flops
   and the cone cells under new names (``eco_cell_*``, ``eco_net_*``), since
   the block has cells of the same synthesis names. Cone inputs join the nets
   of the same-named cells of the block, an input port behind its buffer. The
   read data registers take their inputs from the new cones, and the gates
   that fed only their old inputs are swept back to registers. A new register
   whose output reaches a cell outside the copied cones, or whose clock has
   no register in the block, stops the ECO, which keeps a clock gate that
   synthesis might infer from being left out.
4. The new cells start at the mean of the pins that they share with placed
   cells, and every start cell is locked from then on. Each new flop takes the
   leaf clock net of the nearest register on its clock in the patched netlist
   whose leaf has taken fewer than six new sinks, and is moved to that
   register, after which the logic cells are placed again around the flops
   (flops left where their logic pulled them lay 30 to 45 um from their
   leaf, and raised the worst clock-pin slew from 21.8 to 34.8 ps),
   the scan enable of the nearest scan flop, and a place in a chain of the
   main clock, ahead of that chain's nearest flop. Chains with room are chosen
   so that the chains of the main clock still differ by one flop at most.
   The changed chain order is written as the block's new chain list.
5. The new cells are legalized, and the design rules, setup and hold are
   repaired with every start cell marked don't-touch and locked, so repair can
   only add and size new cells. Hold is repaired with the flow's margin, and
   the shift paths of the new chain links are timed because the flow's
   constraints leave the scan enable free. The new cells' wires are only
   estimated at that point, and on the first ECO run sign-off read a new
   chain link 5.6 ps under the repair's figure (+6.4 ps at FF). The data and
   scan inputs of the new flops and of the flops behind them therefore get a
   delay cell wherever their hold slack is under 18 ps.
6. The wires of every net whose pins changed are removed, the global route is
   completed incrementally, and the router routes them. Fill and supply
   connections follow, and the ECO stops if any start cell has moved. The
   stock final report and GDS merge then run as after the 1.0 ECO stage.

Sign-off compares the routed result, not the patched netlist alone: its
``equiv`` check proves the netlist of the ECO database equal to the patched
netlist, ``rtl`` compares it with the patched RTL, and the gate-level runs of
the patched bench use it.

Frozen figures
--------------

``signoff/gully_stag_eco1.toml`` includes the locked limits unchanged and
compares the result with the 1.0 routed DEF (``build/gully_stag/final.def``).
Its ``[frozen]`` table keeps ports, pins, pin order, outline, placement and
the clock tree. The exceptions are the swept cells of the old read
multiplexer, which ``make eco-frozen`` lists from the ECO's record, and the
new registers as clock sinks. Netlist, logic and base layers are not kept,
since the change adds logic on every layer.

The ECO's own goals are set from the cones in the patched netlist before
the ECO runs: 207 cone cells (176 logic cells and 31 new flops) and 370 nets
of the cones.

============= ===== ==================================================================
figure        bound reason
============= ===== ==================================================================
cells_moved   0     every start cell keeps its place
cells_added   310   the cone cells and at most one repair buffer for every two of them
nets_rerouted 740   every cone net, and as many neighbouring nets that the router may
                    take up and route again beside them
============= ===== ==================================================================

The compact block's metal-only ECO
----------------------------------

Release 1.4 makes STATUS bit 31 (``err_line_valid``, a copy of TAG_ERR_LINE
bit 31) on the routed compact block without touching its base layers. The
level is ``gully_stag_compact_eco1``. Its rules are given in *Gully-STAG
interface*, section Registers.

The RTL change is ``eco/compact_rtl.patch``, one term of ``stag_csr``'s read
multiplexer, and the bench change is ``eco/compact_bench.patch``. ``make
compact-eco-src`` applies ``eco/rtl.patch``, ``eco/bench.patch`` and these
two, in that order, to a copy under ``build/compact_eco1/src``. The frozen
RTL, the release 1.1 patches and the locked bench are not edited.

``make compact-eco-flow`` then runs these steps.

#. The routed base DEF is checked against the committed placement digest,
   ``signoff/gully_stag_compact.placement.txt``. A base that differs stops
   the ECO, since its metal would not fit the base masks.
#. The patched copy is synthesized by the base's own script and settings,
   the kept selects included.
#. ``scripts/eco_spare_plan.py`` compares every register's next state in the
   routed base netlist with the patched netlist. Registers pair by name, and
   each next state is evaluated from the same 4,096 random states of
   registers, ports and macro outputs. A register whose next state differs
   is changed. The new next state must be the old one ORed with a product
   of two literals of the new cone (kept selects and register outputs,
   either polarity). Each literal is taken from a base net with exactly
   that value, or through a spare inverter from its complement. The spares
   come from the cluster nearest to the pins involved that has them free.
   The script stops when no register changed, when the change is of another
   form, or when a net it needs is absent.
#. ``flow/eco_spare.tcl`` applies the plan to the base's routed database:
   the spare inputs leave the tie net for the new nets, the register's
   input moves to the AO21's output, and the wires of the listed nets are
   removed. Incremental global routing and the detailed router then route
   only those nets, on M2 to M7. No antenna repair and no fill step run.
   The step stops if a cell was added, removed, moved or resized.
#. The final report and GDS are written afresh, and ``make
   compact-eco-publish`` XORs the base and ECO GDS layer by layer
   (``scripts/gds_layer_xor.py``), failing unless every changed layer is
   metal or via.

In run ``e1`` the comparison of 8,276 registers found one changed,
``u_cfg_port.rdata_hold[31]``, the ``clk``-side read data register. Its new
next state is the old input (net ``_33067_``) ORed with
``u_csr.u_selects.sel_status`` and ``err_line_valid``. The flop
``u_csr.err_line_valid`` has only an inverted output (``_01658_``), so the
change takes two spares of cluster 4, ``spare_c04_00_invx2`` and
``spare_c04_08_ao21x1``, 5.0 um from the centre of the pins involved.

==================== ===================================== ================
spare                pins                                  net
==================== ===================================== ================
spare_c04_00_invx2   A                                     ``_01658_`` (err_line_valid inverted)
spare_c04_00_invx2   Y                                     new, to AO21 A2
spare_c04_08_ao21x1  A1                                    ``u_csr.u_selects.sel_status``
spare_c04_08_ao21x1  B                                     ``_33067_`` (old read data input)
spare_c04_08_ao21x1  Y                                     new, to ``rdata_hold[31]`` D
==================== ===================================== ================

Seen to stop: the digest check on a copy of the base with one register moved
by one site (``placement_digest: band 3 (y 32.812 to 43.75 um) ... placement
differs``), and the apply step on the release 1.3 block, which has neither
kept selects nor spares (``eco_spare: net u_csr.u_selects.sel_status is
absent``).

Frozen figures of the compact ECO
---------------------------------

``signoff/gully_stag_compact_eco1.toml`` holds ``[frozen]`` keep =
``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree`` against the base's routed DEF. Its goals follow from the
cone, which was known before the run: one register input, two tapped nets,
and at most one inverter.

================= ===== ===============================================
figure            bound reason
================= ===== ===============================================
cells_added       0     a metal-only change
cells_removed     0     a metal-only change
cells_moved       0     a metal-only change
cells_resized     0     a metal-only change
nets_rerouted     12    six nets change pins (the two tapped nets, the
                        old input, the tie net and two new nets); the
                        router may take up as many again beside them
================= ===== ===============================================
