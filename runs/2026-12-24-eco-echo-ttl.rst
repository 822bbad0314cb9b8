ECO echo_ttl
============

Release 1.1 answers an echo request with the request's own TTL or hop limit.
ECO ``echo_ttl`` makes every echo reply leave with TTL 64 (ICMPv4) or hop
limit 64 (ICMPv6), and updates the IPv4 header checksum for the new TTL by
equation 3 of RFC 1624, as the *grenadine-hre interface* gives in its section
Reply TTL and hop limit. Release 1.1's RTL, scripts and databases stay as they
are, so ``make signoff`` still rebuilds S8 and T17. The ECO is a set of patches
in ``eco/echo_ttl/`` and a scripted stage on S8's final database (runs E1 to
E4). The top keeps T17's layout, with the ECO slice merged into its stream.
Release 1.2 is T17 with E4's slice. It is not signed off, because sign-off's
equivalence check leaves one slice register undecided, for which an own proof
stands in. From release 1.3 on, the change is part of the RTL, and the ECO's
patches, scripts and sign-off configurations named here are found at tag
``v1.2``.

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
The flow's own synthesis script maps it to 285 kit cells (281 in E1 and E2,
before each byte lane got a buffer for its pass enable). Sign-off's
equivalence check compares the ECO's layout, register by register, with the
resynthesized patched RTL.

The old data reaches those D pins late, with 38 ps of setup slack at SS on bit
100 in S8, so the patch passes it through one cell alone (AND2x2 or AO21x2 in
SLVT), and each control register that also times the reply port loads one
buffer only. A first patch of 273 cells hung six more loads on
``fifo_head``'s QN (81 to 152 ps) and passed the data through AO32 and OR3,
and read -73.7 ps at ``tx_tdata[99]`` on the placement estimate.

The stage has three sessions (``make eco-echo-ttl-slice``). Runs E2 to E4
use the route described here; E1 used a scratch session, described under
*Run E1* below.

#. ``slice_eco.tcl`` reads S8's ``final.odb``, takes the fill out, creates the
   patch cells and nets, and sets each cell at the mean place of the pins that
   it joins. It then legalizes the patch cells alone, with every S8 cell
   locked and two free sites on each side of a patch cell, checks that no S8
   cell moved, and takes the wires off the nets whose pins changed.
#. ``slice_eco_route.tcl`` reads the patched database. It takes the wires off
   the patch's neighbours (each net with a wire within 1.5 um of a patch cell,
   except nets on a macro pin or a port and, from E4 on, clock nets) and off
   the nets listed in
   ``eco/echo_ttl/route_release.txt``, gives the nets without wires guides by
   a global route, and clears the guides of every other net. The detailed
   router routes only nets with guides; a kept net's wire stays as it is and
   counts as a fixed shape, checked under every rule. The kept nets'
   non-default rules are off during the route and restored before the
   database is written. A DRT-1231 (a pin without access point) on a kept net
   releases that net and routes again; a violation between a routed net and a
   kept one releases the kept one for a further round.
#. ``slice_eco_final.tcl`` reads the routed database, fills the rows, runs
   OpenROAD's ``check_drc`` and lists the markers that S8's own layout does
   not have, and writes the final database, netlist, parasitics and reports.

Run E1: a scratch routing session
---------------------------------

E1 routed in a scratch session on the patched DEF, in which every net that
kept its wires was turned into a special net, its segments and vias copied as
special shapes, which the router neither rips up nor moves; the routed nets'
wiring was then spliced into the patched DEF. The route of E1 took two rounds at eight threads, 93 and 70 minutes. Round 1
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


Run E2: the whole database
--------------------------

E2 routed in S8's own database, rebuilt bit for bit on a new machine (the
final netlists, slice abstract and SS view equal the hand-off manifest's
checksums). Three tries came first:

