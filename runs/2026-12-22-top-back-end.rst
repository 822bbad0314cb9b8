Top back end and first full sign-off
====================================

The placed top (run T6) was taken through the clock tree, routing, fill and
GDS with four threads (``make top-gds``), then through ``signoff run
signoff/hre.toml``.

The first global route did not converge: after 30 extra iterations a probe
read a total overflow of 16,797, with 6,747 congested gcells, all but 7 of
them in the north 54 um of the die, where the stream pins, the stages of
ports 0 and 3 and the register logic crowd the 60 um spine. Placement at a
density of 0.45 instead of 0.60, one site of padding, clock nets without the
default non-default rule and lower layer adjustments took the overflow to 31.
The last 21 to 27 gcells lay along the edge of the anchored box of port 1's
output-stage flops, packed on every row; anchoring the stages of ports 1 and 2
on every second row cleared it. Detailed routing on M2 to M7 then ended with
no violation after 14 iterations (34 minutes).

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS at SS (ps)
     - hold at FF (ps)
     - overflow
     - DRC
   * - C1, G1
     - clock tree, global route
     - -77.6
     - -1.8
     - stopped, not converging
     - not reached
   * - C2, probe
     - clock tree, global route
     - -25.7
     - +3.4
     - 16,797
     - not reached
   * - C4, G5
     - clock tree, global route
     - +10.2
     - +5.2
     - 0
     - not reached
   * - R1, F1
     - route, final
     - -19.5
     - -17.4
     - 0
     - 0 router violations

The full run fails, as every item of ``signoff/pending`` says::

    slack output_setup/func/SS -0.018289 ns, u_slice0/scan_out[20] to scan_out[20]
    ir drop/VDD 2.6806 % (at most 2)
    clocks port_skew/func/SS/clk_core 0.06567 ns (at most 0.047059)
    drc gds/cells hre_slice is not drawn as in its library

A second run of equiv, structure and crossings with the inserted scan held
and the crossings listed passes all three. Flat timing of both routed levels
(``checks/flat_timing``) reads setup -49.6 ps at SS and hold -17.4 ps at FF,
and every slice port stays inside its 60/40 budget share.

The first GDS merge dropped the slice's kit-cell instances, which is why DRC
and LVS saw a different slice cell. A second full run, with the merge fixed and
one bump on every M9 strap of each bump row, passes DRC and reads a static drop
of 1.79% on VDD and 1.70% on VSS (from 2.68% and 2.31%). Its LVS finds one
short at the north-east corner of ``u_slice1``: the top was routed over the
placed slice's abstract, which blocks the slice only to y = 209.543 um, while
the routed slice has metal to 210.611 um. The top must be rebuilt from its
floorplan on the routed slice's abstract, and the floorplan stamp must hash
that file. A repair of the timing misses after routing stopped on DRT-1231
and was reverted, so the committed final stage is the one that built the
database.
