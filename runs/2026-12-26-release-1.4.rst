Release 1.4
===========

Release 1.4 is release 1.3's function with the hold cells, clock trees and power
recovered at their causes. The slice runs are S10, S10b and S10c and the top
runs T19a and T19. S10c gives SIGNOFF PASS, and no top is signed off yet. This
record gives the baseline of S9 and T18 that the fixes were chosen from, each
fix with its cause and the trials behind it, the figures before and after, and
what failed or went unchecked.

Baseline of release 1.3
-----------------------

The figures come from S9's and T18's stage databases, from sign-off's
per-instance power table of their ``--record`` runs, and from sessions of
OpenSTA on their final layouts with sign-off's extracted parasitics, one corner
a session. ``checks/hold_cells`` fails on both levels of release 1.3, and
``checks/power_groups`` reconciles sign-off's power figure with its table::

    hold-cells: hre_slice: FAIL, 3924 hold cells, over 2000
    hold-cells: hre: FAIL, 2037 hold cells, over 1000; 1460 on the stream inputs, over 600
    power-groups: hre_slice: table 30.850 mW, sign-off's internal + switching + leakage 30.850 mW; table + 19.000 mW = 49.850 mW against power_mw 49.850 mW
    power-groups: hre: table 2.541 mW, sign-off's internal + switching + leakage 2.541 mW; table + 199.401 mW = 201.942 mW against power_mw 201.942 mW

Release 1.3's record took its hold-cell split from the repair's ``RSZ-0032``
lines, which count too few at the tree stage (``Inserted 1727`` and ``655``
where the tree stage's database holds 3,472 new cells, ``Inserted 7`` where
T18's holds 1,244). The databases give the split below, and T18 holds 2,037
hold cells, not 2,036.

.. list-table:: Hold cells by the stage that placed them
   :header-rows: 1

   * - level
     - tree stage
     - global route
     - post-route repair
     - final
   * - S9
     - 3,467
     - 457
     - none
     - 3,924
   * - T18
     - 1,244
     - 85
     - 708
     - 2,037

.. list-table:: Hold cells by cause, from the start and end points that each cell reaches
   :header-rows: 1

   * - cause
     - S9
     - T18
   * - scan shift link (a flop into SI pins only)
     - 971
     - 183
   * - SRAM input
     - 918
     - none
   * - port input (T18: the rx stream inputs)
     - 906
     - 1,462
   * - functional path between flops
     - 651
     - 359
   * - mixed, or another port
     - 478
     - 33

Power at TT on the workload splits as follows (mW). Sign-off's ``power_mw`` is
the table's sum plus the 19.0 mW of SRAM estimates of the locked limits for a
slice, and the top counts each slice with the slice run's figure.

.. list-table:: Power by group, S9
   :header-rows: 1

   * - group
     - cells
     - mW
   * - SRAM macros, Liberty part (25.72 mW of it their clock pins)
     - 9
     - 26.889
   * - clock tree buffers and inverters
     - 1,025
     - 1.897
   * - clock tree dummy loads and delay buffers
     - 659
     - 0.489
   * - clock gates
     - 71
     - 0.027
   * - registers (98.5% of it their clock pins)
     - 7,393
     - 1.376
   * - combinational logic, repeaters and port buffers
     - 27,664
     - 0.161
   * - hold cells
     - 3,924
     - 0.012
   * - leakage of all standard cells (LVT 0.032, RVT 0.003, SLVT 0.035)
     -
     - 0.071
   * - SRAM estimates of the limits
     -
     - 19.000
   * - ``power_mw``
     -
     - 49.850

Every macro clock pin toggles in every cycle, at 1.345 pJ an edge in the kit's
Liberty, while ``ce_in`` is high in 2.1% (banks), 2.7% (records) and 3.2%
(frame buffer) of the cycles. Hold cells draw almost nothing, and all the
standard cells of a slice leak 0.07 mW at TT, so hold-cell and threshold-voltage
recovery save area and cells rather than power. The top's own 2.54 mW is 1.84
mW of clock network, 0.53 mW of it in the 191 delay buffers of its tree, and
0.52 mW of registers.

The slice's registers sit 290 ps (SS) and 168 ps (FF) after its clock pin on
average, 211 to 347 ps and 121 to 218 ps from first to last. The tree builder
puts the 71 clock gates on a tree of their own and delays the ungated
registers' tree by three BUFx12 (about 100 ps at SS) to match them. The top's
own registers sit about 610 ps (SS) and 372 ps (FF) after its pin, balanced to
the slices' registers, which the top's branches reach at 283 to 342 ps (SS)
and which sit about 280 ps further inside. A stream input register's clock
passes 20 cells, seven trunk buffers up the spine, five delay buffers at its
tap and one ahead of its port group's gate among them, 416 ps at FF. On the
worst stream-input hold path at FF (``rx0_tdata[104]``, +18.1 ps over two
delay cells) the capture register stands 68.0 ps after the register that the
input budget refers to, 38.2 ps of it from the 5% derates, which credit no
common clock path to an input delay on a reference pin.

Between S9's global route and its final layout, 99% of the 5,520 endpoints
within 10 ps of the repair's aim lost at most 2.6 ps of hold at FF, and 99.9%
at most 5.9 ps. The largest loss, 12.5 ps, is ``scan_in[5]`` into the first
flop of its chain, sign-off's worst path (+0.5 ps), whose input wire the
global-route estimate overstated. Larger losses elsewhere fall on endpoints
with 80 to 220 ps of slack.

SRAM clock gating
-----------------

The macros' clock pins were 25.7 mW of S9's 30.9 mW of Liberty power, so the
largest saving lies there. Each SRAM wrapper now clocks its macro through a
clock gate enabled by the macro's ``ce_in`` (*grenadine-hre specification*,
section Memories). The function is unchanged: the bench passes its 13 runs,
and sign-off's groups ``design``, ``bench``, ``coverage`` and ``mutants`` pass
at both levels with release 1.3's survivors. The tree stage takes the nine
gates off the clock net before the tree is built, as it took the macros' clock
pins before, and hangs each gate in front of a BUFx8 beside its macro
afterwards. The slice's table fell from 30.85 mW to 5.55 mW in S10's
sign-off, its macros from 26.89 mW to 1.81 mW.

