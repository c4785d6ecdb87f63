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

1. The patched copy is synthesized by the project's own synthesis script, so
   register names are those of 1.0, and the 1.0 netlist and the patched one
   pair register by register.
2. In a session of its own, the router reads the patched netlist and finds
   the fan-in cone of the data input of every new and changed register, back
   to register outputs, macro outputs and ports. The cones are written out as
   a list of cells and connections.
3. The ECO session reads the 1.0 routed database, creates the new registers
   as scan flops and every cone cell under a name of its own, joins the cone
   inputs to the nets of the same-named registers, and moves the data inputs
   of the changed registers onto the new cones. Gates left without a load are
   swept, repeatedly, until none is left.
4. Each new flop takes its clock from the leaf net that clocks its nearest
   register of the same gated clock, and its scan enable from the nearest leaf
   of the scan enable tree. The new flops are stitched into the chains of the
   main clock near them, so that the chains of one clock still differ in
   length by one flop at most.
5. The new cells are placed near the pins that they connect, and legalized
   with every start cell locked. Timing and hold are repaired with every
   start cell marked don't-touch, so no start cell is resized or moved, and
   the repair buffers are legalized the same way.
6. Only the nets whose pins changed lose their wires and are routed again,
   then fill is inserted and supplies are connected. The stock final report
   and GDS merge follow, as for the 1.0 ECO stage.

Frozen figures
--------------

``signoff/gully_stag_eco1.toml`` compares the result with the 1.0 routed DEF.
It keeps ports, pins, pin order, outline and placement, and the clock tree
except for the clock pins of the new registers. It does not keep the netlist,
logic or base layers, since the change adds logic on every layer. Its own
goals hold cells moved at 0 and bound cells added and nets routed again, from
the size of the cones before the ECO runs.
