Full scan at the top
====================

The core-reset mends of runs S11 and T20 gave the core reset synchronizer an
asynchronous clear (``DFFASRHQNx1``), for which the kit has no scan flop. Its
two flops were left out of the chains, and the floorplan and scan check was
changed to pass with exactly two plain flops at the top. The requirements ask
for full scan, so the synchronizer is now a plain two-flop ``hre_sync``, whose
flops become ``SDFH`` and join the chains like every other flop, and the scan
check has no exception again. Top run T21 is the result, on S11's views. The
slice is unchanged: its synthesis, floorplan and views came out the same,
byte for byte, and it was signed off again. The scan check without its
exception fails on T20's placement and passes on T21's::

    T20  floorplan-check: FAIL scan_flops: 8302 scan flops, 2 plain flops left
    T21  floorplan-check: pass scan_flops: 8304 scan flops, 0 plain flops left

Design
------

The behaviour at the pins stays that of T20. The core reset is asserted
straight from the pin through a gate (``released_reset | ~reset_n_pin`` in
``hre_reset_sync``) and released through the synchronizer, two ``clk_core``
edges after the pin rises. Every register that the cleared flops used to reset
at once, and the AND gate of ``tx{p}_tvalid``, now sees the pin through that
gate. In RTL simulation this is cycle for cycle what the cleared flops did,
and all 19 runs of ``tb/run.sh`` pass on it unchanged.

The pin now reaches 117 register inputs and clock gate enables without a
synchronizer. Sign-off's crossings check lists them with scheme ``other`` and
the reason, and prints them as not verified. A register that sees the fall in
its setup window takes either value and is reset at the next edge with the pin
still low, and the release reaches no register except through the
synchronizer. The specification (section Reset distribution) also gives the
one case where the gate leaves a gap, a fall in the first flop's setup window
followed by a rise exactly two cycles later.

Constraints
-----------

In ``func`` the pin has no input delay, and ``set_max_delay
-ignore_clock_latency`` bounds every path from it to one period, so that each
register sees the fall by the second edge after it and ``tvalid``, whose output
delay counts against the bound, is low at the first edge a full period after
the fall. In ``shift`` it stays an input of ``clk_core``. Two first tries
failed at the clock tree stage:

.. list-table::
   :header-rows: 1

   * - run
     - constraint on ``rst_core_n`` in ``func``
     - setup at the tree (ps)
     - cause
   * - T21a
     - input delay of 40% from the mean arrival, ``set_max_delay`` of one
       period plus that delay to ``tx*_tvalid``
     - -487.9
     - the launch counts the mean arrival's 626 ps of clock latency, the
       capture none
   * - T21b
     - as T21a, with ``-ignore_clock_latency``
     - -443.3
     - the input delay still counts from the registers' reference pin
   * - T21c
     - no input delay, one period from the pin to every load
     - +10.7
     - completed

The bound rests on the pin's rise never opening the gate at a clock edge. The
bench assertion ``core_reset_release`` in ``tb/hre_tb_probe.sv`` checks at every
rise of ``rst_core_n`` that the synchronizer is low, or goes low at an edge in
the same picosecond. In a scratch copy of the bench with a one-cycle reset it
fails::

    ERROR   520.109 ns core_reset_release: rst_core_n rose while u_core_reset_sync.reset_n_sync stayed 1

Its first version, which read the synchronizer at the rise itself, failed in
``reg_reset_twice`` (seed 10): the bench's two-cycle reset is 1,882 ps long,
0.36 ps under two periods, and after a fall 1 ps behind an edge it rose in the
same time step as the edge at which the synchronizer went low. No later edge
sees the gate open there, so the check now reads the synchronizer 1 ps after
each rise. It checked 1 to 1,665 rises a run, with no fault.

T21c and the fixes
------------------

T21c routed clean and gave SIGNOFF FAIL with one failed check, ``clocks``::

    fail port_skew/func/SS/clk_core: 0.053188 ns (at most 0.047059),
      g_port[2].u_rx.u_stage2.out_data[108]$_DFF_P_/CLK at 0.5133, mean 0.5665; 2 of 1253 port registers over

A chain's first flop is a port register in ``func``, where ``scan_in`` has an
input delay, and a receive stage there is clocked ahead of the mean with its
stream group. The tree stage aims the group, not the flop. T20 held such a flop
45.0 ps ahead. In T21c the heads of chain 161 and two other chains are stage 2
and 3 registers that the post-route stage, on the routed wires, read 45.3 to
53.5 ps ahead. Flat timing of T21c
with S11 failed 5 of 9,905 checks, for three causes:

- ``u_core_reset_sync.u_sync.stage1`` counted as an unconstrained endpoint in
  ``func``, where only the asynchronous pin reaches it;
- ``u_slice1/rst_core_n``: 381.3 ps inside the slice against its 376.5, from
  the slow edge at the end of a long top wire into the slice's edge hold cell
  (171.4 ps there, against 128.4 ps at ``u_slice3``);
- hold -3.63 ps in ``shift`` at SS from ``rst_core_n`` into the synchronizer's
  first flop, which the flow's repair, run in ``func``, no longer saw.

