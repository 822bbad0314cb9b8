Slice branches on the routed top
================================

Top run T21, the full-scan top on S11's views, carried 1,643 hold cells, 893
of them on the stream inputs, against T20's 1,395 and 674. The cause was the
lead of the flat reference on the top's own mean: the slices' registers came
out of routing earlier than the top's, so the post-route repair aimed every
stream input 7 ps above the constraints instead of T20's 4. The post-route
stage now brings each slice's clock branch back to the top's mean on the
extracted wires before it repairs, and the lead is gone. Top run T22 is T21's
detailed route with the new post-route stage, on S11's views; the slice is
unchanged. T22 holds 1,315 hold cells, 588 on the stream inputs, which meets
release 1.4's target of 600 there. The target of 1,000 in the top stays
missed.

Cause
-----

The flat reference is the register nearest the mean clock arrival of every
register of the chip, the slices' included; the top's own constraints count
from the register nearest the mean of the top's registers alone. The
post-route repair aims the stream inputs above the constraints by the larger
lead of the two corners, so that flat hold at those inputs holds the same
margin as the top's own (``aim_ports`` in ``flow/top_constraints.tcl``).

A scratch session read each slice's lateness, its clock pin's arrival plus the
mean latency of its view, against the top's mean, on the tree stage's wire
estimates and on the routed wires of T20 and T21 (ps, SS and FF):

.. list-table::
   :header-rows: 1

   * - run, stage
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
     - flat mean against the top's
   * - T20, tree
     - -1.7, +4.8
     - +6.6, -8.4
     - +4.7, -5.0
     - +1.0, +7.8
     - +2.1, -0.2
   * - T20, route
     - -3.2, +2.9
     - +3.2, -12.6
     - -1.9, -12.3
     - -2.4, +3.9
     - -0.9, -3.5
   * - T21, tree
     - -1.5, +4.5
     - +8.6, -6.2
     - -0.7, -5.2
     - +0.3, +6.3
     - +1.3, -0.1
   * - T21, route
     - -7.3, +0.2
     - -2.5, -15.2
     - -14.9, -17.2
     - -9.8, -1.9
     - -6.8, -6.7

The tree stage balances each branch on wire estimates, within a few
picoseconds. From the tree to the route, T20's top mean fell 24.2 ps at SS and
its slices 27.9 ps on average; T21's top mean fell only 18.8 ps and its slices
29.1 ps. The routed slices of T21 were thus 8.6 ps early at SS and 8.5 ps at FF
on average, the flat mean sat 6.8 ps ahead of the top's, and the repair aimed
7 ps. The stream inputs' hold slack on T21's route lay close together: 102 of
the 592 stream endpoints were under 13 ps and 305 under 17 ps, against 59 and
182 on T20's route. Each picosecond of aim therefore cost 40 to 50 hold cells there.

Change
------

The post-route stage (``flow/top_eco.tcl``, ``rebalance_slice_branches``) now
reads each slice's lateness at SS and FF on the extracted wires, in the same
terms as the flat reference, before it aims and repairs. Each branch's delay
chain, the BUFx4 stages between the branch's start and end buffers, gets up to
four more stages and its stages' thresholds set, so that the worse corner's
lateness is least. The thresholds scale the two corners unlike each other,
which lets a chain meet both. On T21's ``u_slice2`` the chain's last stage took
24.2 ps at SS and 14.1 ps at FF at low threshold, 6.6 and 2.1 ps more at
regular threshold and 3.5 and 1.0 ps less at super-low threshold. The stage
measures those steps on each chain's last stage, swapped in place, and repeats
the choice on the new timing until no chain changes, at most three rounds.
The aim then follows what is left of the lead, as before.

A first version, T22a, measured one step per threshold from the mean of all
chain stages and chose between low and regular threshold only. It left
``u_slice1`` and ``u_slice2`` 8.2 and 5.7 ps early at FF, the aim at 3 ps, and
its repair added 343 hold cells, 102 of them on the stream inputs. Its route
was not used: the stage stopped after it, because its script was changed while
it ran.

