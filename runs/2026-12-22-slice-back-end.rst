Slice back end and first full sign-off
======================================

The placed slice (run S3) was taken through the clock tree, global and
detailed routing, fill, GDS and views (``make slice-gds slice-abstract``, six
threads), and then through ``signoff run signoff/hre_slice.toml --record``.

Clock tree and hold
-------------------

The first tree stopped in hold repair with RSZ-0060 at 8,367 buffers. The
SRAM clock pins were taken off the clock net before the tree and joined to the
register tree after it, with 20 ps of extra hold uncertainty on them during
repair. The kept tree needs 7,469 hold buffers (3.4% more area), most of them
on scan inputs and on SRAM write-data pins::

    report: cts wns_ps 18.8 tns_ps 0.0 worst_hold_ps 2.0 cells 44168

Many chains jump between clock-gate branches, which causes most of the scan
input hold buffers. Stitching each strip by clock gate first would cut them,
and is left for the next layout.

Routing and final
-----------------

Global routing ended with no overflow (20.4% usage). Detailed routing on M2 to
M6 went from 13,364 violations to 0 in five iterations (47 minutes, 17 GB).
Extraction showed one miss of -5.0 ps, from ``rx_tvalid`` to the enable of the
input register's clock gate, which is clocked about 160 ps before the mean.
Vt swaps on the extracted routing, which need no new routing, fixed it, three
slew overruns of 1.9 ps and the tightest hold paths (130 launching scan flops
from LVT to RVT)::

    report: final wns_ps 13.7 tns_ps 0.0 worst_hold_ps 7.0

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - hold at FF (ps)
     - overflow
     - DRC
     - cells
   * - clock tree
     - +18.8
     - +2.0
     - not reached
     - not reached
     - 44,168
   * - global route
     - -1.2
     - +0.8
     - 0
     - not reached
     - 44,643
   * - final, before swaps
     - -5.0
     - +2.4
     - 0
     - 0
     - 44,643
   * - final, after swaps
     - +13.7
     - +7.0
     - 0
     - 0
     - 44,643

Sign-off
--------

The full run passes every check but ``rtl``::

    SIGNOFF FAIL hre_slice (not signed off): 27 passed; failed: rtl

Its figures include setup slack +12.1 ps at SS, +109.2 at TT and +164.2 at FF,
hold slack +7.0 ps at FF, port skew 43.3 ps (limit 47.1), clock slew 41.4 ps at
TT (limit 60), static IR drop 0.565% (limit 1.0%), 49.9 mW, no DRC or router
violation, LVS clean, 98.4% line and 97.4% branch coverage, and mutants 28 of
30 and 19 of 20. A first run had also failed ``equiv`` and ``structure``
because the configuration did not hold the inserted scan at its functional
values and did not list the unread ``test_mode`` pin; both entries now stand in
the configuration with their reasons.

The ``rtl`` check proves all 180 outputs equal to the RTL, but finds 1,670 of
7,438 registers and 44 record-macro inputs unmatched. The registers without a
partner are state registers (``engine_state``, ``stage_op``, ``phase``,
``step``), which synthesis re-encodes. The fix is synthesis without FSM
re-encoding and a new layout; it stands in ``signoff/pending`` until then.

Not done in this run: flat timing with the top, which needs the routed top.
