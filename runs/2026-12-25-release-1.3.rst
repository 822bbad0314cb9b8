Release 1.3
===========

Release 1.3 is release 1.1's design with the change ``echo_ttl`` in the RTL.
The slice is built from synthesis of the merged RTL with S8's floorplan
(outline, pins and pin order, macro places and orientations, power grid and
scan plan), and the top on the slice's views. The merged sources equal the
ECO's patched copy file for file, and the slice's synthesis equals the ECO's
resynthesis byte for byte, so sign-off's equivalence check now compares the
layout with the netlist it was built from. It proves every register of S9,
``u_insert_engine.u_key_hash.out_tag[3]`` included, which the ECO's check left
undecided. Three slice runs and three top runs were made. S9 and T18 are the
release. The figures below come from the flow's logs, from ``signoff run``
with ``--record`` on S9 and T18 and from the project's own checks on them.

Slice runs
----------

S9a was S8's flow on the merged RTL. Sign-off failed four items::

    fail fanout/func/SS: 1 pins over; worst clkbuf_0_mgmt_in_clk/Y 49 (at most 32)
    fail setup/shift/SS: -0.59082 ns (at least 0), scan_en to u_rx_parser.stage1_entry[10][16]$_DFF_P_/SE; 1003 of 23419 endpoints miss
    fail port_skew/func/SS/clk_core: 0.048407 ns (at most 0.047059), u_host_records.write_data[174]$_DFF_P_/CLK at 0.2694, mean 0.3178
    fail slew/func/TT: 133.6 ps (at most 60), u_host_records.eng_rsp_key[0]$_DFFE_PP_/CLK

The shift miss is new with the timed enable. Timing-driven placement had
buffered ``scan_en`` as a chain: 31 BUFx3 cells in series, each with about 28
loads and the next buffer, 2.4 ns at SS against the slice's 2.0 ns. S8's tree
of the same kind happened to end at 975 ps. The other three came from the tree
stage's move of late port registers one level up the tree. S9a's tree was
wider than S8's (flops at 286.5 to 443.7 ps at SS against 307.7 to 402.2 ps),
so 52 registers moved against S8's one: 48 management registers onto one net,
and ``eng_rsp_key[0]`` onto a net 30 um away. Nothing moved an early register.

S9b adds two changes. The placement stage replaces the enable's buffers with
a tree of clustered buffers (``flow/enable_tree.tcl``: 512 BUFx6f over at most
24 loads, 64 and then 8 BUFx12f, and one root buffer). The tree stage moves a
late register only onto a net with room under 32 loads, takes back a move
whose clock slew passes 40 ps at SS, and puts a BUFx4 in front of the clock
pin of a port register more than 30 ps ahead of the mean. Sign-off passed
every item but two::

    fail slew/func/SS: 1 pins over; worst u_reply_rewrite.write_low[47]$_DFF_P_/D 0.2556 ns (at most 0.25)
    fail port_skew/func/SS/clk_core: 0.056748 ns (at most 0.047059), u_host_records.eng_rsp_key[0]$_DFFE_PP_/CLK at 0.3729, mean 0.3161

Its shift setup was +1.29 ns at SS. The slew miss is a data net of 40 by
35 um whose driver the final stage had already swapped to SLVT (270.7 ps
before the swap). The two ``eng_rsp_key`` registers sit in a branch whose
leaf buffers all arrive 55 to 60 ps after the port registers' mean, and the
move up to the net above was taken back for its slew (181.2 and 170.3 ps).

S9 adds two more. The global-route repair aims 20% under the slew limit
(``repair_design -slew_margin 20``), as the top's aims a quarter under it. A late
ungated port register first takes the leaf within 20 um whose output is
nearest the mean: ``eng_rsp_key[0]`` moved to ``clknet_leaf_120_clk_core_regs``
and ``eng_rsp_key[63]`` to ``clknet_leaf_6_clk_core_regs``. A gated register
keeps to its own clock gate's tree. The hold margin and every other setting
are S8's.

S9 gives SIGNOFF PASS with ``--record``, 28 checks::

    SIGNOFF PASS hre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Slice runs, sign-off figures
   :header-rows: 1

   * - run
     - setup, func SS
     - hold, func FF
     - setup, shift SS
     - failed items
   * - S9a
     - passed
     - passed
     - -590.8 ps
     - fanout, shift setup, port skew, clock slew
   * - S9b
     - +10.2 ps
     - +4.3 ps
     - +1,291.4 ps
     - slew, port skew
   * - S9
     - +8.0 ps
     - +0.5 ps
     - +1,285.3 ps
     - none