T22 is T21's detailed route with the new stage; the stages up to the route are
T21's, byte for byte. Its log::

    eco: u_slice0 branch of 1 delay buffers, 0 super-low and 1 regular threshold, 0 added
    eco: u_slice1 branch of 7 delay buffers, 6 super-low and 0 regular threshold, 2 added
    eco: u_slice2 branch of 7 delay buffers, 6 super-low and 0 regular threshold, 2 added
    eco: u_slice3 branch of 1 delay buffers, 0 super-low and 1 regular threshold, 0 added
    eco: slice branch round 1 changed 4 chains
    eco: u_slice1 branch of 7 delay buffers, 6 super-low and 1 regular threshold, 0 added
    eco: u_slice2 branch of 7 delay buffers, 5 super-low and 0 regular threshold, 0 added
    eco: slice branch round 2 changed 2 chains
    eco: slice branch round 3 changed 0 chains
    eco: u_slice0 registers late by 0.3 ps at SS and 2.6 ps at FF, were -7.3 and 0.2
    eco: u_slice1 registers late by 1.7 ps at SS and 0.9 ps at FF, were -2.5 and -15.2
    eco: u_slice2 registers late by 0.3 ps at SS and 1.9 ps at FF, were -14.9 and -17.2
    eco: u_slice3 registers late by -2.2 ps at SS and 0.4 ps at FF, were -9.8 and -1.9
    constraints: flat mean +0.0 ps from the top's at SS
    constraints: flat mean +1.1 ps from the top's at FF
    constraints: stream inputs and core outputs aimed 0 ps above the SDC

The chains of ``u_slice1`` and ``u_slice2`` grew from five stages to seven,
eleven of their stages at super-low threshold; ``u_slice0`` and ``u_slice3``
kept one stage, now at regular threshold. Every other post-route fix of T21
still acts: the three early port registers get their clock delay buffers,
the slices' ``rst_core_n`` pins their buffers and the synchronizer its delay
cell. No script or patch became unneeded.

Results
-------

``checks/hold_cells`` on the final databases::

    hold-cells: hre:   cause            cells  share  cts  grt  eco_repair
    hold-cells: hre:   scan shift link  190    14.4%  65   13   112
    hold-cells: hre:   port input       15     1.1%   0    0    15
    hold-cells: hre:   stream input     588    44.7%  588  0    0
    hold-cells: hre:   functional path  512    38.9%  331  73   108
    hold-cells: hre:   mixed            10     0.8%   4    0    6
    hold-cells: hre: FAIL, 1315 hold cells, over 1000; 588 on the stream inputs (at most 600)

.. list-table:: Hold cells of the top (``checks/hold_cells``; T20's figures from the same check on T20's databases)
   :header-rows: 1

   * - hold cells
     - T20
     - T21
     - T22
   * - in the top
     - 1,395
     - 1,643
     - 1,315
   * - on the stream inputs
     - 674
     - 893
     - 588
   * - on functional paths between the top's registers
     - 471
     - 426
     - 426
   * - on scan shift links
     - 171
     - 190
     - 190
   * - from a slice into a spine flop
     - 67
     - 109
     - 86
   * - added by the post-route repair
     - 312
     - 569
     - 241

The stages up to the route are T21's, so the 988 cells of the tree stage and
the 86 of global routing stay; the tree stage gives each of the 588 stream
inputs one. The post-route repair adds none on a stream input, 43 from a slice
into a spine flop (T21: 66), and 198 others (T21: 198).

