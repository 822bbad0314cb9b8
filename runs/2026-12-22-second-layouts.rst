Second layouts: synthesis without FSM recoding, both levels again
=================================================================

The first slice sign-off (run S4) failed only in ``rtl``, because synthesis
re-encoded the state machines, and the routed top had been laid out over the
placed slice's abstract. Both levels were therefore built again from
synthesis, the top on the routed slice's own views. These runs used eight
threads for the slice and the top's front end, and four for the top's back
end.

Synthesis
---------

``synth`` now runs with ``-nofsm``. The slice has 34,355 cells after synthesis
(was 34,274) and 7,393 flops (was 7,410), and the top's own logic 21,928
cells and 8,303 flops. On the first new slice layout, global-routed,
``signoff run --only rtl,equiv`` matched every register and every macro input
against the RTL, so both ``hre_slice:rtl`` rows left the pending list.

Slice, run S5
-------------

The flow ran unchanged from floorplan to views (``make slice-gds
slice-abstract``): +81.7 ps at placement, +13.6 ps after the tree, +7.2 ps at
global route, and +34.2 ps with +1.3 ps of hold after the final Vt swaps. Its
full sign-off failed in two checks only::

    SIGNOFF FAIL hre_slice (not signed off): 26 passed; failed: clocks, electrical

- ``electrical``: 13 flop D pins at up to 327 ps of slew (limit 250). All of
  them sat on the net of the netlist's single tie cell, which Yosys's
  ``hilomap -singleton`` leaves for the whole design, and which ran from
  (139.2, 48.1) um across the slice to 14 loads.
- ``clocks``: port skew 47.07 ps against 47.06 ps, from one register
  (``u_rx_parser.chain_start[4]``, clocked at 343.2 ps against a mean of
  296.1 ps).

Fixes
-----

- Placement at both levels now runs ``repair_tie_fanout`` after global
  placement, so every constant load gets a tie cell beside it (14 in the
  slice).
- The slice's tree stage finds the 436 registers at ports as sign-off does
  (the first registers from each input and the last ones to each output,
  scan ports included) and clocks each one more than 25 ps later than their
  mean from the net above its leaf buffer. On the new tree this moved three,
  among them ``chain_start[4]`` (405.0 ps against 341.5 ps).
- The first final of the fixed layout ended at -4.2 ps of hold at SS, from
  ``scan_in[20]`` through its input buffer straight to a chain's first SI,
  which is clocked 55 ps after the mean. The final Vt swaps now slow the input
  buffer of such a port to RVT when its setup slack exceeds 60 ps, as they do
  for launching flops: 150 cells moved, hold +4.7 ps.

Slice, run S6
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - cells
   * - placement
     - +81.7
     - +11.4
     - not reached
     - not reached
     - 35,061
   * - clock tree
     - +12.2
     - +5.2
     - not reached
     - not reached
     - 43,298
   * - global route
     - +9.0
     - -0.2
     - 0
     - not reached
     - 43,674
   * - detailed route, extracted
     - +30.0
     - +1.4
     - 0
     - 0
     - 43,674
   * - final, after swaps
     - +30.0
     - +4.7
     - 0
     - 0
     - 43,674

Detailed routing took 40 minutes. The full run
(``signoff run signoff/hre_slice.toml --record``, 17 minutes at six jobs)
passes::

    SIGNOFF PASS hre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - S4
     - S5
     - S6
   * - setup, func, SS
     - +12.1 ps
     - +34.3 ps
     - +30.0 ps
   * - hold, worst corner
     - +7.0 ps
     - +1.8 ps
     - +5.1 ps (FF)
   * - port skew at SS (limit 47.06 ps)
     - 43.3 ps
     - 47.07 ps
     - 32.3 ps
   * - clock slew at TT (limit 60 ps)
     - 41.4 ps
     - 39.6 ps
     - 45.7 ps
   * - worst data slew
     - 237.7 ps
     - 327 ps
     - within 250 ps
   * - static IR drop (limit 1.0%)
     - 0.565%
     - 0.994%
     - 0.987%
   * - power
     - 49.9 mW
     - 49.7 mW
     - 49.7 mW
   * - cell area
     - 6,375.8 um2
     - 6,312.3 um2
     - 6,308.7 um2

Coverage is 98.4% of lines and 97.4% of branches, mutants 28 of 30 and 19 of
20, and the gate simulation passes on both netlists from every start.

Not explained: the static drop rose from 0.565% to 0.987% between S4 and S5 at
the same power. The grid scripts did not change, and the cause was not looked
for. The margin to the slice's 1.0% share is 0.013 points.

Top, run T8
-----------

