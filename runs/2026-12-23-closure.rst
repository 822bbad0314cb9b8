Closure: hold cells, IR margin, views per mode, the top's tree and north end
============================================================================

Runs S6 and T8 left the slice signed off with little IR margin and about
6,800 hold cells, and the top failing in timing, clocks, routing, DRC and LVS,
with flat timing missing hold at the slice outputs. Each cause was found in the
reports of those runs and fixed in the flow. The slice was built again (S7),
the top's tree and north end were tried on S6's views (runs C1, T9 and T10),
and the top was then built on S7's views (T11). The slice ran at six threads
and the top's back end at four.

Slice hold cells
----------------

S6's placement was timed through its tree with no repair, with ``scan_en`` and
``test_mode`` free. 4,015 endpoints were within the 8 ps hold margin. 2,761 of
them were scan inputs, and 2,725 of those lay between flops behind two
different clock gates, because the chains were stitched by location alone
(3,990 of 7,361 shift links changed gate). At FF the gated branches arrive at
154 to 177 ps and the free register tree at 172 to 213 ps::

    u_rx_parser.stage2_entry[6][0] (u_stage2_gate, CLK 163.8 ps) -> QN
      -> u_rx_parser.chain_start[0]/SI (clk_core_regs, CLK 240.7 ps)    slack -61.4 ps

Most of the rest were SRAM data inputs. The macros hold them for 50 ps and are
clocked after their gated write registers.

The chains are now stitched gate by gate: each domain's flops are grouped by
the clock gate behind them, the groups follow each other by nearest centroid
and the flops in a group by nearest neighbour, and each chain ends on the flop
nearest its ``scan_out`` pin. 87 links change gate. Hold repair in the slice
takes the kit's delay cells first, with the input ports kept out of that pass
(a delay cell is four to five times slower at SS than at FF, and those paths
are tight for setup), and global-route repair runs twice.

.. list-table::
   :header-rows: 1

   * - hold cells
     - S6
     - S7
   * - after the clock tree
     - 6,539
     - 1,612
   * - final
     - 6,756 (15.5% of cells)
     - 1,877 (4.8% of cells)
   * - on shift paths (global route)
     - 3,448
     - 141
   * - on SRAM inputs
     - 2,437
     - 835
   * - on input ports
     - 403
     - 554

Slice IR drop
-------------

S6's worst drop, 0.987%, was at ``clkbuf_3_5_0_clk_core_regs`` (BUFx12, 25 uW)
at (87.48, 149.85) um in the first row above bank 1. The taps cut the rows 2 um
from each macro, and the cell grid's M5 straps stopped at the same 2 um, so
that row's VDD rail had no via from x = 71.6 to 98.6 um and the buffer's
nearest via was 11.1 um away. S4 had the same gap, with a cell of 0.19 uW in
it. The cell grid now stops 1 um from each macro, and no cell in S7 is more
than 5.03 um from a rail via. S7's worst instance is
``clkbuf_sram_u_cuckoo_table_u_bank0_u_macro`` at (95.20, 103.95) um, 3.4 um
from its nearest via, at 0.479%.

.. image:: ../doc/pictures/hre_slice_ir_s6.png
.. image:: ../doc/pictures/hre_slice_ir_s7.png

The maps are drawn by ``flow/ir_map.py`` from sign-off's ``ir/VDD.voltage.csv``.

Slice, run S7
-------------

S7 was built from placement to its views with ``make slice-gds
slice-abstract``. Detailed routing took 49 minutes and ended at zero
violations. The first sign-off (24 minutes at six jobs) passed every judged
check and failed only ``record``, because its cell area was 5% below S6's
recorded figure::

    SIGNOFF FAIL hre_slice (not signed off): 28 passed; failed: record
      fail cell_area_um2: 5983.1, recorded as 6308.7 (within 126)

.. list-table::
   :header-rows: 1

   * - figure
     - S6
     - S7
   * - setup, func, SS
     - +30.0 ps
     - +39.6 ps
   * - hold, worst corner
     - +5.1 ps (FF)
     - +2.0 ps (FF)
   * - port skew at SS (limit 47.06 ps)
     - 32.3 ps
     - 31.5 ps
   * - clock slew at TT (limit 60 ps)
     - 45.7 ps
     - 46.6 ps
   * - static IR drop (limit 1.0%)
     - 0.987%
     - 0.479%
   * - power
     - 49.7 mW
     - 49.7 mW
   * - cells, cell area
     - 43,674, 6,308.7 um2
     - 38,791, 5,983.1 um2
   * - die area (goal 30,100 um2)
     - 29,811 um2
     - 29,811 um2

