Repeatable top: run T17 and the sign-off from a clean checkout
==============================================================

Release 1.0 (T16 on S8) could not be rebuilt bit for bit. In a clean clone of
``v1.0`` the top's tree stage came out three cells larger than T15's, and every
later stage differed from there. This record finds the cause, removes it from
the top's flow, and rebuilds both levels with ``make signoff`` from a clean
checkout.

Cause
-----

The build folder was empty on this machine, so ``make -j2 signoff`` was started
in a clean clone of commit ``302eee5``. It rebuilt the slice from synthesis
(75 minutes at six threads, detailed route 61) and the top through its tree.
The tree stage was then run three more times into scratch folders on the same
placed database, each run's log compared line by line with the first:

.. list-table::
   :header-rows: 1

   * - tree stage on one placed database
     - cells mirrored by ``optimize_mirroring``
     - HPWL after it
   * - ``make signoff``, 12 threads
     - 13,239
     - 450,279.7 um
   * - scratch, 12 threads
     - 13,235
     - 450,279.5 um
   * - scratch, 1 thread
     - 13,235
     - 450,278.5 um
   * - scratch, 12 threads, address randomization off (``setarch -R``), twice
     - 13,240 and 13,236
     - 450,278.3 and 450,278.5 um

Every line before ``optimize_mirroring`` was the same in all five logs,
repairs included, and the databases differed from it on. Two runs of the
placement stage on one floorplan mirrored 11,848 and 11,845 cells (11,843 in
``make signoff``). With ``optimize_mirroring`` taken out of the copy of the
tree stage, two runs at twelve threads wrote identical databases, and so did
two runs of the placement stage.

Fix
---

Commit ``1464bd0`` takes ``optimize_mirroring`` out of the top's placement and
tree stages. The step had shortened the wires by 0.7% at placement and 0.9% at
the tree. Without it the tree stage's report reads +4.3 ps of setup and +7.7
ps of hold (T15: +1.1 and +7.3 ps). The slice's stages keep the step: S8 came
out of the clean clone bit for bit, so its runs repeat. The checksums of its
final netlist, abstract and timing views equal those of the hand-off manifest
of release 1.0.

The same commit has ``make signoff`` run ``signoff`` with ``--record`` at both
levels, so that its figures land in ``runs/signoff.csv``.

Run T17
-------

The stopped ``make -j2 signoff`` was started again in the same clone on commit
``1464bd0``, with the top's build folder removed and the slice's kept. It
rebuilt the top from synthesis at twelve threads in 32 minutes: placement 3.4
minutes, tree 2.3, global route 1.6, detailed route 9.1 (zero violations),
post-route repair with its detailed route 12.3 (zero violations), final stage,
GDS and picture 3.2. The post-route repair moved chain 167's end off three synchronizer
first stages, as in T16::

    eco: chain 167 ended on 3 synchronizer first stages, now ends on u_reg_cdc.u_sync_reg_flush_ack.q$_DFF_P_
    eco: 558 new delay cells set beside their one load
    eco: detailed route done with 0 violations

.. list-table::
   :header-rows: 1

   * - flow report, SS setup / hold
     - T15 / T16
     - T17
   * - placement
     - +4.6 / +12.3 ps
     - +4.6 / +12.3 ps
   * - tree
     - +1.1 / +7.3 ps
     - +4.3 / +7.7 ps
   * - global route
     - +8.4 / +1.9 ps
     - +6.9 / +6.1 ps
   * - post-route repair: hold cells inserted, on stream inputs
     - T16: 564, 1,206
     - 584, 1,309
   * - final
     - +18.8 / +8.2 ps
     - +19.6 / +9.0 ps
   * - cells, cell area after the repair
     - 30,677, 5,052.1 um2
     - 30,829, 5,070.4 um2

A second clean clone of ``1464bd0``, with the slice's build folder copied from
the first, rebuilt the top from synthesis with ``make top-gds`` (35 minutes,
run beside the first). Its placed, tree, global-route, routed, repaired and
final databases and its final netlist are byte for byte the same as the
first's. The parasitics and the GDS differ only in their date fields, which the
hand-off manifest empties.