The fixes, all in the flow and the project's checks:

- The post-route stage (``flow/top_eco.tcl``) reads every ``clk_core`` port
  register's lead on the mean on the extracted wires and puts a ``BUFx2`` in
  front of the clock pin of each that leads by more than the window less
  6 ps. It also drives each slice's ``rst_core_n`` from a ``BUFx4`` beside the
  pin.
- The repair's constraints give ``rst_core_n`` its minimum input delay of
  ``shift`` in ``func`` too, so its hold at the synchronizer is repaired.
- The tree stage leaves ``rst_core_n`` out of the port registers, as sign-off
  does, which left the tree of T21c as it was.
- ``checks/flat_timing`` counts an endpoint that only an asynchronous input
  reaches as bounded when the SDC's maximum delay times a path to it, and
  ``checks/budgets`` judges an asynchronous input by its bound alone.

Results
-------

T21 reroutes T21c's detailed route in the post-route stage, whose fixes added
three clock delay buffers, four slice pin buffers and the synchronizer's
delay cell::

    eco: g_port[2].u_rx.u_stage2.out_data[108]$_DFF_P_ leads the mean by 53.5 ps
    eco: g_port[2].u_rx.u_stage2.out_data[108]$_DFF_P_ now leads by 34.5 ps after 1 delay buffers
    eco: 1253 clk_core port registers, 3 delay buffers added

.. list-table:: Flow figures at each stage (SS setup and worst hold in ps, the flow's own report)
   :header-rows: 1

   * - run
     - placement
     - tree
     - global route
     - detailed route
     - final
   * - T20
     - +57.9, +12.3
     - +17.5, +8.0
     - +26.0, +5.9
     - +29.6, +0.6
     - +29.9, +7.8
   * - T21
     - +51.2, +12.3
     - +10.7, +8.0
     - +24.1, +7.6
     - +15.3, +1.2
     - +16.1, +7.0

The worst setup path of T21 is the bound from ``rst_core_n`` to
``tx3_tvalid``: 548.7 ps at SS against 564.7 ps. ``checks/reset_assert`` reads
that path at most 521.9 ps at SS, 416.7 ps at TT and 351.2 ps at FF, so
``tvalid`` is low at every edge a cycle or more after the fall.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - T20
     - T21
   * - sign-off
     - PASS, 29 checks
     - PASS, 29 checks; 30 with ``--release``
   * - plain flops at the top, scan flops
     - 2, 8,302
     - 0, 8,304
   * - setup at SS, hold at FF (ps)
     - +30.3, +8.1
     - +16.1, +7.5
   * - port-register skew at SS, TT, FF (ps, 47.1 allowed)
     - 45.0, 38.6, 35.3
     - 40.6, 31.7, 30.0
   * - placed cells, area (um2)
     - 30,700, 5,075.9
     - 30,695, 5,080.9
   * - hold cells (stream inputs)
     - 1,395 (674)
     - 1,643 (893)
   * - power on the workload at TT, four slices included (mW)
     - 101.02
     - 100.94
   * - flat timing with S11, setup and hold (ps)
     - +51.69, +7.42
     - +16.05, +7.51
   * - port budgets
     - 2,039 of 2,039
     - 2,039 of 2,039

Flat timing of T21 with S11 passed 9,905 checks in func and shift at SS, TT
and FF; its note names the one bounded endpoint,
``u_core_reset_sync.u_sync.stage1$_DFF_P_/D``. Without the SDC's bound the
same session counts it as unconstrained (``unconstrained 1``), and
``checks/budgets`` fails ``rst_core_n`` on a report whose bound reads -5 ps.
The port budget table is ``2026-12-26-budgets-T21-S11.tsv`` and the worst flat
paths are in ``2026-12-26-flat-paths-T21-S11.txt``. Every other own check
passes on T21 with S11: scan shift through all 168 chains (37,876 flops), the
floorplan and scan check at both levels, four-state, spine latency, the scan
enable tree, SLVT share, and the pins against release 1.1's tables.

What failed or went unchecked
-----------------------------

- The top's hold cells rose from 1,395 to 1,643, 893 of them on the stream
  inputs. T21's flat reference sits 6.8 ps ahead of the top's own mean at SS,
  against 0.9 ps in T20, so the post-route repair aims the stream inputs 7 ps
  above the constraints instead of 4. Release 1.4's targets (1,000 and 600)
  were missed before and stay open in ``signoff/pending``.
- The post-route delay buffers move three receive-stage flops later by about
  19 ps each. The tree stage still aims their groups ahead of the mean
  without room for a chain head's place in its group.
- The 117 crossings from ``rst_core_n`` are taken on their reason, not
  verified, by sign-off.
- The bench checks the synchronizer at every rise of the pin in RTL, where no
  flop goes metastable. The case of a late first flop with a reset of exactly
  two cycles rests on the reasoning in the specification.
- The first top sign-off run of T21 failed only ``levels``, which read the
  slice's ``--release`` report of the previous RTL while its new run was still
  going. The runs that followed are the ones given above.
