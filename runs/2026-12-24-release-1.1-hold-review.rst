Release 1.1 hold review
=======================

Release 1.1 is top run T17 on slice run S8. This record reads two of its hold
figures again. The first is the detailed-route report of the top, which reads
-73.9 ps where the global route read +6.1 ps. The second is the gap between
flat timing and sign-off at ``tx1_tready``. Nothing in the flow, the
constraints or the databases was changed. The figures come from T17's own
reports and logs and from scratch OpenROAD and OpenSTA sessions that read
T17's databases as the stages do. Those sessions are not part of the
repository.

Route-stage hold
----------------

The detailed step of ``flow/top_route.tcl`` writes::

    report: route wns_ps 122.1 tns_ps 0.0 worst_hold_ps -73.9 cells 30237 ...

and its worst path runs from ``rst_core_n`` into the reset synchronizer:

.. code-block:: text

     0.0  399.7 ^ input external delay
    65.7  466.8 ^ hold9190/Y (HB4xp67_ASAP7_75t_R)
   ...
    25.3  367.0 ^ clkdelay_tap_clk_core_2_11/Y (BUFx4_ASAP7_75t_L)
   ...
     0.0  564.1 ^ u_core_reset_sync.u_sync.stage1$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         -73.9   slack (VIOLATED)

This report times no wires at all. The detailed step reads ``grt.odb``, reads
the SDC, routes and sources ``report.tcl`` without ``estimate_parasitics`` or
``extract_parasitics``. The global route's estimate lives only in the session
that made it, so every net is timed with its pin capacitance alone. A session
that reads ``route.odb`` the same way reproduces ``route_hold.txt`` line for
line.

The tree was balanced on wire estimates, and without wires it falls out of
balance. The synchronizer sits near the south edge and is fed from tap 2 at the
third trunk stop, whose twelve BUFx4 delay buffers stand stacked at one place
because each of the four trunk stops above it adds a BUFx12f and 60 um of M5.
The port registers at the north edge hang below seven trunk stops and long tree
wires. Without wires the chain keeps its delay and the trunk loses most of its
delay. The 164.4 ps in the report is 66.9 ps of early against late derate on
the reference register's branch plus 97.5 ps by which the first stage's late
arrival passes that register's own late arrival. With extracted wires the
97.5 ps becomes -23.0 ps.
With extracted wires the synchronizer's first stage is 3.0 ps from the mean
arrival of all registers at SS, and its input path holds by +47.5 ps at FF.

.. list-table:: T17 ``route.odb`` at SS, clock arrivals
   :header-rows: 1

   * - clock arrival
     - no wires (route report)
     - extracted
   * - ``u_core_reset_sync.u_sync.stage1``, late
     - 564.1 ps
     - 611.4 ps
   * - ``g_port[1].u_tx.u_output.pin_data[0]``, early
     - 399.7 ps
     - 547.3 ps
   * - same register, late
     - 466.6 ps
     - 634.4 ps
   * - trunk buffers 3 to 6, early
     - 58.6 ps
     - 129.6 ps
   * - one delay buffer of tap 2
     - 25.3 ps
     - 25.6 ps
   * - mean of all ``clk_core`` registers
     - 431.0 ps
     - 573.0 ps

The reference of the input budgets did not move by 44 ps. Both reports count
from ``g_port[1].u_tx.u_output.pin_data[0]``, but the 355.8 ps of
``grt_hold.txt`` is its early arrival at FF with the global-route estimate, and
the 399.7 ps of ``route_hold.txt`` is its early arrival at SS with no wires. At
FF the same register reads 355.8 ps on ``grt.odb``, 233.8 ps in the route
report and 340.2 ps on ``route.odb`` with extracted wires.

The eco and final stages extract once and read that parasitics file for SS and
for FF. That is right for this kit, which has one set of extraction rules, and
sign-off's own SS and FF files are identical. The reference is a pin, so its
arrival follows the session's timing. The choice of that pin is made as the SDC
is read, and both steps of ``top_route.tcl`` read the SDC before they have any
parasitics, so they pick the register nearest the mean of a timing without
wires.

A real loss
-----------

That stale choice hides a real hold loss at the stream inputs. With wires, the
north output register sits 14 to 18 ps after the mean, and the register nearest
the mean is 12.6 ps (``grt.odb``) and 14.4 ps (``route.odb``) earlier at FF. Read
with the SDC after the parasitics, as sign-off and the post-route repair read
it, both databases fail hold at FF on the receive input registers
(``g_port[p].u_rx.u_input``, 51 of the 68 on port 2):