.. list-table:: T21 and T22 (sign-off with ``--record``, flat timing with S11, own checks)
   :header-rows: 1

   * - figure
     - T21
     - T22
   * - sign-off
     - PASS, 29 checks; 30 with ``--release``
     - PASS, 29 checks; 30 with ``--release``
   * - setup at SS, func (ps)
     - +16.1 (``rst_core_n`` to ``tx3_tvalid``)
     - +22.8 (``scan_in[150]`` into the head of its chain); the bound to
       ``tx3_tvalid`` +25.0
   * - setup at TT and FF, func; SS, TT and FF, shift (ps)
     - +130.5, +196.8; +736.1, +801.5, +836.4
     - +131.8, +197.2; +735.5, +801.1, +836.1
   * - hold at SS, TT and FF, both modes (ps)
     - +12.51, +10.47, +7.511
     - +12.57, +10.58, +7.507 (the same path, ``reg_wdata[17]``)
   * - port-register skew at SS, TT, FF (ps, 47.1 allowed)
     - 40.6, 31.72, 29.96
     - 39.8, 31.73, 29.97
   * - clock-pin slew at TT (ps)
     - 25.2
     - 24.1
   * - placed cells, area (um2)
     - 30,695, 5,080.9
     - 30,371, 5,047.7
   * - power on the workload at TT, four slices included (mW)
     - 100.94
     - 100.96
   * - top's clock tree delay buffers (cells, mW at TT)
     - 238, 0.619
     - 242, 0.640
   * - SLVT share of the top's cells
     - 2.10%
     - 2.16% (655 of 30,371)
   * - IR drop, worst rail
     - 0.884%
     - 0.884%
   * - ``tvalid`` low after ``rst_core_n`` falls, SS (``checks/reset_assert``)
     - 521.9 ps
     - 513.0 ps
   * - flat timing with S11, setup and hold (ps)
     - +16.05, +7.51
     - +25.02, +7.51
   * - flat setup of ``tx0_tready`` into port 0's output clock gate, func SS (ps)
     - +45.27
     - +37.54
   * - port budgets; worst slice port ``tx_tvalid`` outside (ps of 564.7)
     - 2,039 of 2,039; 462.4
     - 2,039 of 2,039; 474.3

Every other own check passes on T22 with S11: scan shift through all 168
chains (37,876 flops), the floorplan and scan check (8,304 scan flops, 0 plain
flops), four-state on both netlists, spine latency, the scan enable tree in
shift (last slice pin 5,958.4 ps after the edge at SS, 2,625.7 ps to spare),
SLVT share, the IR-drop split and the pins against release 1.1's tables
(``RELEASE_TAG=b3d268f``). The port budget table is
``2026-12-27-budgets-T22-S11.tsv`` and the worst flat paths are in
``2026-12-27-flat-paths-T22-S11.txt``. Sign-off's coverage and mutant figures
are the same as T21's: 98.2% of lines, 96.9% of branches, 86.7% and 90.0% of
mutants.

What got worse, failed or went unchecked
----------------------------------------

- Power rose by 0.02 mW, from the four added stages and the super-low
  thresholds of the slices' chains; the hold cells it saves draw 0.002 mW.
  A branch can add delay at both corners only by a stage, so the slice side
  alone cannot bring the slices to the mean without more clock power. Taking
  stages out of the top's eight tap chains instead would save power, but it
  moves the three stream taps, whose chains are at regular threshold, against
  the others and the stream registers against the port window (39.8 of
  47.1 ps at SS); it was not tried.
- The top's SLVT share rose from 2.10% to 2.16%: eleven of the chains' stages
  are super-low threshold, and the top has 324 fewer cells.
- The worst slice port's outside use, ``tx_tvalid``, rose from 462.4 to
  474.3 ps of 564.7, and the flat setup of ``tx0_tready`` fell from 45.27 to
  37.54 ps at SS, because the slices are now clocked at the top's mean. T20,
  with its slices near the mean, read 508.3 ps for ``tx_tvalid``.
- Differences under 0.01 ps between T21 and T22 in hold at FF and in the
  port-register skew at TT and FF, and under 0.7 ps in shift setup, come from
  the new detailed route; each figure keeps its limit by a wide margin.
- Release 1.4's target of 1,000 hold cells in the top stays missed. The tree
  stage's 588 cells on the stream inputs and 331 on functional paths are
  T21's.
- The tree stage still balances the branches on wire estimates; only the
  post-route stage reads the routed wires.