Slice hold recovery
-------------------

Trials at the tree stage, all on S10's placement, decided the settings. Each
row gives the hold cells in the tree stage's database and the stage's own setup
report.

.. list-table:: Tree-stage trials on S10's placement
   :header-rows: 1

   * - trial
     - hold cells
     - setup
     - register median at SS
   * - release 1.3's settings: 14 ps margin, input ports held out of the delay cells
     - 3,331
     - +1.8 ps
     - 351.2 ps
   * - 14 ps margin, delay cells on the input ports too
     - 2,763
     - +1.8 ps
     - 351.2 ps
   * - 4 ps margin, delay cells on the input ports (S10's setting)
     - 1,066
     - +11.8 ps
     - 351.2 ps
   * - as above, without the tree builder's dummy loads
     - 1,258
     - -11.6 ps
     - 344.6 ps
   * - as above with dummy loads, SRAM gates moved up to 20 ps of input setup
     - 1,127
     - -4.4 ps
     - 351.2 ps
   * - as S10, ``-no_insertion_delay``
     - 1,132
     - +15.7 ps
     - 424.3 ps
   * - as S10 with the restitch, clock gates clustered by 12 within 80 um
     - 1,452
     - -1.4 ps
     - 356.0 ps
   * - as above, register clusters of 24 within 60 um
     - 1,410
     - +2.3 ps
     - 360.3 ps

The margin is the main cause. The repair aimed 14 ps above hold, where S9's
final layout shows that 99% of the endpoints near that aim lose at most 2.6 ps
between global route and sign-off, and 99.9% at most 5.9 ps. S10 aims 4 ps
above hold at the tree stage and at global route. The final stage, which runs
on the extracted wires, now slows to RVT every cell on a path under 10 ps
whose own setup keeps 60 ps, not only the launching flop, so no cell or wire
is added after routing. In S10 the detailed route left the hold at -14.9 ps
on the extracted wires, and the final stage moved 442 cells to RVT and ended
at +1.0 ps::

    report: route wns_ps 19.3 tns_ps 0.0 worst_hold_ps -14.9 cells 38124 ...
    final: 442 cells on hold paths moved to RVT
    report: final wns_ps 14.1 tns_ps 0.0 worst_hold_ps 1.0 ...

With the delay cells allowed on the input ports, one delay cell replaces two or
three BUFx2 on a port path, and the repair's second pass with buffers found
almost nothing left. Moving a macro's gate one tree level up clocks it about
one buffer stage earlier: the banks went up one or two levels, the frame
buffer three and ``u_rec2`` one, while the three other record macros, whose
address paths keep under 90 ps of setup, stay where they are. The tree builder's dummy loads stay, because the tree
without them needed more hold cells and missed setup, and the register
latency was not shortened by the clustering trials, which cost 400 more hold
cells.

``flow/scan_restitch.tcl`` stitches the slice's chains again once the tree is
built (*grenadine-hre specification*, section Test and clock gating). On S10 it
took the links between leaf groups from 2,557 to 847 and the farthest chain
end from 177.3 um to 25.4 um of its pin. At the 4 ps margin it saves few hold
cells (on S9's placement 25 of 2,019, all on shift links), where at 14 ps it
saved 690. It is kept for the chain ends and for the shift links that the
margin no longer covers::

    cts: scan traced 32 chains of 7393 flops in 820 leaf groups
    cts: scan 2557 links across leaf groups before and 847 after, longest chain 232 flops, last flops up to 25.4 um from their pins (177.3 before), 60 link buffers removed

S10 reached global route with 1,146 hold cells (1,025 from the tree stage, 121
from global route), setup +8.9 ps and hold +4.0 ps, and routed in 42 minutes
with no violation. Its sign-off with ``--record`` failed one item only::

    fail slew/func/TT: 65.076 ps (at most 60), u_rx_parser.message_class[0]$_SDFFE_PP0P_/CLK; 1 of 7393 pins over
    SIGNOFF FAIL hre_slice: 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The register is a port register that the tree stage found 25 ps late and moved
onto the net above its leaf, which is driven from 68 um away. Every other item
passed, with setup +15.0 ps, hold +1.1 ps at FF, ``power_mw`` 24.55 mW and IR
drop 0.696%. S10b leaves a late port register on its own leaf where the net
above is driven from farther than 30 um (four registers), and is S10
otherwise.

S10b's sign-off with ``--record`` failed the same item at 65.6 ps and passed
every other one::

    fail slew/func/TT: 65.596 ps (at most 60), u_rx_parser.message_class[0]$_SDFFE_PP0P_/CLK; 1 of 7393 pins over
    SIGNOFF FAIL hre_slice (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The tree builder itself, not the tree stage's moves, had left that register on
``clknet_4_9__leaf_clk_core_regs``, a net that also feeds leaf buffers, 68 um
from its driver. An SLVT driver brought it only to 64.3 ps on S10b's extracted
wires. Run S10c moves a register on such a net more than 30 um from its driver
onto the nearest ungated leaf's net, and moved that one register::

    cts: u_rx_parser.message_class\[0\]$_SDFFE_PP0P_ moved from clknet_4_9__leaf_clk_core_regs to clknet_leaf_24_clk_core_regs
    cts: 1 registers moved off upper tree nets

S10c routed with no violation and ended at setup +10.3 ps and hold +1.4 ps in
the flow's final report, with 1,164 hold cells (1,025 from the tree stage, 139
from global route). Its views put the registers 259.3 ps (SS), 192.6 ps (TT)
and 154.6 ps (FF) after the clock pin. Only sign-off's ``clocks`` and ``slack``
groups ran on it, and every item of theirs passed, the clock-pin slew at TT at
47.7 ps; the clocks group failed only on the pending row of S10b's slew, which
then matched nothing and was removed::

    PASS  slack        36 of 36 items passed, 127 s
    FAIL  clocks       10 of 11 items passed, 238 s
            fail pending/slew/*/TT: nothing fails under the pending row hre_slice:clocks:slew/*/TT: remove the row

S10c's full sign-off with ``--record`` then passed, and ``runs/signoff.csv``
holds its slice figures: power 24.55 mW, setup +10.3 ps, hold +1.8 ps, IR drop
0.655%, 38,136 cells::

    SIGNOFF PASS hre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` on S10c, into a folder of its own, passed too::

    SIGNOFF PASS hre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A top on S10c's views has not run.

.. list-table:: Slice, S9 (release 1.3) against S10b, sign-off's figures with ``--record`` unless a row says otherwise
   :header-rows: 1

   * - figure
     - S9
     - S10b
   * - cells after synthesis, when routed
     - 34,551, 41,327
     - 34,354, 38,124
   * - cell area
     - 6,207.7 um2
     - 5,905.3 um2
   * - hold cells (``checks/hold_cells``): tree stage, global route
     - 3,924: 3,467, 457
     - 1,146: 1,025, 121
   * - hold cells by cause: scan link, SRAM input, port input, functional, mixed
     - 971, 918, 906, 651, 478
     - 18, 723, 209, 137, 59
   * - ``power_mw``, and the table without the SRAM estimates
     - 49.85 mW, 30.85 mW
     - 24.55 mW, 5.55 mW
   * - macros' Liberty power, clock network, registers
     - 26.89, 2.41, 1.38 mW
     - 1.81, 2.21, 1.38 mW
   * - clock tree delay buffers, dummy loads, clock gates
     - 27, 632, 71
     - 20, 641, 80
   * - register latency of the views, SS / TT / FF (mean)
     - 277.5 / 206.4 / 165.9 ps
     - 260.3 / 193.4 / 155.3 ps
   * - setup at SS, hold at FF
     - +8.0 ps, +0.5 ps
     - +13.8 ps, +1.4 ps
   * - SLVT share (``checks/slvt``)
     - 6.64%
     - 7.61%
   * - static IR drop, worst rail
     - 0.557%
     - 0.698%
   * - wire length
     - 342,800 um
     - 330,913 um
   * - clock-pin slew at TT
     - 48.4 ps
     - 65.6 ps (one pin; S10c 47.7 ps)

The rise of the IR drop was not traced. It stays inside the slice's 1.0%. The
SLVT cells rose from about 2,740 to 2,903, and no threshold-voltage recovery ran:
all the standard cells of a slice leak 0.07 mW at TT, so it would save cells'
leakage of a few hundredths of a mW at most.

.. figure:: ../doc/pictures/hre_slice_S10b.png
   :width: 40%

   Routed slice of run S10b, spine edge to the east.

Top runs
--------

The top's place stage builds the scan enable as the slice does (BUFx6f over at
most 24 loads under BUFx12f levels), with each slice's ``scan_en`` pin driven
from the root through a buffer of its own, and gives each chain of
``clk_core`` the free flop nearest its ``scan_out`` pin as its last flop. On
T18's floorplan through global route with S9's views, the enable reached the
SE pins 472.7 to 815.9 ps after the pin at SS (T18: 170.6 to 3,913.9 ps) and
the slices' pins by 407.3 ps (1,870.9 ps), with shift setup +1,543.9 ps. The
chain ends came within 150 um of their pins (425 um before) and
``scan_out[164]`` gained setup from +33.2 to +279.3 ps. These figures are the
global route's estimate, since ``checks/scan_enable`` has not run on a routed
top of release 1.4::

    scan: 37 chain ends moved, last flops of chains 128 to 166 up to 148.2 um from their pins, 430.0 um before

The tree stage gives the receive registers of every port and the
``tx{p}_tready`` registers taps of their own and clocks them ahead of the
mean, within the port window (*grenadine-hre specification*, section Clock
trees). Trial T19a, on S10's views and T18's floorplan, went through every
stage to the final database::

    cts: balance round 8 changed 17 chains, stream lead 33.7 ps
    cts: clk_core SS stream port registers 552.6 to 573.7 ps, mean of all registers 602.1 ps, 2 of 613 more than 47.1 ps off
    cts: clk_core FF stream port registers 311.2 to 335.2 ps, mean of all registers 348.6 ps, 0 of 613 more than 47.1 ps off
    route: detailed route done with 0 violations
    eco: 633 new delay cells set beside their one load
    report: final wns_ps 18.7 tns_ps 0.0 worst_hold_ps 1.4 ...
    hold-cells: hre: FAIL, 1769 hold cells, over 1000; 835 on the stream inputs, over 600

.. list-table:: Top hold cells by cause, T18 and trial T19a (tree stage, global route, post-route repair)
   :header-rows: 1

   * - cause
     - T18
     - T19a
   * - stream input
     - 1,462 (1,125, 2, 335)
     - 835 (588, 0, 247)
   * - functional path (T19a: 405 of them from a slice into a spine flop)
     - 359 (50, 66, 243)
     - 730 (249, 175, 306)
   * - scan shift link
     - 183
     - 179
   * - other
     - 33
     - 25
   * - all
     - 2,037
     - 1,769

The earlier capture cut the stream inputs' hold cells by 43%, but the targets
of 1,000 hold cells and 600 on the stream inputs are missed. The stream
registers still sit about 570 ps (SS) and 320 ps (FF) after the top's pin, so
the 5% derates still ask about 30 ps at FF of every stream input, and the lead
is held to the window less a margin. The paths from the slices into spine flops
took 405 hold cells against T18's 83. Their cause was not traced. The slices'
registers sit 260 ps after their pins at SS in S10's views against 277 ps in
S9's, and the stream taps move the mean to which the slices' branches are
balanced. Either can bring a slice's output register ahead of the spine flop
that takes it. A later form of the tree stage, with every buffer under a
stream tap on RVT, held 1,488 hold cells after global route against T19a's
1,095 and was set aside.

T19, on S10b's views with T19a's tree stage, held 1,110 hold cells after the
tree stage and 1,300 after global route (setup +16.3 ps, hold +8.0 ps), and
its detailed route stopped on one short at the edge of ``u_slice0``, where S10b's
abstract differs from S10's::

    violation type: Short
        srcs: inst:u_slice0 net:slicebuf_net_35
        bbox = (140.7890, 289.7920) - (140.8320, 289.8240) on Layer M6
    route: detailed route done with 1 violations

A further form of the tree stage, not committed, was tried on T18's placement
with S9's views (trial T19b). It adds the RVT stream branches, sets each
slice branch's first buffer at the slice's pin and rounds the chains of
neighbouring groups together, and it held 1,566 hold cells in its final netlist
(1,028 from the tree stage), 587 of them on the stream inputs, with the
post-route aim down from T18's 14 ps to 8 ps. Flat timing of T19b with S9 passed every
mode and corner (9,900 checks, setup +15.02 ps, hold +5.25 ps), but its worst
port register stood 41.7 ps ahead of the mean at SS, 5.4 ps inside the window,
and an earlier form of it stopped on an instance name with brackets on S10b's
placement and held 1,488 hold cells there after global route. It needs a run
on S10c's views before it can replace T19a's tree stage.

No top of release 1.4 has been signed off, and flat timing, the port budgets,
the pin check and the scan enable check have not run on one.
