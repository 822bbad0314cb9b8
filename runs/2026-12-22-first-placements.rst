First placements
================

These runs took both levels from the real RTL through synthesis, floorplan,
scan replacement, placement and scan stitching (``make slice-place top-place``,
eight threads).

Slice
-----

Run S1 was stopped in ``repair_timing`` at -558.8 ps. Its worst endpoints were
clock-gate SE pins fed from ``scan_en``, which the flow leaves free so that
shift paths get hold repair, and the slice SDC gives that port a 60% input
delay. A setup false path from ``scan_en`` and ``test_mode`` during placement
only (sign-off holds both by case analysis) removed them, and S2 closed at
+9.5 ps.

S2 stitched 8,506 flops into the 32 slice chains, so the longest chain held 266
flops, over the limit of 250::

    chain 0 clock clk_core flops 266 first u_host_records.eng_rsp_key\[15\]...

The floorplan check reports it as ``FAIL chain_length: 8506 scan flops over 32
chains, 265.8 a chain``. The context count was then set to 4 by the sizing rule
(see `First synthesis and the context count <2026-12-22-first-synthesis.rst>`_),
which left 7,410 flops. S3 placed that netlist with a longest chain of 232 and
+74.4 ps of slack. Its worst path runs from the insert engine's step counter to
an address pin of a record macro::

    u_insert_engine.step[1] -> u_host_records.u_rec3.u_macro/addr_in[3]
    786.8 ps arrival, 861.2 ps required (macro setup 50 ps)

The placed-design gate then found 7,298 supply pins of repair buffers that
were on no net, because the placement stage did not connect new cells to the
grid. The stage now runs ``global_connect`` before it writes its database, and
the gate passes.

Top
---

T2 was the first complete top placement, at -1.9 ps. Its misses were scan
chains whose last flop sat at the north end of the spine and drove a
``scan_out`` pin on the south edge, a functional path in ``func``. Each chain
now ends at its flop nearest its ``scan_out`` pin, and T3 closed at +55.7 ps.
T6 used the smaller S3 slice, whose outline shrank the top to 341.7 x 434.2 um,
and closed at +48.8 ps. Its worst path is a reply-buffer entry to a top scan
output.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - longest chain
     - cells
   * - S1, S2
     - -558.8, +9.5
     - 266
     - 38,587
   * - S3
     - +74.4
     - 232
     - 34,999
   * - T2
     - -1.9
     - 211
     - 26,089
   * - T3, T6
     - +55.7, +48.8
     - 211
     - 26,015, 26,067

Not checked by these runs: clock trees, hold with real clocks, routing,
extraction, IR drop and shift-mode slack through the clock gates, which
OpenSTA does not time while ``scan_en`` holds the gates open.