S9's hold at FF, +0.5 ps on the slice alone from ``scan_in[5]`` into the
first flop of chain 5, is the thinnest figure of the release. In flat timing,
where the top drives that pin, no hold path of the chip reads under +4.26 ps.
S9 has 3,924 hold cells against S8's 3,231: 2,382 from the tree stage's repair
(S8 1,807) and 458 from the global-route repair (S8 252), because S9's tree
spreads wider. Its SLVT share is 6.64% (S8 8.16%).

Top route stage
---------------

The route stage of T18 reads the constraints again on each new parasitics
estimate, and its detailed step extracts and reads the parasitics for SS and
FF before its report. The post-route repair aims the stream inputs and core
outputs above the constraints by the offset between the flat mean clock
arrival and the top's own, which it computes from the slice pins' arrivals and
the views' register latency. Its 10 ps hold margin stays, because the second
session routes every net again: an earlier top run repaired to +5.0 ps came
out at +0.4 ps after the new route. T18a and T18b are tops built on S9a's and S9b's views.

T18a, on S9a's views, showed the new route stage at work; its
post-route repair aimed 8 ps and placed 499 hold buffers. T18c, on S9's views,
aimed 14 ps but left ``tx*_tready`` at the SDC's figure, as release 1.1 did,
and flat timing then read one miss at FF::

    flat-timing: FAIL func FF: hold WNS -0.15 ps, TNS -0.15 ps

on ``tx1_tready`` into ``g_port[1].u_tx.u_skid2.skid_valid``, the port that
was already the flat worst in T17 (+6.83 ps). The aim now covers ``tx*_tready``
too. T18 is T18c with that change, which reruns the top from its global route.
Global and detailed route came out as in T18c, and only the post-route repair
differs.