The hold margin is thinner than S6's. Its worst path runs from ``scan_in[27]``
through the input buffer to a chain's first SI. It read -20.1 ps after routing
and +1.9 ps after the final Vt swaps.

Slice views per mode
--------------------

The top's func-mode misses at the slices' scan inputs (up to -18.6 ps in T8)
are not real paths. In the slice's func session every one of the 7,464 SE pins
is a constant 0, and each of the 32 ``scan_in`` ports reaches only SI pins
(``scan_in[9]`` through ``input5233`` and two wire buffers to
``u_rx_parser.stage2_entry[8][12]/SI``). OpenSTA keeps the scan flop's
unconditional SI checks, so ``write_timing_model`` put setup and hold arcs on
``scan_in`` into the func view.

Sign-off reads one Liberty file a corner for a macro, whatever the mode (a
``[vars]`` entry set per ``[[mode]]`` in the lib path still gave the func file
in shift). The flow therefore writes a view per mode and corner
(``hre_slice_func_SS.lib``, ``hre_slice_shift_SS.lib``), and the file that the
top and sign-off read is the func view with the shift view's ``scan_in``
checks under ``when : "scan_en"``. OpenSTA turns them off under the func case
analysis and on in shift. The func session checks each scan input's endpoints
before it drops the arcs, and stops if one reaches a pin that no scan enable
holds. On T8 with these views, sign-off's slack check (run views-1) lost every
slice scan input from the func lists (12 failing endpoints became 6), and hold
at the slice scan inputs in shift is +60.6 ps at FF.

The views against flat timing
-----------------------------

Flat timing of T8 with S6 missed hold by -13.6 ps at SS and -18.6 ps at FF at
the slice reply outputs, which the top's own check did not show. Two causes
were found. The closing notes' traps were ruled out: the views were written
one corner a session, and without the driving cell.

- The top clocked ``u_slice2`` and ``u_slice3`` 25 to 70 ps before its own
  register mean, and the budgets assume the means meet. At FF,
  ``u_slice2/tx_tdata[7]`` launched at 284.5 ps and the spine captured at
  379.4 ps.
- ``write_timing_model`` ignores ``set_timing_derate`` and writes one delay
  table an arc, near the late arrival (FF ``tx_tdata[7]``: 214.9 ps at 5 fF,
  against 200.7 ps early and 209.1 ps late in the slice alone). The top derates
  that table both ways, so hold from slice outputs reads 12 ps (FF) to 24 ps
  (SS) better at the top than flat. Liberty cannot hold a second, early table
  on the same arc, and OpenSTA ignored one that was tried.

The first is fixed by the top's tree, which now clocks each slice pin at the
top's mean less the slice's register latency. That latency is written by the
views' func session (254.6 ps at SS and 150.8 ps at FF for S7). For the
second, the top's repair stages derate the slices' early cell delays to 0.89,
which matches the flat early delays at both corners. Sign-off's hierarchical
check still reads the view as it is, so flat timing remains the check of hold
at the slice outputs.

Median differences between flat and top slack at the slice ports on T8 with
S6 (func):

.. list-table::
   :header-rows: 1

   * - ports
     - SS
     - FF
   * - output hold
     - -23.5 ps
     - -11.7 ps
   * - output setup
     - +11 ps
     - +4.5 ps
   * - input setup (streams)
     - -38 ps
     - -18 ps
   * - input hold
     - -5 to -16.5 ps
     - -5 to -9 ps

The top's clock tree, run C1
----------------------------

T8's tree was the stock tree with sinks patched afterwards: far sinks on
buffers of their own and late port registers moved up the tree. The moves took
the port skew from 65.7 ps (T7) to 100.3 ps. The tree stage now builds a
planned tree:

- a trunk of seven BUFx12f from the south ``clk_core`` pin up the spine at
  x = 155 um, one stop every 60 um, clear of the sensor keep-out
- one BUFx8 tap a stop, which feeds the nearest clock gates (each moved to the
  centre of its registers when it stands more than 15 um away) and clusters of
  free flops of 30 um, each on a BUFx4 leaf
- ``clock_tree_synthesis -clk_nets`` on the tap, gate and leaf nets only
- delay chains of BUFx4, per tap and then per group, that bring every group to
  the latest at SS late and FF early alike
- one branch a slice pin, set so that the pin's arrival plus the slice's
  register latency meets the top's mean