Sign-off and own checks
-----------------------

``make signoff`` then ran ``checks/run_all.sh``: ``signoff run --record`` at
both levels (16 minutes at the slice and 32 at the top, eight jobs) and the own
checks on the final layouts, 12 steps with none failed. The lock check found
no ``../shared/lock`` in the clone and was not applicable there::

    SIGNOFF PASS hre_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The slice's figures equal S8's. The top's worst items:

.. code-block:: text

   slack      setup/func/SS         0.028864 ns, tx2_tready to g_port[2].u_tx.u_output.u_clock_gate.u_icg/ENA
   slack      output_setup/func/SS  0.018921 ns, u_slice3/scan_out[10] to scan_out[106]
   slack      hold/func/FF          0.009044 ns, g_port[3].u_rx.u_stage1.out_data[145]$_DFF_P_/QN to g_port[3].u_rx.u_stage2.out_data[145]$_DFF_P_/D
   clocks     port_skew/func/SS     0.019399 ns (at most 0.047059), 0 of 1249 port registers over
   clocks     slew/func/TT          27.791 ps (at most 60), 0 of 8303 pins over
   electrical slew/func/SS          0 pins over; worst _14393_/A 0.2317 ns (at most 0.25)
   ir         drop/VDD              1.7907 % (at most 2), 12.5 mV at u_slice3 (271.296, 328.137)

.. list-table::
   :header-rows: 1

   * - figure
     - T16
     - T17
   * - sign-off setup / hold
     - +19.8 / +8.2 ps
     - +18.9 / +9.0 ps
   * - port-register skew, SS / TT / FF
     - 20.0 / 21.3 / 24.8 ps
     - 19.4 / 18.2 / 20.2 ps
   * - clock-pin slew at TT
     - 26.3 ps
     - 27.8 ps
   * - worst slew at SS
     - 226 ps
     - 232 ps
   * - static IR drop, VDD / VSS
     - 1.791% / 1.694%
     - 1.791% / 1.694%
   * - power, ``test=workload`` at TT
     - 201.5 mW
     - 201.5 mW
   * - cells, cell area, wire length
     - 30,677, 5,052.1 um2, 474,750 um
     - 30,829, 5,070.4 um2, 474,295 um
   * - flat timing func SS setup, FF hold, SS hold
     - +15.35, +8.19, +14.36 ps
     - +15.10, +6.83, +16.14 ps
   * - flat timing shift SS setup, FF hold
     - +745.87, +8.19 ps
     - +745.79, +9.04 ps
   * - worst slice port in the budget table
     - ``tx_tvalid``, 525.8 of 564.7 ps
     - ``tx_tvalid``, 516.1 of 564.7 ps

Flat timing passed all six sessions with 9,819 checks and none failed, and its
three fault passes were caught (budgets cut to 5%, period cut by 25%,
``scan_en`` released). Its worst hold at FF, +6.83 ps from the input
``tx1_tready`` to ``g_port[1].u_tx.u_skid2.skid_valid``, is 2.2 ps below the
worst that sign-off reads at the top alone. The cause of that difference was
not traced. The budget table holds
2,037 ports with none over its share. Scan shift traced 168 chains at the top
(longest 232, 37,875 flops) and 32 in the slice, four-state simulation passed
224 checks on both netlists, the floorplan checks passed 18 at the slice and
13 at the top, SLVT is 8.16% in the slice and 2.02% in the top's own cells,
and the IR-drop split reads 0.478% + 1.791% = 2.269% of the 3%.

Release 1.1
-----------

With ``runs/signoff.csv`` taken from that run, ``signoff run --release`` in
the project's own checkout, where the lock check runs, read the same
databases::

    SIGNOFF PASS hre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hre: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The second clean clone ran ``make flat-timing`` and ``make handoff`` on its own
databases. Its budget table equals the first's, and its manifest equals the
first's in every line of a hand-off file; only the commit line and the lines
of run records edited since differ.
Its ``checks/run_all.sh`` then ran ``signoff run --record`` at both levels on
its own databases, SIGNOFF PASS with 27 and 28 checks, and left
``runs/signoff.csv`` unchanged, so every recorded figure repeated.
