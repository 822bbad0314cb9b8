Runs
====

One row for each run of the flow that reached a stage. Slack is at SS with 5%
derates and 30 ps of setup uncertainty, from the flow's own report at that stage
(placement parasitics and ideal clocks before the clock tree). Area is the
standard-cell area. A record of each run that decided something is beside this
table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - cells, area (um2)
     - record
   * - S1
     - hre_slice
     - placement, stopped in timing repair
     - -558.8
     - -1,686,540
     - not reached
     - not reached
     - not reached
     - 38,522 after synthesis
     - `First placements`_
   * - S2
     - hre_slice
     - placement
     - +9.5
     - 0
     - +11.6
     - not reached
     - not reached
     - 38,587
     - `First placements`_
   * - S3
     - hre_slice
     - placement, views
     - +74.4
     - 0
     - +11.6
     - not reached
     - not reached
     - 34,999, 5,471.8
     - `First placements`_
   * - T2
     - hre
     - placement
     - -1.9
     - -3.1
     - +15.4
     - not reached
     - not reached
     - 26,089
     - `First placements`_
   * - T3
     - hre
     - placement
     - +55.7
     - 0
     - +15.5
     - not reached
     - not reached
     - 26,015
     - `First placements`_
   * - T6
     - hre
     - placement, with the S3 slice views
     - +48.8
     - 0
     - +16.1
     - not reached
     - not reached
     - 26,067, 4,383.9
     - `First placements`_

   * - S4
     - hre_slice
     - GDS and full sign-off
     - +12.1 (sign-off)
     - 0
     - +7.0 at FF (sign-off)
     - 0
     - 0
     - 44,643, 6,375.8
     - `Slice back end`_

   * - T7
     - hre
     - GDS and full sign-off
     - -18.3 (sign-off)
     - 
     - -17.4 at FF (sign-off)
     - 0
     - 0 router, 68,578 deck markers
     - 31,945
     - `Top back end`_

   * - S5
     - hre_slice
     - GDS and full sign-off, synthesis without FSM recoding
     - +34.3 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 0
     - 0
     - 43,709, 6,312.3
     - `Second layouts`_

   * - S6
     - hre_slice
     - GDS and full sign-off, SIGNOFF PASS
     - +30.0 (sign-off)
     - 0
     - +5.1 at FF (sign-off)
     - 0
     - 0
     - 43,674, 6,308.7
     - `Second layouts`_

   * - T8
     - hre
     - GDS and full sign-off, on slice S6, without the post-route repair
     - -79.8 (sign-off)
     - -184.2 (flow)
     - -11.1 at FF (sign-off)
     - 0
     - 3 router, 4 deck markers
     - 31,993, 5,196.4
     - `Second layouts`_

   * - S7
     - hre_slice
     - GDS and full sign-off, SIGNOFF PASS
     - +39.6 (sign-off)
     - 0
     - +2.0 at FF (sign-off)
     - 0
     - 0
     - 38,791, 5,983.1
     - `Closure`_
   * - C1
     - hre
     - detailed route, on T8's placement with the planned tree, no post-route repair
     - -22.7 (flow)
     - -30.2 (flow)
     - -2.7 (flow)
     - 0
     - 3 router
     - not recorded
     - `Closure`_
   * - T9
     - hre
     - GDS, on slice S6, with T8's tree stage; sign-off without DRC
     - -17.6 (sign-off)
     - not recorded
     - -0.03 at FF (sign-off)
     - 0
     - 0 router, 0 deck markers
     - not recorded
     - `Closure`_
   * - T10
     - hre
     - GDS, as T9 with the pins off the M7 straps
     - -23.0 (sign-off)
     - not recorded
     - -2.1 at FF (sign-off)
     - 0
     - 0 router, deck not run
     - not recorded
     - `Closure`_
   * - T11
     - hre
     - GDS, as T10 with the constraints read after each extraction in the post-route repair
     - -20.6 (sign-off)
     - not recorded
     - +0.76 at FF (sign-off)
     - 0
     - 0 router, deck not finished
     - not recorded
     - `Closure`_
   * - T12
     - hre
     - GDS and full sign-off, on slice S7, with the planned tree; post-route repair reading the constraints before its extraction
     - -11.7 (sign-off)
     - not recorded
     - -4.0 at FF (sign-off)
     - 0
     - 0 router
     - not recorded, 5,043.3
     - `Closure`_
   * - T13
     - hre
     - post-route repair of T12's route with the constraints read after each extraction; stopped in its detailed route when the machine was shut down
     - +5.3 (repair, extracted)
     - not recorded
     - +10.0 (repair, extracted)
     - 0
     - not reached
     - not recorded
     - `Closure`_
   * - T14
     - hre
     - as T13 with a hold margin of 20 ps; stopped in its repair when the machine was shut down
     - not recorded
     - not recorded
     - not recorded
     - not reached
     - not reached
     - not recorded
     - `Closure`_
   * - S8
     - hre_slice
     - GDS and full sign-off, as S7 with a hold margin of 14 ps, SIGNOFF PASS; rebuilt bit for bit by T17's ``make signoff``
     - +10.2 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0
     - 0
     - 40,139, 6,118.1
     - `Closure`_
   * - T15
     - hre
     - GDS on slice S8, third post-route repair; sign-off FAIL, crossings alone (chain 167 ends on a synchronizer's first stage)
     - +17.4 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0
     - 30,678, 5,052.2 (post-route repair)
     - `Closure`_
   * - T16
     - hre
     - GDS on slice S8: T15's routed database, post-route repair that also ends chain 167 on a flop that is no first stage
     - +19.8 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 30,677, 5,052.1 (post-route repair)
     - `Closure`_
   * - T17
     - hre
     - GDS and full sign-off on slice S8, from synthesis by ``make signoff`` in a clean checkout, placement and tree without ``optimize_mirroring``; a second clean build repeats it bit for bit
     - +18.9 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0
     - 30,829, 5,070.4 (post-route repair)
     - `Repeatable top`_
   * - E1
     - hre_slice
     - ECO ``echo_ttl`` on S8: 281 patch cells placed, no S8 cell moved, two routing rounds ending with no violation; stopped in the final session on 399 new markers of the router's rule check
     - not reached
     - not reached
     - not reached
     - 0
     - 0 in the routing session, 399 markers beyond S8's 556 on the spliced layout
     - S8 and 281 cells
     - `ECO echo_ttl`_
   * - E2
     - hre_slice
     - ECO ``echo_ttl`` on S8 routed in the whole database, 281 patch cells; sign-off FAIL (slew on the patch's pass enable and rerouted neighbours, one register undecided in the equivalence check)
     - +7.1 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 0
     - 0
     - S8 and 281 cells
     - `ECO echo_ttl`_
   * - E3
     - hre_slice
     - as E2 with a buffer for each lane's pass enable, port nets kept and Vt swaps for slew; sign-off with ``--record`` FAIL (hold -3.0 ps at FF, the same undecided register)
     - +4.8 (sign-off)
     - 0
     - -3.0 (sign-off)
     - 0
     - 0
     - S8 and 285 cells, 3 resized
     - `ECO echo_ttl`_
   * - E4
     - hre_slice
     - as E3 with every clock net's wire kept; release 1.2's slice; sign-off with ``--record`` OPEN (the undecided register, a tool row)
     - +5.6 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0
     - S8 and 285 cells, 6 resized
     - `ECO echo_ttl`_
   * - S9a
     - hre_slice
     - GDS on the merged RTL with S8's flow; sign-off FAIL (scan_en chain of 31 buffers in shift, clock fanout 49, port skew, clock slew)
     - +5.6 (flow)
     - 0
     - +3.8 (flow)
     - 0
     - 0
     - 40,214
     - `Release 1.3`_
   * - S9b
     - hre_slice
     - as S9a with a clustered scan enable tree and capped port-register moves; sign-off FAIL (one data slew, one late port register)
     - +10.2 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0
     - 41,333, 6,201.2
     - `Release 1.3`_
   * - S9
     - hre_slice
     - as S9b with a 20% slew margin at global route and nearby leaves for late port registers; release 1.3's slice, SIGNOFF PASS; rebuilt with equal layout, netlist and views by ``make signoff`` in a clean checkout of ``v1.3``
     - +8.0 (sign-off)
     - 0
     - +0.5 (sign-off)
     - 0
     - 0
     - 41,327, 6,207.7
     - `Release 1.3`_
   * - T18a
     - hre
     - GDS on S9a's views, route stage timed on its wires, derived aim of the post-route repair
     - +22.8 (flow)
     - 0
     - +7.8 (flow)
     - 0
     - 0
     - 30,613
     - `Release 1.3`_
   * - T18b
     - hre
     - GDS on S9b's views; partial sign-off, 13 groups pass
     - +10.3 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0
     - 0
     - 30,989
     - `Release 1.3`_
   * - T18c
     - hre
     - GDS on S9's views with tx*_tready left out of the aim; flat hold -0.15 ps at FF
     - +12.3 (flow)
     - 0
     - +3.5 (flow)
     - 0
     - 0
     - 30,738
     - `Release 1.3`_
   * - T18
     - hre
     - as T18c with tx*_tready aimed; release 1.3's top, SIGNOFF PASS; rebuilt with equal layout, netlist and views by ``make signoff`` in a clean checkout of ``v1.3``
     - +18.7 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0
     - 30,739, 5,062.9
     - `Release 1.3`_
   * - S10
     - hre_slice
     - release 1.3's RTL with the SRAM clock gates; 4 ps hold margin, delay cells on the inputs, SRAM gates hung by need, chains stitched again on the tree; sign-off FAIL (one clock pin at 65.1 ps of slew at TT)
     - +15.0 (sign-off)
     - 0
     - +1.1 (sign-off)
     - 0
     - 0
     - 38,124, 5,905.3
     - `Release 1.4`_
   * - T19a
     - hre
     - trial on S10's views and T18's floorplan with the clustered scan enable tree, chain ends near their pins and stream taps ahead of the mean; 1,769 hold cells, 835 on the stream inputs
     - +18.7 (flow)
     - 0
     - +1.4 (flow)
     - 0
     - 0
     - 30,110 before the post-route repair
     - `Release 1.4`_
   * - S10b
     - hre_slice
     - as S10 with no late port register moved onto a net driven from farther than 30 um; sign-off FAIL on the same clock pin (65.6 ps), every other check passes
     - +13.8 (sign-off)
     - 0
     - +1.4 (sign-off)
     - 0
     - 0
     - 38,124, 5,905.3
     - `Release 1.4`_
   * - T19
     - hre
     - on S10b's views with T19a's tree stage; stopped at detailed route on one short at u_slice0's edge
     - +16.3 (flow, global route)
     - 0
     - +8.0 (flow, global route)
     - 0
     - 1
     - 30,291 at global route
     - `Release 1.4`_
   * - S10c
     - hre_slice
     - as S10b with registers on upper tree nets moved to a nearby leaf; SIGNOFF PASS with ``--record`` (28 checks), clock slew 47.7 ps at TT
     - +10.3 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 0
     - 0
     - 38,136, 5,905.9
     - `Release 1.4`_
   * - S11
     - hre_slice
     - S10c's flow on the RTL with the core-reset mends; SIGNOFF PASS with ``--record`` (28 checks), 1,382 hold cells
     - +7.0 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0
     - 38,669, 5,956.6
     - `Core reset`_
   * - T20a
     - hre
     - trial on S11's views with the first three core-reset mends; routed with no violation, flat timing with S11 passes (+17.13, +6.72 ps)
     - +16.3 (flow)
     - 0
     - +5.7 (flow)
     - 0
     - 0
     - 31,044
     - `Core reset`_
   * - T20
     - hre
     - on S11's views with every core-reset mend; SIGNOFF PASS with ``--record`` (29 checks), flat timing with S11 passes (+51.69, +7.42 ps), 1,395 hold cells
     - +30.3 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - 30,700, 5,075.9
     - `Core reset`_
   * - T21a
     - hre
     - plain core reset synchronizer; ``rst_core_n`` to ``tx*_tvalid`` bounded from an input delay at the mean arrival; stopped at global route
     - -487.9 (flow, tree)
     - -4,041.7
     - +8.0 (flow)
     - not reached
     - not reached
     - 29,928
     - `Full scan`_
   * - T21b
     - hre
     - as T21a with ``-ignore_clock_latency``; stopped at global route
     - -443.3 (flow, tree)
     - -9,567.5
     - +8.0 (flow)
     - not reached
     - not reached
     - 30,005
     - `Full scan`_
   * - T21c
     - hre
     - ``rst_core_n`` asynchronous in func, bounded to one period; SIGNOFF FAIL on port skew (53.2 of 47.1 ps), flat timing fails 4 checks
     - +14.2 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 0
     - 0
     - 30,687, 5,080.2
     - `Full scan`_
   * - T21d
     - hre
     - T21c's route with the post-route fixes and ``rst_core_n`` aimed for hold; the repair put 113 ps at the pin
     - -85.2 (flow)
     - -318.2
     - +8.5 (flow)
     - 0
     - 0
     - 30,695
     - `Full scan`_
   * - T21
     - hre
     - T21c's route with the post-route fixes; SIGNOFF PASS with ``--record``, flat timing with S11 passes (+16.05, +7.51 ps), 1,643 hold cells
     - +16.1 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 30,695, 5,080.9
     - `Full scan`_
   * - T22a
     - hre
     - T21's route with a first post-route balance of the slices' clock branches, at low and regular threshold only; aim 3 ps, 343 hold cells added; not used, its stage stopped after the detailed route
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0 router
     - not recorded
     - `Slice branches`_
   * - T22
     - hre
     - T21's route with the post-route balance of the slices' clock branches; SIGNOFF PASS with ``--record`` and ``--release``, flat timing with S11 passes (+25.02, +7.51 ps), 1,315 hold cells, 588 on the stream inputs
     - +22.8 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 30,371, 5,047.7
     - `Slice branches`_

.. _First placements: 2026-12-22-first-placements.rst
.. _Slice back end: 2026-12-22-slice-back-end.rst
.. _Top back end: 2026-12-22-top-back-end.rst
.. _Second layouts: 2026-12-22-second-layouts.rst
.. _Closure: 2026-12-23-closure.rst
.. _Repeatable top: 2026-12-23-repeatable-top.rst
.. _ECO echo_ttl: 2026-12-24-eco-echo-ttl.rst
.. _Release 1.3: 2026-12-25-release-1.3.rst
.. _Release 1.4: 2026-12-26-release-1.4.rst
.. _Core reset: 2026-12-26-core-reset.rst
.. _Full scan: 2026-12-26-full-scan.rst
.. _Slice branches: 2026-12-27-slice-branches.rst