- the same from the west ``clk_reg`` pin, with a trunk of two stops

Run C1 built this tree on T8's placement and routed it (24 passes, three
violations left as in T8, no post-route repair). Sign-off's clocks check
passed all its measured items:

.. list-table::
   :header-rows: 1

   * - figure
     - T8
     - C1
   * - port registers against the mean, SS (limit 47.1 ps)
     - 100.3 ps, 130 over
     - -17.1/+19.6 ps
   * - the same at TT
     - 77.3 ps
     - -21.1/+16.7 ps
   * - the same at FF
     - 63.4 ps
     - -24.3/+16.7 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 78.5 ps, 14 pins
     - 22.7 ps
   * - hold buffers from the tree stage
     - 2,753
     - 2,192
   * - final setup and hold, flow report
     - -78.8 / -11.1 ps
     - -22.7 / -2.7 ps

The slices ended within -21.5 to +6.9 ps of the top's mean. The drift from
the tree stage came from the placement's clock-wire model, which is
pessimistic on the long trunk wires (19.5 ps by stop 2 after extraction).

.. image:: ../doc/pictures/hre_clock_tree.png

The picture shows the tree of the new placement: trunk in red, slice branches
in orange, taps and leaves in blue (``flow/clock_picture.tcl`` and
``flow/clock_picture.py``).

The top's north end, runs T9 to T11
-----------------------------------

These runs used slice S6's views and T8's tree stage, at four threads.

T8's last router violations, and its DRC and LVS failures, sat in an
overloaded north end. The stage boxes of ports 1 and 2 put their port
registers under the neighbouring port's pins, the placer packed port 0's and
port 3's pipelines between the pins, and 77 pins stood on strap tracks. The
incremental global route had overflowed in 10 places, but the congestion check
read a report file that the router never wrote as zero.

Each port's input and output registers (293 flops) now stand in columns under
its own pins, between the M5 straps, on every second row (y = 405.8 to
432.0 um). The band is held to 45% in global placement. A first try without
that overflowed 9 places at x = 156 um, from port 0's skid logic packed into
the band at 60 to 86%; with it the band is at 45 to 68%. Pins go only on
tracks 0.1 um clear of the straps of their own layer, and M3 pins also clear
of the M5 straps, whose via stacks fill the M3 and M4 tracks. T10 also keeps
the pins off the M7 straps, which stop 2.2 um short of the edge. The hold cells
of port paths are moved beside their flops at global route and after the
post-route repair. Detailed routing has no pass limit, and both routing stages
fail unless they end at zero violations.

.. image:: ../doc/pictures/hre_north_congestion_T8.png
.. image:: ../doc/pictures/hre_north_congestion_T10.png

The maps show global-route usage in the north 60 um of the spine, T8's routed
again with the stage's final settings, and T10's (``make top-congestion``).

.. list-table::
   :header-rows: 1

   * - figure
     - T8
     - T9
     - T10
     - T11
   * - pin to flop, mean / max
     - 27.9 / 78.5 um
     - 14.8 / 32.3 um
     - 14.8 / 32.3 um
     - as T10
   * - congested places at global route
     - 10 (read as 0)
     - 0
     - 0
     - 0
   * - north-end tiles at 90% or more
     - 811
     - 1
     - 3
     - as T10
   * - detailed-route violations by pass
     - 10,241 ... 3 after 24
     - 6,631, 727, 496, 14, 1, 1, 1, 0
     - 6,552, 733, 459, 3, 0
     - as T10
   * - sign-off setup
     - -79.8 ps
     - -17.6 ps (slice scan inputs)
     - -23.0 ps (slice scan inputs)
     - -20.6 ps (slice scan inputs)
   * - sign-off hold at FF
     - -11.1 ps
     - -0.03 ps
     - -2.1 ps
     - +0.76 ps
   * - routing, LVS
     - 3 violations, 1 short
     - clean
     - clean
     - clean
   * - DRC
     - 4 markers
     - clean
     - not run
     - not finished
   * - hold cells on port paths, distance to flop
     - 815, 19 um
     - 993, 0.5 um
     - 901, 0.5 um
     - 1,041, 0.6 um

T11 differs from T10 in its post-route repair, which reads the constraints
again after each extraction. The budgets count from the mean clock arrival at
the registers, which the SDC measures as it is read. Read before the new
extraction, the stream inputs had been repaired to +7.8 ps of hold in T10 and
came out at -2.4 ps.

