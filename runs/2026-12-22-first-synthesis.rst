First synthesis and the context count
=====================================

The slice was synthesized with the flow's Yosys script (ASAP7, LVT, RVT and
SLVT, SS corner, 941.18 ps) at the planned ``LOOKUP_CONTEXTS`` of 8, and again
at 4.

.. list-table::
   :header-rows: 1

   * - ``LOOKUP_CONTEXTS``
     - cells
     - cells without buffers and ties
     - flops
     - SLVT share
   * - 8
     - 37,232
     - 34,425
     - 8,336
     - 10.7%
   * - 4
     - 34,283
     - 31,723
     - 7,410
     - 14.7%

The lookup takes D = 8 cycles from the parser's request to the hand-over of
the reply task when the first candidate verifies, and each alias retry adds 4
cycles. A frame slot lives S = 24 to 25 cycles for a 64-byte request with no
stall. The rule of the specification allows a count from ceil(D/7) to 8, and
within the accepted range of 4 to 12 that leaves 4 to 8. Each context costs
about 276 flops and 740 cells, so the count nearest 25,000 cells is 4, which is
now the default.

At 4 contexts the slice is still about 9,000 cells over the planned 25,000, so
the planned size is corrected to about 34,000 cells. The largest parts are the
lookup contexts and hash (about 4,500 cells at 4 contexts), the parser with its
streaming DHCP option decoder (about 9,200 cells, 1,900 flops), the reply
rewrite (about 6,100 cells) and the two key hashes (1,091 cells each). No logic
was added or removed to move the count.

With 7,410 flops the slice fills its 32 scan chains to 232 flops each, under
the limit of 250.

All twelve bench runs pass at 4 contexts, and the workload still gives
``cycles_per_reply`` 7.0 with no drop (``bash tb/run.sh``).