The top was built from synthesis on the views of slice S6 (``make top-gds``),
with the new tree stage (far clock sinks on buffers of their own, late port
registers moved up the tree, buffers halfway on slice inputs more than 100 um
from their drivers) and the repair at global route with 25 ps of slew margin.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - cells
   * - placement
     - +4.9
     - 0
     - +16.3
     - not reached
     - not reached
     - 26,195
   * - clock tree
     - -38.6
     - -327.9
     - +2.1
     - not reached
     - not reached
     - 31,657
   * - global route
     - -66.6
     - -140.2
     - +5.9
     - 0
     - not reached
     - 31,993
   * - detailed route, 24 passes
     - see final
     - see final
     - see final
     - 0
     - 3
     - 31,993
   * - final, extracted
     - -78.8
     - -184.2
     - -11.1
     - 0
     - 3
     - 31,993

The first global route stopped with GRT-0232 in its incremental step, after
the repair had added 128 buffers. With a ninth of M4 to M7 kept back there
instead of a sixth, as the router proposed, it ended with no overflow.

Detailed routing went from 10,241 violations to 4 by the twentieth pass, and
then held two or three beside the M5 strap pair at x = 157.7 to 158.0 um near
the north edge (y = 425 to 427 um), where the via stacks of both supplies meet
the receive stages of ports 0 and 1. A first route ran 44 passes, the last of
them for more than ten minutes, and was stopped. The stage now ends after 24
passes, and the three violations (two M3 and M4 spacings, one M4 short to VSS)
stay in the layout.

The post-route repair stage (``top_eco.tcl``) was not run on this database,
because its full detailed reroute takes about 45 minutes more. ``final.odb``
was made from ``route.odb`` by copying it to ``eco.odb`` and running ``make -o
build/flow/hre/eco.odb top-gds``. The misses it leaves:

- Setup -78.8 ps at SS from ``rx1_tdata[124]`` to its input register. The hold
  repair put three HB4xp67 delay cells on this input, and the last one drives
  15.4 fF at 269 ps of slew. Other input registers of port 1 miss by up to
  17.6 ps the same way.
- Setup -17.6 ps on the scan inputs of ``u_slice0`` and -11.5 ps on those of
  ``u_slice3``, whose ports stand on the south edge.
- Hold -11.1 ps at FF on one SI pin of port 1's reply buffer.

Top sign-off
------------

``signoff run signoff/hre.toml -j 8 --record`` took 40 minutes::

    SIGNOFF FAIL hre (not signed off): 21 passed; failed: rtl, routing, drc, levels, record; open: lvs, slack, clocks, electrical

``rtl``, ``levels`` and ``record`` failed only on stale pending rows, because
they pass now: every register matches the RTL, the slice's own run is SIGNOFF
PASS, and the run wrote the top's row to ``runs/signoff.csv``. The rows are
gone from the pending list.

.. list-table::
   :header-rows: 1

   * - check
     - T7
     - T8
   * - setup, func, SS
     - -18.3 ps
     - -79.8 ps (12 endpoints)
   * - hold, worst corner
     - -17.4 ps
     - -11.1 ps at FF (26 endpoints)
   * - port skew at SS (limit 47.1 ps)
     - 65.7 ps
     - 100.3 ps (130 of 1,226 port registers)
   * - clock-pin slew at TT (limit 60 ps)
     - 158.6 ps, 27 pins
     - 78.5 ps, 14 pins
   * - data slew at SS (limit 250 ps)
     - 341 ps, 21 slice scan inputs
     - 363 ps, 4 pins behind a delay cell
   * - LVS
     - one short at u_slice1
     - one short of net6497 to VSS at the north edge
   * - routing and DRC
     - clean
     - 3 router violations, 4 deck markers
   * - static IR drop (limit 2.0%)
     - 1.79%
     - 1.79%
   * - power
     - 201.6 mW
     - 200.9 mW

The short at ``u_slice1`` is gone with the routed slice's abstract. The tree
stage's far-sink buffers cut the clock-pin slew by half, but moving late port
registers up the tree did not bring them near the mean: 130 are now more than
47 ps off it, where T7 had 3.

Own checks on T8 and S6
-----------------------

- ``checks/flat_timing``: setup -50.7 ps at SS in func, hold -13.6 ps at SS and
  -18.6 ps at FF, most of the hold misses at slice reply outputs into the
  spine. Every slice port is within its setup share.
- ``checks/scanshift``: all 168 chains of the top and all 32 of the slice
  shift, the longest with 232 flops.
- ``checks/floorplan``: 18 checks of the slice and 13 of the top pass.
- ``checks/slvt``: 7.5% in the slice, 2.5% in the top, 6.8% overall.
- ``checks/fourstate`` on both final netlists and ``checks/latency`` pass.
- ``checks/ir_split``: 0.987% in the slice and 1.79% in the top, 2.78% in all
  against 3%.

Not run: the post-route repair stage on T8, and shift-mode timing beyond what
sign-off reports.