The hold cells on port paths did not fall. The registers are now close to
their pins, so the wires add less delay, and with T8's tree the port registers
were still clocked late. The scan-input misses went with the views of
section *Slice views per mode*.

The top on S7's views, runs T12 to T14
--------------------------------------

T12 built the top from its floorplan on S7's views, with the planned tree and
the north-end fixes, at four threads. Its post-route repair still read the
constraints before its new extraction. The tree stage put all 1,248 port
registers within the limit of the mean (SS 576 to 613 ps, mean 594.2 ps; FF
338 to 358 ps, mean 345.8 ps), and the slice branches ended -11.4 to +5.8 ps
from their targets.

.. list-table::
   :header-rows: 1

   * - stage (flow report, SS setup / FF hold)
     - T12
   * - placement
     - -0.2 ps / not timed
   * - clock tree
     - -4.0 / +6.3 ps
   * - global route
     - +8.7 / +5.2 ps, no congested place
   * - detailed route
     - 0 violations
   * - post-route repair and its route
     - 0 violations
   * - final
     - -17.8 / -2.9 ps

Sign-off (recorded with ``--record``) passed clocks (16 of 16 items),
routing, LVS, power, IR, gate simulation, equivalence and the rest it reached,
and failed two checks:

- ``slack``: setup -11.7 ps at SS in func from ``u_slice0/scan_out[23]`` to
  the top's ``scan_out[23]`` at the south edge, and hold -4.04 ps at FF at
  ``rx1_tdata[72]`` (54 endpoints, all stream inputs)
- ``electrical``: 253.8 ps of slew at the D pin of
  ``u_reg_cdc.command_addr[2]``, limit 250 ps

The DRC report of that run was not read before the machine was replaced.
Flat timing on T12 with S7 (``make flat-timing``) passed shift at SS and TT
and every slice port's budget share, and missed func setup at SS by -16.9 ps,
func hold at TT by -0.55 ps and at FF by -14.8 ps (the stream inputs,
``rx2_tdata[40]`` first), and shift hold at FF by -4.58 ps. At the stream
inputs flat timing read hold up to 10.8 ps worse than the top's own timing,
because the reference register of the port budgets is chosen from every
register of the flat netlist, the slices' included.

T13 repeated T12's post-route repair on T12's routed database with the
constraints read after each extraction. The repair, timed on the extracted
routes, took setup from -16.9 to +5.3 ps and hold from -9.2 to +10.0 ps. T14
was the same with a hold margin of 20 ps. The machine was shut down during
T13's detailed route and T14's repair, and both databases were lost with it.

The final slice, run S8
-----------------------

S8 is S7's flow with the hold margin of every slice repair raised from 8 to
14 ps. The sign-off command's notes on closing give hold inside an ASAP7 block
4 to 6 ps worse in flat timing than alone, and S7 had signed off at +2.0 ps.
S8 was built from synthesis with ``make slice-gds slice-abstract`` at six
threads on a new machine: placement 6 minutes, clock tree 4, global route 8,
detailed route 106 (zero violations after 7 passes; the first pass alone
took 29 minutes), final stage and views 10. Sign-off with ``--record`` took
50 minutes at four jobs::

    SIGNOFF PASS hre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - S7
     - S8
   * - setup, func, SS
     - +39.6 ps
     - +10.2 ps
   * - hold, worst corner
     - +2.0 ps (FF)
     - +8.5 ps
   * - port skew at SS (limit 47.06 ps)
     - 31.5 ps
     - 32.0 ps
   * - clock slew at TT (limit 60 ps)
     - 46.6 ps
     - 44.8 ps
   * - static IR drop (limit 1.0%)
     - 0.479%
     - 0.478% (VDD), 0.455% (VSS)
   * - power
     - 49.7 mW
     - 49.7 mW
   * - cells, cell area
     - 38,791, 5,983.1 um2
     - 40,139, 6,118.1 um2
   * - hold cells (instances named ``hold*`` in the final netlist)
     - 1,877
     - 3,231
   * - die area (goal 30,100 um2)
     - 29,811 um2
     - 29,811 um2

The views' register latency from the slice's ``clk_core`` pin (7,393
registers, clock gates and SRAMs left out) is 253.9 ps at SS (205.1 to
322.8), 188.7 ps at TT (153.4 to 245.2) and 151.4 ps at FF (123.6 to 201.2).
The six extra picoseconds of hold margin cost 29 ps of setup and 1,354 hold
cells against S7.

The final top, run T15
----------------------

