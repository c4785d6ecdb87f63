eco1: the release 1.1 ECO on the routed 1.0 block
=================================================

The RTL patch of release 1.1 (TAG_ERR_LINE, *Gully-STAG release 1.1 ECO*)
was synthesized into the variant ``release_eco1`` and copied into the routed,
ECO-repaired 1.0 block of variant ``release_eco`` by ``make eco-flow``. Each
ECO run takes about 20 seconds at 8 threads, and each was judged by the
sign-off command on its published block. Four runs led to the scripts as
committed.

Cones and targets
-----------------

The cone file of the patched netlist (40,897 cells, the same 1,140 clock
gates as 1.0) holds 63 registers, 31 of them new and the 32 read data
registers changed, 176 logic cells and 370 nets of the cones, and 162 nets
read from the block. The first cone walk ran through the reset
synchronizer's bypass cell to ``rst_n`` and ``test_mode``; it now stops at
cells of the modules whose hierarchy synthesis kept, which the block holds
under the same names.

The ECO's goals were set from those counts before the first ECO ran: at most
310 cells added (207 cone cells and one repair buffer for every two) and
740 nets routed again (every cone net, and as many neighbours), with no cell
moved.

Runs
----

``eco1a`` placed the cones and repaired them, with every start cell locked
and don't-touch. Its first attempts stopped on the script's own check,
because the design repair moved a tap cell of a row that it buffered; start
cells are now locked through the whole repair, not only around the
legalization. The sign-off of ``eco1a`` passed every check but ``record``,
which had no row yet, with hold at FF down to +6.4 ps on a new chain link::

    hold/func/FF  0.006449 ns (at least 0), error_set_seen[6]$_DFF_P_/QN to u_recall_buffer.stage1_data[301]$_DFFE_PP_/SI

The repair had seen that link above its 12 ps margin on estimated wires.
``eco1b`` gives every data and scan input of a new flop, and the scan input
of each flop behind one, a delay cell where its hold slack is under 18 ps (12
such ends). Its sign-off with ``--record`` (run ``eco1r``) gave ``SIGNOFF
PASS gully_stag_eco1: 30 passed`` with hold at +9.1 ps, and its figures are
the ECO's rows in ``runs/signoff.csv``.

That run showed the worst clock-pin slew at a new flop, 36.5 ps against
21.8 ps in 1.0 (the limit is 60 ps). All twelve TAG_ERR_LINE flops had
joined one leaf of the ``stag_csr`` clock. ``eco1c`` allowed six new sinks a
leaf, which only reached 34.8 ps. The DEF showed the cause: the flops stood
where their logic had pulled them, at 35 to 51 um from the south edge, and
their leaf's other 33 sinks at 2.7 to 10 um. ``eco1`` places each new flop
at the register whose leaf it joins and then places the cone logic again
around the flops, which brought the slew to 24.8 ps.

========== ======== ======== ============ ========= ======= ======= ========
run        setup SS hold FF  clock slew   skew      cells   cells   nets
           (ps)     (ps)     (ps)         (ps)      added   removed rerouted
========== ======== ======== ============ ========= ======= ======= ========
1.0        +40.1    +9.2     21.8         24.6
eco1a      +40.1    +6.4     36.3         31.6      255     74      701
eco1b      +40.1    +9.1     36.5         32.2      267     74      708
eco1c      +40.1    +9.2     34.8         31.2      252     74      696
eco1       +40.1    +9.3     24.8         28.1      234     74      573
========== ======== ======== ============ ========= ======= ======= ========

Setup at SS is the 1.0 path (``u_binv_engine.new_line`` into the replay
tracker) in every run, so the leaves that took new sinks moved no critical
path (finding E8). The ``eco1c`` and ``eco1`` figures are those of the
sign-off's ``slack``, ``clocks`` and ``frozen`` checks alone.

Frozen figures
--------------

Every run kept ports, pins, pin order, outline and placement, and moved or
resized no start cell. The 74 removed cells are the old read multiplexer of
the register port (56 gates), its repair buffers and the tie cells of the
read data bits that were constant in 1.0. They and the new registers as
clock sinks are the ``[frozen]`` exceptions that ``make eco-frozen`` writes.

Not checked
-----------

The ECO's figures before extraction come from the extracted 1.0 parasitics
and estimates for the new wires, so the ECO script's own slack is not the
sign-off's. The scripts were run only on this patch.
