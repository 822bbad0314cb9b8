ECO echo_ttl
============

Release 1.1 answers an echo request with the request's own TTL or hop limit.
ECO ``echo_ttl`` makes every echo reply leave with TTL 64 (ICMPv4) or hop
limit 64 (ICMPv6), and updates the IPv4 header checksum for the new TTL by
equation 3 of RFC 1624, as the *grenadine-hre interface* gives in its section
Reply TTL and hop limit. Release 1.1's RTL, scripts and databases stay as they
are, so ``make signoff`` still rebuilds S8 and T17. The ECO is a set of patches
in ``eco/echo_ttl/`` and a scripted stage on S8's final database (run E1). The
top keeps T17's layout, with E1 merged into its stream. Release 1.2 is to be T17
with E1.

Change
------

The new bytes fall in beat 1 of a reply (bytes 16 to 31), so they reach the
output register ``tx_tdata`` in byte lanes 9 (hop limit, byte 25), 10 (TTL,
byte 26), 12 and 13 (header checksum, bytes 28 and 29). The RTL patch changes
``reply_rewrite`` alone. In beat 1 of an ICMPv4 reply it writes 64 into lane
10 and the new checksum into lanes 12 and 13, and in beat 1 of an ICMPv6 reply
it writes 64 into lane 9. The checksum comes from bytes 26, 28 and 29 of the
head word in the same cycle, so the ECO adds no flop and no cycle.

The bench case ``echo_ttl`` (996 frames in run ``test=frames``) fails 636
reply beats on release 1.1's RTL and passes on the patched RTL. The patched
bench passes all its runs, and ``eco/echo_ttl/mutants.sh`` catches all 20
mutants of the new lines.

Method
------

No tool here derives a functional patch from two netlists, so the patch logic
is written as a module of its own (``eco/echo_ttl/slice_patch.sv``). Its
inputs are the QN pins of the registers that it reads and the nets now on the
32 D pins of lanes 9, 10, 12 and 13, and its 32 outputs move to those D pins.
The flow's own synthesis script maps it to 281 kit cells. Sign-off's
equivalence check compares the ECO's layout, register by register, with the
resynthesized patched RTL.

The old data reaches those D pins late, with 38 ps of setup slack at SS on bit
100 in S8, so the patch passes it through one cell alone (AND2x2 or AO21x2 in
SLVT), and each control register that also times the reply port loads one
buffer only. A first patch of 273 cells hung six more loads on
``fifo_head``'s QN (81 to 152 ps) and passed the data through AO32 and OR3,
and read -73.7 ps at ``tx_tdata[99]`` on the placement estimate.

The stage has three sessions (``make eco-echo-ttl-slice``):

#. ``slice_eco.tcl`` reads S8's ``final.odb``, takes the fill out, creates the
   patch cells and nets, and sets each cell at the mean place of the pins that
   it joins. It then legalizes the patch cells alone, with every S8 cell
   locked and two free sites on each side of a patch cell, checks that no S8
   cell moved, and takes the wires off the 376 nets whose pins changed.
#. ``slice_eco_route.tcl`` is a scratch session on the patched DEF. Every net
   that keeps its wires is turned into a special net, its segments and vias
   copied as special shapes, which the router neither rips up nor moves. The
   changed nets and the patch's neighbours (each net with a wire within 1.5 um
   of a patch cell, except nets on a macro pin) are routed. A held net that a
   remaining violation names is released in a further round, which routes
   again from the patched DEF.
#. ``splice_routes.py`` copies the routed nets' wiring into the patched DEF,
   and ``slice_eco_final.tcl`` reads it, checks the whole layout with the
   router's own rules, fills the rows and writes the final database, netlist,
   parasitics and reports.

Routing
-------

The route of E1 took two rounds at eight threads, 93 and 70 minutes. Round 1
routed the 376 changed nets and 3,507 neighbours, and held 37,114 nets, 312 of
them macro nets beside the patch::

    eco: 3507 neighbours of the patch cells routed again
    eco: 37114 nets held as special nets with 701550 shapes, 312 of them macro nets beside the patch
    eco: round 1 of the detailed route ends with 1 violations

The one violation was a short on M2 at (133.02, 175.41) between the patch net
``eco_echo_ttl_net_185`` and the held ``u_reply_rewrite.sram_rdata[195]``.
Round 2 released that net and ended with none. The splice then took the wires
of 3,884 nets from the routing session: 376 changed, 3,507 neighbours and the
released one.

The final session stopped at its rule check. OpenROAD's ``check_drc`` reads
898 markers on the spliced layout. The same check reads 556 on S8's own final
database, whose detailed route ended with none and which passed sign-off's
deck, so the stage compares the two and fails on the 399 markers that S8 does
not have::

    eco: router's check finds 898 markers, 556 on the start layout, 399 new

