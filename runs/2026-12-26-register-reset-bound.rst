Register reset after a core reset
=================================

The *grenadine-hre interface* said that the register side has seen the core
leave reset at most 8 ``clk_reg`` cycles after ``rst_core_n`` rises, and that an
armed request raised in the first cycle after ``rst_reg_n`` rises is run.
Neither holds when ``rst_reg_n`` is low within those cycles. The register reset
holds ``core_reset_ack`` low, so the core side keeps ``core_reset_flag`` high
until the register side has left its own reset and acknowledged the flag, and
an access raised before then ends with ``reg_err`` = 1 and no effect. The
design is right, and the two sentences were wrong. No RTL changed.

Bound
-----

Counted from the synchronizer stages, the register side has seen the core
leave reset at most 8 ``clk_reg`` cycles after ``rst_reg_n`` rises. Its own
reset is released within 3 cycles. Then the acknowledge rises, the core side
lowers the flag, the flag's fall passes the two stages of its synchronizer, and
the acknowledge falls, which takes 5 more edges in the worst case, where a
second core reset was waiting for an old acknowledge. The count rests on the
four ``clk_core`` edges of the acknowledge's crossing and the flag's fall
(3.8 ns) being shorter than one ``clk_reg`` period (5 ns).

Measurement
-----------

A scratch Verilator bench at the pins of ``hre`` wrote ``SCRATCH`` once in each
case and read back ``SCRATCH`` and ``WRITE_COUNT``, with the order, spacing,
length and phase of both resets swept. It ran on the RTL of the full-scan
change of the same day, whose pins behave as before.

.. list-table::
   :header-rows: 1

   * - sweep
     - writes
     - refused
     - latest refused, ``clk_reg`` cycles after ``rst_reg_n`` rises
     - after ``rst_core_n`` rises
   * - one core reset of 2 to 11 cycles, register reset of 2 to 11 cycles around its release
     - 11,706
     - 7,132
     - 4.81
     - 14.46
   * - two core resets, the second within the first's handshake
     - 25,625
     - 13,836
     - 5.80
     - 9.90
   * - ``rst_reg_n`` rising 7.2 to 8 cycles after ``rst_core_n``
     - 1,225
     - 914
     - 4.80
     - 12.60

Every refused write left ``SCRATCH`` and ``WRITE_COUNT`` at 0, and every served
write left its value and a count of 1. With one core reset, no write was
refused when ``rst_reg_n`` fell more than one cycle after ``rst_core_n`` rose.

The interface now gives the bound of 8 cycles after ``rst_reg_n`` rises in
section Core reset, and section Register reset refers to it. The specification
(section Management path and register crossing) and the integration notes say
the same. Verilator has no metastability, so every synchronizer took exactly
two edges in the sweep, and the margin of 2.2 cycles to the bound rests on the
count above. Other ``clk_reg`` periods than 5 ns were not simulated.
