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