T15 was built from synthesis on S8's views with ``make top-gds`` at twelve
threads: placement 9 minutes, tree 4, global route 4, detailed route 24
(zero violations after 22 passes). The tree stage put the 1,249 port
registers at 582.8 to 610.2 ps at SS (mean 596.0) and 340.7 to 357.3 ps at
FF (mean 346.6), and the slice branches within -9.3 to +11.6 ps of their
targets. The post-route repair ran three times on the same routed database,
each with its full detailed route ending at zero violations:

.. list-table::
   :header-rows: 1

   * - repair
     - change
     - final flow report, SS setup / hold
   * - first
     - core inputs aimed 12 ps further above hold, core outputs 12 ps
       further above setup, slew 10% under the limit
     - -50.8 / +7.9 ps
   * - second
     - ``tx*_tready`` out of the extra hold aim
     - -53.9 / +8.2 ps
   * - third
     - each new delay cell set beside its one load
     - +18.5 / +9.0 ps

The first two failed at one endpoint, ``g_port[3].u_tx.u_output.u_clock_gate``:
an HB4xp67 that the hold repair set at ``tx3_tready``'s input buffer drove
5.4 fF to the gate's logic, 158 ps at SS. The repair times a new net without
its wire, so it read that path at +5.2 ps. Flat timing of the second repair
with S8 passed every hold check (func FF +8.2 ps, SS +16.3 ps, TT +15.2 ps,
shift SS +12.9 ps) and failed only func setup at SS, -44.9 ps at the same
place.

T15's sign-off with ``--record`` passed 28 checks (setup +17.4 ps, hold
+9.0 ps, DRC, LVS, routing, IR drop, clocks and electrical) and failed one,
crossings: chain 167, of the ``clk_reg`` domain, ended on
``u_reg_cdc.u_sync_acknowledge.stage1``, so that a synchronizer's first stage
fed ``scan_out[167]`` as well as its second stage. The stitching moves a first
stage back one place only, and that chain ended on three of them in a row.

Flat timing of T15 with S8 first read func setup at SS at -28.02 ps, from
``scan_in[30]`` to the SI pin of
``u_slice0/u_mgmt_regs.g_counter[8].count_low[8]``: OpenSTA keeps a scan
flop's SI check with SE held at 0, a path that func mode does not have
(section *Slice views per mode*). The check now cuts each scan input from the
SI pins that it reaches in func, and only where constant propagation under the
mode's case analysis gives every such SE a 0; a scan input that reaches any
other endpoint stops the session. A fault pass releases ``scan_en`` and is
seen to refuse the proof. With it, T15 with S8 passed all six sessions:
func setup at SS +15.82 ps, hold +9.04 ps at FF and +13.41 ps at SS, 168 scan
inputs cut from the 168 SI pins they reach.

Chain ends, run T16
-------------------

T16 is T15's routed database with the post-route repair run once more. The
repair now looks at the end of every chain before it repairs timing, and
where a chain ends on synchronizer first stages it moves the last flop that
is no first stage to the chain's end; in T16 that is
``u_reg_cdc.u_sync_reg_flush_ack.q`` on chain 167, the one chain moved. The
new shift links are repaired and routed with the rest: the hold repair
inserted 564 cells, 1,206 hold cells stand on 588 stream inputs, 1,135 nets
were routed again globally, and the detailed route ended at zero violations. ``make top-gds`` ran the repair,
the final stage and the GDS in 24 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - T15
     - T16
   * - flow report, SS setup / hold
     - +18.5 / +9.0 ps
     - +18.8 / +8.2 ps
   * - sign-off
     - FAIL, crossings
     - SIGNOFF PASS, 29 checks
   * - sign-off setup / hold
     - +17.4 / +9.0 ps
     - +19.8 / +8.2 ps
   * - flat timing func SS setup, FF hold, SS hold
     - +15.82, +9.04, +13.41 ps
     - +15.35, +8.19, +14.36 ps
   * - flat timing shift SS setup, FF hold
     - +745.18, +9.04 ps
     - +745.87, +8.19 ps

The worst items of T16's sign-off (``signoff run signoff/hre.toml --record``):