.. list-table:: New markers of E1's spliced layout, by the nets they name
   :header-rows: 1

   * - rule
     - routed against held
     - routed alone or against routed
     - other
   * - corner spacing
     - 276
     - 11
     - 8 between held nets
   * - end-of-line keep-out
     - 36
     - 39
     - 1 between held nets
   * - end-of-line spacing
     - 9
     - 7
     - 2 at held nets
   * - metal spacing and minimum width
     - 1
     - 8
     - 1 at a held net

Most new markers lie between a wire of the routing session and a held net's
copy, and the router reported none of them there. The router seems not to apply
its corner-spacing and end-of-line rules against special-net shapes as it does
between regular wires, so holding nets as special nets does not hold the
routing session to every rule. This was read from the markers and not traced
in the router's code.

Earlier tries, which did not reach the final session:

- The whole database routed at once, the changed nets without wires and every
  other wire kept: 2,242 violations after the first pass, then the router
  stopped in its third pass with DRT-1231 (no access point) on the D pin of
  ``u_rx_parser.held_busy``, a net that the ECO had not touched. With that net's
  wire taken off as well, the first pass again left 2,436 violations, and the
  third stopped with DRT-1231 on the SI pin of
  ``u_reply_rewrite.write_low[104]``. Each try took 45 to 50 minutes.
- The scratch session with the macro nets beside the patch routed again: 13,
  9 and 8 violations in three rounds. The last 8 stayed on M3 at the east
  corner of the frame buffer (``u_reply_rewrite.u_frame_buffer.u_macro``),
  between rerouted ``sram_rdata`` nets, the macro and VDD's via pads at
  x = 125.5 um, and involved no held net. E1 holds the macro nets.
- A scratch session with one free site beside each patch cell: 523 violations
  and 103 released nets after round 1, and 311 in round 2, with up to 54 patch
  cells in one 5 by 5 um bin at (130, 175).


Goals
-----

The patch netlist has 281 cells and joins 376 nets: its 249 own nets, the 32
new nets on the D pins, the 32 nets that were on those D pins and now feed the
patch, and the 63 register nets that it reads (``emit_beat``,
``emit_last_beat``, ``emit_kind``, ``emit_last_keep``, ``fifo_head`` and 48
bits of the two FIFO words). Those are the ECO's own goals in
``signoff/hre_slice_echo_ttl.toml``:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - derivation
   * - ``cells_moved``
     - 0
     - every S8 cell locked in the placement session
   * - ``cells_removed``
     - 0
     - the patch leaves every S8 cell with its loads
   * - ``cells_added``
     - at most 281
     - the patch netlist's cells
   * - ``nets_rerouted``
     - at most 3,884
     - 376 changed, 3,507 neighbours and one released net of E1's route

The neighbours and the released net come from the route, not from the patch's
synthesis, so the last goal bounds E1 and not a new placement of the patch.

Results
-------

E1 has no final database, so no sign-off ran on it and release 1.2 is not built.

.. list-table:: Release 1.1 against E1
   :header-rows: 1

   * - figure
     - S8 (release 1.1)
     - E1
   * - cells added, moved, removed
     - none
     - 281, 0, 0
   * - nets with new wires
     - none
     - 3,884
   * - router's detailed-route violations
     - 0
     - 0 in the routing session
   * - ``check_drc`` markers on the final layout
     - 556
     - 898, 399 of them new
   * - sign-off setup and hold
     - +10.2 ps, +8.5 ps
     - not reached
   * - state
     - SIGNOFF PASS
     - stopped at the final session's rule check

The patch's timing is known only from the placement estimate of a scratch
session on the same patch: +36.5 ps setup and +48.5 ps hold on its worst paths
at SS and FF, against 38 to 187 ps of setup slack on the 32 D pins in S8.

Not checked
-----------

- Sign-off of both ECO configurations, flat timing and the budget table on
  E1, the ECO's own checks in ``checks/run_all.sh`` and ``make handoff
  RELEASE=1.2``: none ran, because E1 has no final database.
- A route of the changed nets that meets every rule. A scratch session, not
  part of the flow, read the spliced layout, took off the wires of the 256
  routed nets that the new markers name and of the two nets that DRT-1231 had
  named, gave them guides by a global route and routed in detail with every
  other wire kept. It passed the third pass without DRT-1231. Its violations
  went from 4,198 after the first pass to 778, 639, 551 and 547, and stayed at
  542 from the sixth pass to the eleventh. All 542 are metal spacing on M1 and
  M2 between clock nets and the supply rails, at gated clocks and the roots of
  the slice's clock trees all over the slice, and none names a net that the
  session routed or is among S8's 556 markers. They look like the clock nets'
  non-default spacing rule applied against the rails after the layout went
  through a DEF, which S8's own route did not meet, but this was not traced.
  Two ways are left open: to run that repair as a step of the final session
  once the clock-net markers are understood, or to route the whole database
  with the other wires kept, taking off the wire of each net that DRT-1231
  names, as often as it takes.
- ``make signoff`` from a clean checkout was not run this session. It now
  builds and checks release 1.1 first, and then tries the ECO as a step of
  its own.