.. list-table:: Top runs, route stage and repairs
   :header-rows: 1

   * - figure
     - T17
     - T18
   * - route report, setup and hold at SS and FF without wires
     - +122.1 ps, -73.9 ps (the stage's report)
     - +135.8 ps, -81.3 ps (logged beside the report)
   * - route report on the extracted wires, constraints read after them
     - setup not read, hold -7.6 ps at FF (a later session, *Release 1.1 hold review*)
     - +5.4 ps, -6.6 ps (the stage's report)
   * - hold buffers: tree stage, global route, post-route repair
     - 85, 112, 584
     - 7, 85, 708
   * - hold endpoints found by the global-route repair
     - 117 (constraints read without wires)
     - 84
   * - aim of the stream inputs above the SDC in the post-route repair
     - 12 ps, fixed, ``tx*_tready`` left out
     - 14 ps, derived (flat mean 13.8 ps ahead at SS, 10.7 ps at FF)
   * - hold cells on the 588 stream inputs, after global route and after the repair
     - 1,096 and 1,309
     - 1,127 and 1,460
   * - hold cells in the final netlist
     - 2,138
     - 2,036

The route stage's report is now a real figure: -6.6 ps of hold on the
extracted wires, which the post-route repair mends, against -81.3 ps without
wires. The global-route repair now sees the receive inputs that it missed in
T17 (84 endpoints here). The derived aim is 2 ps above T17's fixed one,
because S9's registers sit further ahead of the top's mean than S8's did, so
the stream inputs carry 151 more hold cells than in T17, while the top as a
whole has 102 fewer.

T18 gives SIGNOFF PASS with ``--record``, 29 checks, and flat timing of T18
with S9 passes every mode and corner::

    SIGNOFF PASS hre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat-timing: 9905 checks, 0 failed
    budgets: 2039 ports judged, 0 failures

Sign-off's worst setup is +18.7 ps at SS, from ``tx2_tready`` into port 2's
output clock gate, and its worst hold +4.3 ps at FF, from ``reg_addr[15]``.
Flat timing's worst hold, +4.26 ps at FF, is the same register-port path,
and ``tx1_tready`` no longer shows. The budget table and the worst flat paths
of T18 with S9 are committed beside this record.

Scan enable in shift
--------------------

In ``shift`` the constraints now time ``scan_en`` from the mean clock arrival
with a budget of its own: the tester takes 5.0 ns up to the top's pin, the
slice's input delay is 8.0 ns, and the slice's own tree has the last 2.0 ns
(*grenadine-hre specification*, section Top port budgets). Its path into the
``clk_reg`` flops of the top is bounded to 8.0 ns without clock latency and has
no hold check. ``checks/scan_enable`` gives the tree of each final level, from
the pin to every SE pin of a scan flop and every clock gate's SE (test enable)
pin, in ps after the ``scan_en`` pin::

    scan-enable: hre_slice: 591 cells in the tree: 73 BUFx12f_ASAP7_75t_R, 2 BUFx16f_ASAP7_75t_R, 1 BUFx2_ASAP7_75t_L, 1 BUFx4_ASAP7_75t_R, 1 BUFx6f_ASAP7_75t_L, 512 BUFx6f_ASAP7_75t_R, 1 INVx1_ASAP7_75t_R
    scan-enable: hre_slice: ends: 7393 SE pins, 71 clock gate SE pins, 0 slice scan_en pins, 15 other loads
    scan-enable: hre: 346 cells in the tree: 1 BUFx10_ASAP7_75t_L, 2 BUFx12f_ASAP7_75t_R, 11 BUFx16f_ASAP7_75t_R, 40 BUFx2_ASAP7_75t_L, 279 BUFx3_ASAP7_75t_L, 7 BUFx5_ASAP7_75t_L, 5 BUFx6f_ASAP7_75t_L, 1 HB4xp67_ASAP7_75t_R
    scan-enable: hre: ends: 8303 SE pins, 68 clock gate SE pins, 4 slice scan_en pins, 0 other loads

.. list-table:: Scan enable tree in shift, S9 and T18
   :header-rows: 1

   * - level, corner
     - worst slew
     - SE pins, earliest and latest
     - clock gate pins, earliest and latest
     - slice pins, earliest and latest
     - setup, hold
   * - slice, SS
     - 90.8 ps
     - 242.7, 434.3 ps
     - 251.6, 418.3 ps
     -
     - +1,285.3 ps, +137.4 ps
   * - slice, FF
     - 73.9 ps
     - 132.7, 258.8 ps
     - 138.3, 244.0 ps
     -
     - +1,582.2 ps, +55.8 ps
   * - top, SS
     - 187.3 ps
     - 170.6, 3,913.9 ps
     - 519.2, 3,704.2 ps
     - 166.1, 1,870.9 ps
     - +783.5 ps, +105.4 ps
   * - top, FF
     - 115.9 ps
     - 90.8, 2,155.1 ps
     - 287.1, 2,041.3 ps
     - 86.5, 1,050.6 ps
     - +1,717.5 ps, +59.6 ps

The slice's tree reaches its last SE pin 434 ps after its pin at SS, well
inside its 2.0 ns. The top's tree is still the placement's chain of BUFx3
buffers, 3.9 ns to its farthest SE pin at SS, which passes because the top's
own SE pins are timed against the whole period. Its latest slice pin is
reached 1.9 ns after the top's pin, inside the 3.0 ns that the slices' 80%
outside leaves. The top's capacitance and fanout on the tree reach 46.0 fF of
92.16 and 32 of 32.

Sign-off's crossings check lists the register-port crossings that the freed
enable brings into ``shift``: the handshake levels into their synchronizers and
the held command and read words, each with ``modes = ["shift"]`` and a reason.
It holds ``scan_en`` at 0 for its search (``[[inserted]]``), so the enable's
own path into the ``clk_reg`` flops is not listed there. The SDC bound covers
it, and sign-off's ``constrained`` check and ``checks/scan_enable`` read it
(setup +783.5 ps at SS on T18, against +914.6 ps into the ``clk_core`` flops). The slice has one
clock, so it brings no crossing.

Release 1.3 against release 1.1
-------------------------------

The figures are sign-off's with ``--record`` unless a row says otherwise.
Power is at TT on the ``test=workload`` activity, with the SRAMs' estimated
power inside it.

.. list-table::
   :header-rows: 1

   * - figure
     - S8 and T17 (release 1.1)
     - S9 and T18 (release 1.3)
   * - slice cells after synthesis, when routed
     - 34,355, 40,139
     - 34,551, 41,327
   * - top cells when routed
     - 30,829
     - 30,739
   * - hold cells, slice and top (final netlists)
     - 3,231 and 2,138
     - 3,924 and 2,036
   * - slice setup and hold
     - +10.2 ps, +8.5 ps
     - +8.0 ps, +0.5 ps
   * - top setup and hold
     - +18.9 ps, +9.0 ps
     - +18.7 ps, +4.3 ps
   * - flat timing, setup and hold
     - +15.10 ps, +6.83 ps
     - +8.95 ps, +4.26 ps
   * - shift setup, slice and top, SS
     - not timed on ``scan_en`` (held)
     - +1,285.3 ps and +744.3 ps
   * - power, slice and top with four slices
     - 49.7 mW, 201.5 mW
     - 49.9 mW, 201.9 mW
   * - SLVT share, slice, top and whole
     - 8.16%, 2.02%, 7.18%
     - 6.64%, 1.98%, 5.91%
   * - static IR drop, worst rail, slice, top and both
     - 0.478%, 1.791%, 2.269%
     - 0.557%, 1.795%, 2.352%
   * - top port-register skew, SS / TT / FF
     - 19.4 / 18.2 / 20.2 ps
     - 25.1 / 27.0 / 29.5 ps
   * - clock-pin slew at TT, slice and top
     - 44.8 ps, 27.8 ps
     - 48.4 ps, 28.8 ps

``checks/pins/against_release.sh`` compares both final databases with release
1.1's committed pin tables and outline::

    pins-release: layout: hre equals v1.1's table, 1602 pins in the same order
    pins-release: layout: hre_slice equals v1.1's table, 442 pins in the same order
    pins-release: layout: slice outline equals v1.1's (die 0.000 0.000 140.832 211.680 core 0.864 2.160 139.968 209.520)

``make pins`` on S9 and T18 changed only the run named in the pin tables'
first lines. The own checks all pass on S9 and T18: four-state (224 checks),
spine latency, scan shift at both levels (168 chains, longest 232), floorplan
(18 slice and 13 top checks), pins against release 1.1, scan enable (32 slice
and 42 top checks), flat timing, port budgets, SLVT share and the IR-drop
split.

Clean rebuild
-------------

``make signoff`` ran in a clean checkout of the release commit ``6fe6770``
(tag ``v1.3``), with an empty build folder and only the locked limits beside
the checkout. It built S9 and T18 from synthesis and passed every step in
132 min 29 s on 15 cores (691 min of processor time)::

    flow: hre_slice route took 2642 s
    flow: hre route took 417 s
    flow: hre eco took 404 s
    SIGNOFF PASS hre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    run-all: 15 steps, 0 failed, 0 open (not signed off)

The slice took 58 minutes to its views, the top 22 minutes to its GDS,
sign-off 38 minutes for both levels and the own checks 15 minutes.
``signoff run --release`` on the rebuild, each into a folder of its own, gave
SIGNOFF PASS at the slice (29 checks) and at the top (30 checks).

The rebuild was compared file by file with the working build in which S9 and
T18 were made:

- Both levels' synthesis netlists, final netlists and abstract views are
  equal byte for byte. The slice abstract's SPEF differs only in its
  ``*DATE`` line.
- Every stage report of both levels is equal, except the reports of run
  time.
- ``runs/signoff.csv``, which ``--record`` wrote again, is equal to the
  committed file, so each of sign-off's figures in the README repeats.
- The own checks' reports are equal, flat timing's and the budget table
  included. The only exception is the scan shift check's list of netlist
  paths, which names the build folder.
- ``make handoff`` on the rebuild gave 48 of the manifest's 50 file lines
  unchanged. The slice's flat SDC files of ``func`` and ``shift`` held the
  same lines in another order: ``write_sdc`` gives the derates of library cells
  in the order of its own tables, which differs between two sessions on equal
  inputs. Commit ``67c24ef`` sorts each run of such lines. ``make handoff``
  at ``67c24ef`` then wrote the same manifest on both builds, line for line,
  and that manifest is committed with this record.

Not checked
-----------

- S9's hold at FF is +0.5 ps on the slice alone. Its hold cells grew by 693
  over S8's with the same margin, and they were not recovered.
- The top's ``scan_en`` tree was left as the placement built it, a chain of
  BUFx3 buffers that reaches the farthest SE pin 3.9 ns after the pin at SS.
- Sign-off's port entry for ``scan_en`` at the top does not bind, because the
  locked limits' entry for every port in ``shift`` comes first. The top's 50%
  is held by its SDC, the budget table and ``checks/scan_enable``.
- T18a to T18c were checked by sign-off only in part (T18b: 13 groups, all
  passing), and T18a not at all.