- A plain global route gives every net guides (402,829, against 395,008 in
  S8's own route), and the detailed router then routes every net that has
  guides again: its first pass took 16 minutes over the whole slice and left
  6,343 violations, and the third stopped with DRT-1231 on
  ``u_rx_parser.held_busy$_DFF_P_/D`` (net ``u_rx_parser.frame_busy``), as
  E1's whole-database tries had.
- With the kept nets' guides cleared after the global route, 3,881 nets had
  guides (52,970) and the passes read 7,331 and 952, and the third stopped
  with the same DRT-1231. The session caught it, took that net's wire off and
  routed again in the same session, which worked.
- With that net and ``_03367_`` (E1's second DRT-1231) released from the
  start, the passes read 7,242, 991, 764, 450 and then 426 three times over.
  Of those 426, 425 named kept nets, cells and the supply nets alone: the
  clock nets' non-default spacing on M1 and M2 against the rails and the
  clock gates' pins, at gated clocks all over the slice (353 of them between
  a clock net and VDD or VSS). S8's own route ended with none there, and
  ``check_drc`` reads none of them on S8. The last one was the short of E1
  again, between ``eco_echo_ttl_net_185`` and the kept macro net
  ``u_reply_rewrite.sram_rdata[195]``. The try was stopped.

E2 released those three nets from the start and routed with the kept nets'
non-default rules off (on 144 nets), as the stage now does::

    eco: round 1, 3504 neighbours of the patch cells and 3 released nets lose their wires, 311 macro nets beside the patch keep theirs
    eco: 3883 nets to route, 37114 nets keep their wires
    eco: round 1 of the detailed route ends with 0 violations
    eco: 3885 nets routed: 3504 neighbours, 3 released, the rest changed by the patch or ripped up by the router

The passes read 6,986, 489, 308, 29, 14, 14 and 0: 15.5 minutes of detailed
route and 18 minutes for the stage, at eight threads. The 3,885 nets are the
376 changed ones, the 3,504 neighbours, the 3 released nets and two kept nets
whose wires the router changed (``_20745_`` and ``beat_data[48]``); 104 of
them are clock nets beside the patch.

The final session's ``check_drc`` reads 560 markers, 57 of them not on S8's
layout, 10 of those between two nets; sign-off's deck passed E2's GDS. The
flow's own final report read +7.0 ps setup and +3.1 ps hold (S8: +10.0 and
+8.2), the hold at ``tx_tlast``'s scan input at FF.

Sign-off of E2 without ``--record`` (``signoff run
signoff/hre_slice_echo_ttl.toml``) gave SIGNOFF FAIL with 27 checks passed,
frozen, drc, goals, slack (+7.07 ps setup, +3.10 ps hold), routing, lvs and
ir among them, and three that did not pass:

- electrical: 46 pins over the 0.25 ns slew limit at SS in both modes. 29 are
  the patch gates on the one net of ``~echo4`` (27 loads, 0.305 ns). Of the
  other 17, up to 0.279 ns at ``tx_tdata[36]``'s scan input (net
  ``_01264_``), the eleven that were traced lie on six nets that E2 routed
  again, which S8's sign-off passed.
- equiv: one register of 7,393, ``u_insert_engine.u_key_hash.out_tag[3]``,
  was left undecided. The ECO does not touch the key hash; the layout keeps
  S8's structure there and the patched RTL is synthesized anew.
- record: no row in ``runs/signoff.csv`` yet.

Sign-off of the top on E2's views failed on its configuration: its
``files.odb`` was T17's database itself, which ``[frozen]`` may not compare
with itself (so the goals had no figures); the macros check found the E2
abstract's obstructions on twelve layers ending at y = 210.659 um where T17
was routed with 210.947; and the levels check wants a recorded run of the
slice. Setup and hold at the top read +4.4 ps and +9.04 ps.

For E3 the patch buffers each byte lane's pass enable (285 cells), nets on a
port keep their wires (85 port nets beside the patch were routed again in
E2), the slice configuration gives the equivalence check patience 2, and the
top's ECO stage writes its own copy of T17's database for sign-off to compare.

Run E3
------

E3 is the ECO of release 1.2's candidate: the patch with a buffer for each
byte lane's pass enable (285 cells, 380 changed nets), port nets kept, and
the final session's Vt swaps. Its route took two rounds at eight threads::

    eco: round 1, 3793 neighbours of the patch cells and 3 released nets lose their wires, 317 macro nets and 101 port nets beside the patch keep theirs
    eco: round 1 of the detailed route ends with 2 violations
    eco: 2 violations of the ECO's nets name 2 kept nets, released next
    eco: round 2 of the detailed route ends with 0 violations
    eco: 4181 nets routed: 3793 neighbours, 5 released, the rest changed by the patch or ripped up by the router

