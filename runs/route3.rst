route3: first sign-off timing of a routed block
===============================================

Repository at 9329bb4 with the RTL of 728d4e8, 8 threads, 55 s from the
placement to GDS. Global routing had no overflow, the router no marker and no
antenna violation. It was published and checked with
``signoff run --only slack,electrical,clocks``.

Cause
-----

Sign-off failed two checks::

    fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[0],
      scan_out[10], scan_out[15], scan_out[5], scan_out[6]
    fail hold/func/FF: -0.001867 ns (at least 0), l1_i_miss_addr[36] to
      u_replay_tracker.miss_in_line[0][36]$_DFFE_PP_/D; 4 of 18529 endpoints miss

The ports are buffered before global placement, and the scan stitch after it
joins each scan output to the net of its chain's last flop. Where that flop
also feeds logic the port had no buffer of its own, and resizing never adds
one. The flow's own report on the extracted wires gave -2.5 ps at FF at 11
ends, against sign-off's -1.9 ps at 4: the input ports' hold paths move by a
few ps between the global route and extraction.

Fix
---

After the stitch, each output port whose net also drives cell inputs gets a
BUFx3 of its own (16 ports in ``route4``). The remaining hold ends go to the
ECO stage, which repairs on the extracted wires and routes only the nets it
changed: on this block (``eco3``) 57 hold buffers, 123 nets routed again,
27 s, hold +5.1 ps at FF and +6.3 ps at SS in the flow's report.