.. code-block:: text

   slack      setup/func/SS         0.02392 ns, tx2_tready to g_port[2].u_tx.u_skid2.u_skid_gate.u_icg/ENA
   slack      output_setup/func/SS  0.019829 ns, u_slice3/scan_out[13] to scan_out[109]
   slack      hold/func/FF          0.008188 ns, g_port[3].u_rx.u_stage1.out_data[96] to g_port[3].u_rx.u_stage2.out_data[96]/D
   slack      output_setup/shift/SS 4.641 ns, u_reg_cdc.u_sync_reg_flush_ack.q/QN to scan_out[167]
   clocks     port_skew/func/SS     0.020027 ns (at most 0.047059), 0 of 1249 port registers over
   clocks     slew/func/TT          26.316 ps (at most 60), 0 of 8303 pins over
   electrical slew/func/SS          worst _24156_/A 0.2262 ns (at most 0.25)
   ir         drop/VDD              1.7907 % (at most 2), 12.5 mV at u_slice3 (271.296, 328.137)
   SIGNOFF PASS hre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks on T16 and S8 (``checks/run_all.sh`` steps, run one
by one): scan shift passes at both levels (168 chains of the top, longest 232
flops, 37,875 scan flops all on a chain; the slice's 32 chains), the four-state
netlist run passes 224 checks, the floorplan checks pass (13 top, 18 slice),
the SLVT share is 7.18% of the whole design, the IR-drop split is 0.478% in
the slice and 1.791% at the top (2.269% in all, against 3%), and the pin check
passes 13 checks. The budget table judges 2,037 ports with no failure.

.. image:: ../doc/pictures/hre_final.png
   :width: 480

The routed top, run T16 (``make top-gds``).

Surviving mutants
-----------------

The final sign-off runs left seven mutants alive, three at the slice (S8) and
four at the top (T16), with both levels above the mutant limits.
``make bench-mutants`` applies each to a copy of the RTL, a top-level one to
its named slice instance alone, and runs the bench runs that reach it; the
unchanged copy passes the same runs first.

.. list-table::
   :header-rows: 1

   * - survivor
     - fault
     - result
   * - 9, 106
     - bank match of ``cuckoo_table.bank_ce`` stuck (line 123)
     - caught by the probe's bank-enable check (``slice 3: banks enabled 0101
       with we 0000``)
   * - 92
     - bit 6 of counter 5's high word stuck at 0 (``mgmt_regs``, line 91)
     - caught by the slice counter bench after 4,194,304 dropped frames
       (``DROP_OTHER reads 0``)
   * - 2
     - pad test of ``rx_parser.own_entry`` stuck (line 563)
     - survives: it acts only on the last byte of a frame
   * - 19
     - options window enable stuck at 1 (``rx_parser``, line 518)
     - survives: the extra loads are never read
   * - 31
     - position bit of path entry 7 inverted (``insert_engine``, line 229)
     - survives: read only at step 8, where no victim is chosen
   * - 99
     - ``access`` inverted for ``rec_req_host`` (``mgmt_regs``, line 294)
     - survives: needs two record accesses in consecutive cycles, which the
       management port never makes

The run ends ``mutants: FAIL, 3 of 7 caught, survived: s2 s19 s31 s99``, and
the four stay open as ``bench_mutants``. Sign-off's bench leaves the probe out
and does not run the four-minute counter bench, so its mutants check still
lists 9, 106 and 92 when it draws them.

Release 1.0
-----------

With the bench of the mutant tests in place, ``signoff run --release`` gave
SIGNOFF PASS at both levels on the final databases: 29 checks at the slice
(S8) and 30 at the top (T16), whose levels check read the slice's release
report. A clean-clone run of ``.ci/run`` with an empty home folder passed in
32.5 minutes on the same bench and flow.

Reproduction of the top
-----------------------

``make top-gds`` in a fresh clone of ``v1.0``, with the slice's build folder
of S8 copied in, rebuilt the slice's timing views (each identical to S8's) and
the top from synthesis at twelve threads in 62 minutes, routing and repairing
to zero violations. It did not repeat T16 bit for bit. Synthesis, the views,
placement and the scan chains came out identical, but the tree stage left
29,782 cells against T15's 29,779 at the same slack, and the later stages
differ from there:

.. list-table::
   :header-rows: 1

   * - flow report
     - T15 / T16
     - clone of ``v1.0``
   * - tree, SS setup / hold
     - +1.1 / +7.3 ps
     - +1.1 / +7.3 ps
   * - global route, SS setup / hold
     - +8.4 / +1.9 ps
     - +8.1 / +1.6 ps
   * - post-route repair: hold cells inserted, on stream inputs
     - 564, 1,206
     - 630, 1,173
   * - final, SS setup / hold
     - +18.8 / +8.2 ps
     - +17.3 / +7.6 ps

So the hand-off manifest's checksums of the top's layout files hold for the
databases of T16 and not for a rebuild. The clone's layout was not run
through ``signoff``.