Round 1's passes read 6,944, 498, 318, 22, 14, 12, 12 and then 2 for the
other eleven: a metal spacing between ``beat_data[86]`` and the routed clock
net ``clknet_0_u_reply_rewrite.source_clk`` on M3, and a short between the
patch net ``eco_echo_ttl_net_162`` and the kept macro net
``u_reply_rewrite.sram_rdata[190]`` on M2. Round 2 released both kept nets
and read 7,097, 521, 350, 22, 11, 11, 1, 1 and 0 (21.7 minutes); the stage
took 50 minutes. The 4,181 nets are the 380 changed ones, 3,793 neighbours
(116 of all of them clock nets), the 5 released nets and three that the
router changed (``net4652``, ``net7895``, ``net7971``).

The swap session found seven pins within 10 ps of the slew limit at SS, the
worst 257.8 ps at ``place4452/A``, and moved their three drivers to SLVT
(``hold8697``, ``beat_data[10]``, ``tx_tdata[122]``); with those no pin read
over 250 ps. The final session's ``check_drc`` reads 567 markers, 61 of them
not on S8's layout, 14 of those between two nets. The flow's own final report
read +3.9 ps setup and -3.0 ps hold (S8: +10.0 and +8.2).

E3's own abstract again ends at y = 210.659 um on twelve layers where
release 1.1's ends at 210.947: the via of ``net4533`` at the top edge, a
neighbour of the patch, is gone. Every pin line is equal and each obstruction
lies inside release 1.1's, so the top keeps release 1.1's abstract, which
covers every shape of E3 (``eco/echo_ttl/abstract_check.py``, seen to fail on
a grown obstruction and on a changed pin shape).

E3's slice sign-off, ``signoff run signoff/hre_slice_echo_ttl.toml -j 8
--record``, gave SIGNOFF FAIL: 27 checks passed, frozen, electrical, drc,
lvs, routing, ir, goals, bench, coverage and mutants among them, and two
failed::

    FAIL  slack        34 of 36 items passed, 154 s
            fail hold/func/FF: -0.003041 ns (at least 0), u_reply_rewrite.target[116]$_DFF_P_/QN to tx_tlast$_SDFF_PP0_/SI; 2 of 15955 endpoints miss, by 0.003145 ns in all
    ERROR equiv        5 of 6 items passed, 297 s
            error registers: 1 of 7393 registers' next states are undecided: u_insert_engine.u_key_hash.out_tag[3]
    SIGNOFF FAIL hre_slice_echo_ttl (not signed off): 27 passed; failed: equiv, slack; not applicable: antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv`` (rows ``hre_slice_echo_ttl``). The
hold path runs from ``u_reply_rewrite.target[116]``, whose leaf clock net
``clknet_4_5__leaf_u_reply_rewrite.target_clk`` E2 and E3 both routed again,
into ``tx_tlast``'s scan input, whose clock nets neither touched; the launch
clock arrives at 161.3 ps and the capture clock at 197.2 ps at FF. Flat timing
of E3 with T17 (``checks/flat_timing/run.sh`` into
``build/checks/flat_timing/echo_ttl``) fails at the same place, -3.04 ps in
func and shift at FF, and passes the other 9,814 checks. The equivalence check
left the same key-hash register undecided with ``patience = 2``.

E3's final layout, drawn by ``flow/slice_gds.py --picture`` from its GDS, is
``doc/pictures/hre_slice_eco_E3.png``; at that scale it looks as S8's does,
since the patch stands in a few groups beside the output registers.

For E4 the route keeps every clock net's wire, as it keeps macro and port
nets, and releases from the start the two kept nets that E3's round 1 named.

Run E4
------

E4 is release 1.2's slice. Its route took two rounds at eight threads::

    eco: round 1, 3677 neighbours of the patch cells and 5 released nets lose their wires, 316 macro, 101 port and 116 clock nets beside the patch keep theirs
    eco: round 1 of the detailed route ends with 1 violations
    eco: 1 violations of the ECO's nets name 1 kept nets, released next
    eco: round 2 of the detailed route ends with 0 violations
    eco: 4065 nets routed: 3677 neighbours, 6 released, the rest changed by the patch or ripped up by the router