.. list-table:: T17 worst hold and FF violators
   :header-rows: 1

   * - database and parasitics
     - SDC read
     - SS
     - FF
     - FF violators
   * - ``cts.odb``, placement estimate, as the tree stage reads it
     - after
     - +24.3 ps
     - +7.6 ps
     - 0
   * - ``grt.odb``, global-route estimate (stage report)
     - before
     - +29.0 ps
     - +6.1 ps
     - 0
   * - ``grt.odb``, global-route estimate
     - after
     - +24.7 ps
     - -6.5 ps
     - 62
   * - ``route.odb``, no parasitics (stage report)
     - before
     - -73.9 ps
     - -54.1 ps
     - 1,173
   * - ``route.odb``, extracted
     - before
     - +21.9 ps
     - +1.9 ps
     - 0
   * - ``route.odb``, extracted
     - after
     - +21.9 ps
     - -7.6 ps
     - 68

The worst is ``rx0_tdata[2]`` into ``g_port[0].u_rx.u_input.out_data[2]``. The
post-route repair reads the same path at -19.6 ps, because it also moves the
receive inputs' minimum delay to -12 ps, and with its 10 ps margin it aims 22 ps
above the SDC there. That aim, and not the route, accounts for most of its 584
hold cells (577 endpoints under its target, 68 under the SDC). The tree stage is
not affected, because ``top_cts.tcl`` reads the SDC again after its balance loop
has estimated the placed wires. Release 1.1 is not at risk either, since the
final stage and sign-off read the SDC after extraction and pass.

The following change is left open for a later job:

- In the global step of ``top_route.tcl``, read the constraint block again
  after ``estimate_parasitics -global_routing`` and before the repair, as
  ``top_eco.tcl`` does after each extraction, so that the repair sees the 62
  receive inputs at -6.5 ps.
- In the detailed step, extract, read the parasitics for SS and FF and read the
  constraints again before ``report.tcl``, so that the route report times the
  routed wires.

Until then, take the route stage's hold and setup figures as timed without
wires. For the routed hold of a top run, you can read the first ``worst slack
min`` line of ``eco_repair.log``, which comes from the extracted route. When its
worst path starts at a receive input, as in T17, the SDC's own figure is 12 ps
higher, because that stage moves those inputs by 12 ps.

Flat and sign-off hold at ``tx1_tready``
----------------------------------------

The 2.2 ps compared two different paths. Sign-off's worst hold at FF, +9.04 ps,
is the register path from ``g_port[3].u_rx.u_stage1.out_data[145]`` to
``u_stage2``, and flat timing reads it at +9.04 ps as well. Sign-off reads
``tx1_tready`` into ``g_port[1].u_tx.u_skid2.skid_valid`` at +13.09 ps::

    slack  min  hold  0  0.013086  g_port[1].u_tx.u_skid2.skid_valid$_SDFFE_PP0P_/D  tx1_tready

so flat timing reads that input 6.26 ps lower. The pin-to-flop path and the
capture clock are the same in both runs. Only the reference register differs.
The SDC counts the input budgets from the register nearest the mean clock
arrival. Flat timing takes that mean over every register of the chip, the
slices' included, and sign-off sees the slices as blocks and takes the top's
own registers alone.

.. list-table:: T17 on S8, ``func`` at FF
   :header-rows: 1

   * - figure
     - flat timing
     - sign-off
   * - ``clk_core`` clock pins in the mean
     - 37,812 (8,204 top, 29,608 in the slices)
     - 8,204
   * - mean arrival
     - 342.06 ps
     - 349.81 ps
   * - reference register
     - ``u_slice2/u_insert_engine.g_path[7].entry_tag[11]``
     - ``g_port[3].u_tx.u_buffer.g_entry[3].data[24]``
   * - reference early arrival
     - 319.66 ps
     - 325.92 ps
   * - data arrival at ``skid_valid``
     - 402.67 ps
     - 408.93 ps
   * - hold, ``tx1_tready`` to ``skid_valid``
     - +6.83 ps
     - +13.09 ps

The means differ by 7.75 ps and the early arrivals by 6.26 ps, because the
slice register has 44.8 ps between its early and late arrival and the top
register 47.8 ps. The flat mean comes from ``mean_clock_arrival clk_core`` in
an OpenSTA session built as ``checks/flat_timing/flat_timing.tcl`` builds its
FF session. Sign-off's mean is the average of the 8,204 ``sink clk_core`` lines
of its ``sta.tsv``, and a session on its layout and parasitics repeated it,
along with its reference and both slacks. Sign-off's parasitics file equals the
top's ``final.spef`` apart from its date.

The budget table gives ``tx1_tready`` 12.5 ps of hold at FF, the flat figure
moved by +5.7 ps. That shift comes from the clock table's means, whose top
mean takes in the 99 ``clk_reg`` registers, so it falls 0.6 ps short of
sign-off's figure at this port.

Not checked
-----------

The changes to ``top_route.tcl`` were not tried, so their effect on the
post-route repair's cell count is not known. The route-stage figures were made
at SS and FF only, as the flow makes them. The flat and sign-off comparison
was made at ``func`` FF only. The slices' 29,608 clock pins in the flat mean
are 9 a slice above their flops, which matches their SRAM clock pins, but this
was not listed pin by pin. The tree stage's hold read again on ``cts.odb`` is
+7.6 ps against the stage's own +7.7 ps, and that 0.1 ps was not traced.
Sign-off was not run again.