Round 1 named the leaf clock net ``clknet_leaf_16_u_reply_rewrite.fifo_clk[0]``,
which round 2 released; its passes read 6,999, 461, 344, 25, 7, 7 and 0. The
stage took 33 minutes. The 4,065 nets are the 380 changed ones, the 3,677
neighbours, the 6 released nets and two that the router changed.

The swap session moved six drivers to SLVT for slew (``_53135_``,
``_44320_``, ``_43742_``, ``_36540_``, ``input5208`` and
``u_reply_rewrite.source_tail[33]``). The final session's ``check_drc`` reads
564 markers, 64 of them not on S8's layout, 7 of those between two nets, and
the flow's own final report reads (the new markers, from the stage's
``eco_new_drc.txt``, are 42 end-of-line keep-outs, 5 end-of-line spacings, 10
metal spacings, 6 corner spacings and 1 minimum width, the five rule types of
the 556 markers on S8's layout, whose sign-off DRC passed; sign-off's DRC
passes on E4 as well)::

    report: eco_final wns_ps 5.6 tns_ps 0.0 worst_hold_ps 9.1 cells 395979 slvt_pct 5.1 ...

E4's slice sign-off, ``signoff run signoff/hre_slice_echo_ttl.toml -j 8
--record``, gave SIGNOFF OPEN: 28 checks passed, slack (+5.6 ps setup, +9.0 ps
hold), electrical, drc, lvs, routing, ir, frozen, goals, bench, coverage and
mutants among them, and equiv stayed open as the tool row
``hre_slice_echo_ttl:equiv`` of ``signoff/pending``::

    OPEN  equiv        5 of 6 items passed, 221 s
            error registers: 1 of 7393 registers' next states are undecided: u_insert_engine.u_key_hash.out_tag[3]
    SIGNOFF OPEN hre_slice_echo_ttl (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

Its figures replace E3's rows in ``runs/signoff.csv``. The picture of E4's
final layout is ``doc/pictures/hre_slice_eco_E4.png``.

Equivalence of ``out_tag[3]``
-----------------------------

The check's prover is ABC, run as ``&fraig -x -C 50000; &sat -a -z -C
50000``. A run with ``patience = 8`` in place of 2 used the same command and
left the same register undecided, so the patience multiplies the time-outs
but not the conflict limit. The register's next state is an exclusive-OR of 45
bits of ``u_host_records.eng_rsp_key``, a tree of 44 two-input XOR and XNOR
cells in both netlists, but of another shape in the patched synthesis, which
maps the whole slice anew for delay. Exclusive-OR trees of different shape are
a hard case for SAT sweeping, and the ECO does not touch the cone.

``eco/echo_ttl/equiv_register.py`` (``make eco-echo-ttl-equiv``) stands in for
that one register. It walks the register's D cone in both netlists back to
register outputs, macro outputs and ports, with ``scan_en`` and
``test_mode`` at 0, checks that the cut points match by instance name, builds a
miter of the two cones in Yosys with the cells' Liberty functions, and proves
it with ABC's ``&cec`` at a limit of 10,000,000 conflicts::

    cut points 45 shared, 0 gold only, 0 gate only
    verdict Networks are equivalent.  Time =     0.59 sec
    result PASS

It compares the D function alone, since sign-off's check proved the clock and
enable of every register. Two self-tests mutate one gate of the layout's
cone, each of which the prover must reject: an XNOR swapped for an XOR, which
complements the parity, and an AND2 in an XNOR's place (``--self-test
and``), which differs from it only where both inputs are 1. Both miters are
rejected.

Where the two shapes come from was read with the same script, comparing S8's
own synthesis with the patched resynthesis: S8's synthesis maps the cone to
42 XNOR and 2 XOR cells of RVT, LVT and SLVT, the cells that E4's layout
still has, and the patched resynthesis maps it to 40 XNOR and 4 XOR cells, all
RVT. ABC maps the whole slice in one run, so the patch elsewhere changes the
shape of a cone that it does not reach. The three cones are equal by the
script's proof.

The tool row was tried again on 2026-12-25 with the same ``signoff 1.6d``
(``--only equiv``, 138 s) and gave the same undecided register. Sign-off's verdict stays OPEN, since
only the command's own proof counts.

ECO top
-------

T17's database equals itself, and ``[frozen]`` does not compare a database
with itself (E3). The ECO's top stage (``eco/echo_ttl/top_eco_db.tcl``) now
reads T17's final DEF with the ECO slice's own abstract and writes the ECO
top's database, whose slice master is the ECO slice's. Every obstruction of
that abstract lies inside release 1.1's (``eco/echo_ttl/abstract_check.py``),
so T17's wires clear the ECO slice and the top needs no repair. The top's
stream merges E4's GDS into T17's layout as before.

The top's sign-off on E4's views, ``signoff run signoff/hre_echo_ttl.toml -j 8
--record``, gave SIGNOFF OPEN with 29 checks passed, drc (30 minutes), lvs,
macros, routing, ir, equiv and rtl among them. ``[frozen]`` now compares the
two databases and passes every item of the table (netlist, clock tree,
placement, pins, pin order, outline and the layers M1 to M9 and V1 to V8), and
the goals read 0 cells moved, 0 added and 0 nets rerouted. The levels check
stays open while the slice's own run is OPEN::

    PASS  frozen       24 of 24 items passed, 158 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail hre_slice: build/signoff/hre_slice_echo_ttl/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN hre_echo_ttl (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Setup reads +15.3 ps at SS, on the output ``scan_out[7]`` from ``u_slice0``'s
model, and hold +9.0 ps at FF (T17 on S8's views: +18.9 ps at ``scan_out[106]``
and +9.0 ps). On E3's views the same run had read +1.8 ps; that figure was
not traced, and E3's views are no longer built.

Own checks on E4 and T17
------------------------

The steps of ``checks/run_all.sh`` for the ECO were run by hand on E4:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state simulation of both netlists
     - 224 checks pass; the fault run without the clear fails as it must
   * - scan shift, slice and top
     - every chain shifts; the swapped-chain fault fails as it must
   * - floorplan of the ECO slice
     - 18 checks pass
   * - flat timing of T17 with E4, func and shift at SS, TT and FF
     - 9,816 checks pass; setup +5.65 ps (func SS), hold +6.37 ps (func FF)
   * - port budgets
     - 2,037 of 2,037 ports within their share
   * - SLVT share
     - 8.51% (slice), 2.02% (top), 7.47% overall, against 32%
   * - IR-drop split
     - slice 0.478%, top 1.791%, 2.269% in all, against 1%, 2% and 3%
   * - own proof of ``out_tag[3]``
     - proved; both self-tests' mutants are rejected

The IR-drop split first failed on the ECO's reports, since it accepted only
the configuration names ``hre_slice`` and ``hre``; it now takes the names as
settings.

``make handoff RELEASE=1.2`` gathers 41 files from T17 and E4 into
``build/handoff/``, with their manifest in ``doc/handoff_manifest_1.2.txt``.
The slice pin table that it writes from E4's database equals S8's line for
line but for its title line. The pin tables first came from S8's database for
either release; ``handoff/pins.sh`` now reads the slice of the release that
it gathers.

Goals
-----

The patch netlist has 285 cells and changes 380 nets. Those are the ECO's own
goals in ``signoff/hre_slice_echo_ttl.toml``:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - derivation
     - E3, sign-off's figure
     - E4, sign-off's figure
   * - ``cells_moved``
     - 0
     - every S8 cell locked in the placement session
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - the patch leaves every S8 cell with its loads
     - 0
     - 0
   * - ``cells_added``
     - at most 285
     - the patch netlist's cells
     - 285
     - 285
   * - ``nets_rerouted``
     - at most 4,065
     - E4's route: 380 changed, 3,677 neighbours, 6 released and 2 that the router changed
     - 3,877 (goal then 4,181)
     - 3,742

Sign-off counts fewer nets with new wires than the route took up, because
some came back on their old wires. It also counts the final session's Vt swaps
as resized cells (3 in E3, 6 in E4). The neighbours and the released nets come
from the route, not from the patch's synthesis, so the last goal bounds the
run it was derived from: E3 kept no clock net and took up 4,181 nets.

Results
-------

.. list-table:: Release 1.1 against the ECO runs
   :header-rows: 1

   * - figure
     - S8 (release 1.1)
     - E2
     - E3
     - E4 (release 1.2)
   * - cells added, moved, removed, resized
     - none
     - 281, 0, 0, 0
     - 285, 0, 0, 3
     - 285, 0, 0, 6
   * - nets with new wires (route's count)
     - none
     - 3,885
     - 4,181 (sign-off: 3,877)
     - 4,065 (sign-off: 3,742)
   * - router's detailed-route violations
     - 0
     - 0
     - 0
     - 0
   * - ``check_drc`` markers on the final layout
     - 556
     - 560, 57 new
     - 567, 61 new
     - 564, 64 new
   * - sign-off's DRC deck
     - pass
     - pass
     - pass
     - pass
   * - sign-off setup and hold
     - +10.2 ps, +8.5 ps
     - +7.1 ps, +3.1 ps
     - +4.8 ps, -3.0 ps
     - +5.6 ps, +9.0 ps
   * - worst slew at SS
     - within 250 ps
     - 305.5 ps
     - within 250 ps
     - within 250 ps
   * - state
     - SIGNOFF PASS
     - SIGNOFF FAIL (electrical, equiv)
     - SIGNOFF FAIL (slack, equiv)
     - SIGNOFF OPEN (equiv, tool row)

E1 stopped at its final session's rule check (898 markers, 399 new), so it
has no sign-off figures.

Open and not checked
--------------------

- Sign-off's equivalence check leaves ``out_tag[3]`` undecided, so the slice
  is OPEN, and the top's levels check is open with it. Neither ECO
  configuration can pass ``signoff run --release`` while that row is open.
  ``--release`` runs of both (``--out build/signoff/release-*``) gave SIGNOFF
  FAIL: the slice with 29 checks passed and equiv failed, the top with 30
  passed and levels failed on the slice's result. Both record checks compared
  every figure with ``runs/signoff.csv`` and passed (28 and 29 items).
- The own proof covers the one register's D function alone. Its self-tests
  mutate one gate of the layout's cone (an XOR for an XNOR, and an AND2 for an
  XNOR); a mutant of the synthesized cone or of a cut point's pairing is not
  among them.
- ``make signoff`` from a clean checkout of commit ``5ae698e`` (4 hours 17
  minutes) passed release 1.1 at both levels, with all its own checks, and
  rebuilt E4 with the same final netlist and abstract. The ECO slice's
  sign-off then failed on size, gatesim and equiv, because no step built
  ``files.synth`` (``make eco-echo-ttl`` now does). The top's levels check
  failed with it, and the IR-drop split failed on the ECO's configuration
  names.
- ``make signoff`` from a clean checkout of commit ``55ed833``, after those
  fixes and with the locked limits beside it, took 4 hours 14 minutes on
  2026-12-25. Its summary::

      run-all: 26 steps, 0 failed, 2 open (not signed off)

  Release 1.1 gave SIGNOFF PASS at both levels (28 and 29 checks, the lock
  comparison among them). The ECO gave SIGNOFF OPEN at both levels: 28 checks
  passed at the slice with equiv open as its tool row, and 29 at the top with
  levels open on the slice's result. Every own-check step of both releases
  passed, among them flat timing at +15.10 and +6.83 ps for release 1.1 and
  +5.65 and +6.37 ps for the ECO, and the ECO's own proof of ``out_tag[3]``
  with its self-test. S8, T17 and E4's final netlists and the slice abstracts
  equal the manifests' checksums, the patched synthesis equals the working
  build's, and the four ``--record`` runs left ``runs/signoff.csv``
  unchanged. That commit's ``make eco-echo-ttl-equiv`` ran the XOR-swap
  self-test alone; the AND2 self-test came in the next commit and was run on
  the working build.
- Where the top's setup read +1.8 ps on E3's views was not traced.
- E1's trial repair route and its 542 clock-net markers: not followed up,
  since the whole-database route replaced the scratch session. The 425
  clock-net spacing violations of E2's third try look like the same rule,
  which the route now turns off on kept nets.
