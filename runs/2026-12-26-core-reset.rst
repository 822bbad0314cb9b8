Core reset at the ports
=======================

Five faults at the edges of a core reset were seen at the pins of ``hre`` and
``hre_slice`` in RTL simulation. Their mends change the RTL of both levels, so
both were synthesized and laid out again: slice run S11 and top run T20, with
trial T20a before the last mend. Both levels give SIGNOFF PASS with
``--record`` and with ``--release``, and flat timing passes. This record gives each fault with its
cause and mend, the tests that show it, the runs and what went unchecked.

Faults and mends
----------------

**A slice lost an input in the first cycle after its reset.** The input port
registers ``beat_valid``, ``tx_ready_q`` and ``mgmt_valid`` were cleared by the
slice's registered reset, which stays high for one cycle after the pin, while
the logic behind them had already left reset. A one-beat tail of a frame cut
by the reset was not counted in ``DROP_BUSY``, and a management access in that
cycle got no answer. The three registers are now cleared from the pin.

**The spine dropped beats for five cycles after the core reset.** Every stage
of ``hre_rx_path`` took ``port_reset``, six flops after the pin, while the
slices left reset two cycles earlier, so a 64-byte frame that started in the
first cycles after the release was counted nowhere. Each receive stage now
takes its reset from the reset pipeline's stage at its own place, and the
north-edge register from the synchronizer, so a beat and the release move down
the spine together.

**``tx{p}_tvalid`` stayed high for six cycles after ``rst_core_n`` fell.**
The output register took the same late ``port_reset``, and after a reset of two
cycles five beats of the aborted reply left at edges at which the pin was high
again. A synchronous clear from the two-flop synchronizer acts at the reset's
second edge at the earliest, one edge too late for the minimum pulse. The core
reset synchronizer's two flops are now cleared by the pin, so the synchronized
reset is asserted at once and released at the second edge after the rise. The
output register takes it as a reset, and an AND gate holds ``tvalid`` low from
the fall. The two flops (``DFFASRHQNx1``) have no scan twin in the kit and stay
out of the chains, which ``flow/scan_replace.tcl`` and ``checks/floorplan``
name. OpenSTA does not time through the clear pins, so the async assertion
adds no path to the timing reports; the clear pins' recovery and removal from
the pin are timed (group ``asynchronous``, +323.1 ps at func SS in flat
timing).

**A second core reset during the first one's handshake was missed.** The core
side cleared ``core_reset_flag`` as soon as flag and synchronized acknowledge
were both high. A reset that came while the register side's acknowledge was
still high from the previous one saw that stale acknowledge and dropped its
flag within a cycle, too short for ``clk_reg``. The flag now waits low while a
stale acknowledge is high (``core_reset_pending``) and rises once it has
fallen. A sweep of the failing pattern also showed a second cause: the reset
pipeline reaches ``hre_core_regs`` six to seven edges after the pin, so a
command raised just before the fall could still run in those cycles and be
answered without ``reg_err``, although the reset then undid it. Two mends were
tried against one sweep bench of 9,728 cases of the failing pattern, 3,648
accesses in the first cycle after the second release, 832 resets just after a
write, single resets and 3,000 random accesses:

- holding every answer back for seven ``clk_core`` cycles passed every sweep,
  but each access took one ``clk_reg`` cycle longer and the register side saw
  the core leave a reset inside the previous handshake only 8.75 cycles after
  the release;
- resetting the core side from the synchronizer's output as well
  (``regs_reset``, released with ``control_reset``) passed every sweep, added no
  latency, and the register side saw the core leave reset within 4.75
  ``clk_reg`` cycles after a single reset and 7.5 after a reset inside the
  previous handshake.

The second is the one in the RTL. The bound derived from the synchronizer
stages is 5.2 ``clk_reg`` cycles for a single reset and 8.9 for a reset inside
the previous handshake, so the interface now gives 9 for that case and keeps 8
for the others.

**``make handoff`` labelled newer databases as S9 and T18.** It now takes each
database's run from ``runs/final_databases.tsv`` by the checksums of its
netlist and zero-dated layout, and refuses a database that the table does not
record or a run name that disagrees. It was tried on scratch files, matching
and not.

Tests
-----

Six runs were added to ``tb/run.sh``, two of them in a new bench at the
slice's own pins. Each failed on the RTL before the mends and passes on it
after, and the 13 earlier runs are unchanged::

    before   slice_tail: 9 errors (DROP_BUSY reads 0 after a one-beat tail)
    before   slice_mgmt: 6 errors (drew 0 mgmt_rsp_valid pulses)
    before   rx_after_reset: 24 errors (DROP_BUSY 0 for first beats at edges 1 to 3)
    before   tx_reset_abort: 440 errors (tx0: tvalid high at clk_core edge 2 of the core reset)
    before   reg_reset_twice: 81 and 83 errors (WRITE_COUNT reads 2, expected 1)
    after    19 passed, 0 failed

Sign-off's bench takes at most 12 runs, and both lists are full, so the new
runs are not among sign-off's bench, gatesim and mutant runs.

Layout
------

S11 is S10c's flow on the new RTL. The slice's synthesis gives 34,698 cells
against S10c's 34,354. T20a was a trial top on S11's views with the first
three mends only. It routed with no violation, so the short at ``u_slice0``'s
edge that stopped T19 on S10b's views did not come back, and flat timing of
T20a with S11 passed 9,905 checks (setup +17.13 ps, hold +6.72 ps). T20 is the
top with every mend.

.. list-table:: Flow figures at each stage (SS setup and worst hold in ps, the flow's own report)
   :header-rows: 1

   * - run
     - tree
     - global route
     - detailed route
     - final
     - run time
   * - S11
     - +12.3, +2.0
     - +11.3, +4.0
     - +16.4, -15.2 (without the final stage's swaps)
     - +7.2, +10.1
     - 55 min
   * - T20
     - +17.5, +8.0
     - +26.0, +5.9
     - +29.6, +0.6
     - +29.9, +7.8
     - 33 min

The time from the fall of ``rst_core_n`` to ``tvalid`` low is timed by
``checks/reset_assert``, a session of OpenSTA a corner on T20 with
``sta_preset_clear_arcs_enabled`` set and 5% late derates, because the timer
leaves that path out otherwise. It is at most 489.7 ps at SS, 380.0 ps at TT
and 319.3 ps at FF, over the four ports, so ``tvalid`` is low at every edge a
cycle or more after the fall. The check fails on a 100 ps limit::

    Startpoint: rst_core_n (input port)
    Endpoint: tx3_tvalid (output port)
       0.6   22.2   74.0  238.2 ^ u_core_reset_sync.reset_n_sync$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
                          489.7   data arrival time

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - S10c
     - S11
     - T18 (release 1.3)
     - T20
   * - sign-off
     - PASS, 28 checks
     - PASS, 28 checks
     - PASS, 29 checks
     - PASS, 29 checks
   * - setup at SS, hold at FF (ps)
     - +10.3, +1.8
     - +7.0, +10.1
     - +18.7, +4.3
     - +30.3, +8.1
   * - placed cells
     - 38,136
     - 38,669
     - 30,739
     - 30,700
   * - hold cells (stream inputs)
     - 1,164
     - 1,382
     - 2,037 (1,460)
     - 1,395 (674)
   * - power on the workload at TT (mW)
     - 24.55
     - 24.57
     - 201.94 with four slices
     - 101.02 with four slices
   * - clock-pin slew at TT (ps)
     - 47.7
     - 50.4
     - 28.8
     - 26.3
   * - static IR drop
     - 0.655%
     - 0.687%
     - 1.795%
     - 0.884%
   * - flat timing with the slice, setup and hold (ps)
     -
     -
     - +8.95, +4.26
     - +51.69, +7.42

Flat timing of T20 with S11 passed 9,905 checks in func and shift at SS, TT
and FF, and the port budget table (``2026-12-26-budgets-T20-S11.tsv``) passed
2,039 of 2,039 ports. The worst flat paths are in
``2026-12-26-flat-paths-T20-S11.txt``.

What failed or went unchecked
-----------------------------

- The new bench runs are not in sign-off's bench lists, which are capped at 12
  runs. Sign-off's gatesim and mutants therefore do not run them.
- The top's hold-cell targets of release 1.4 are still missed: T20 holds 1,395
  hold cells against at most 1,000, 674 of them on the stream inputs against
  at most 600. The slice's 1,382 meet its target of 2,000.
- The checkout holds no tags, so ``checks/pins/against_release.sh`` ran with
  ``RELEASE_TAG=b3d268f``, the commit that holds release 1.1's pin tables (runs
  T17 and S8). It passed: both pin tables and the slice outline are equal.
- The 9-cycle bound for a reset inside the previous handshake rests on the
  derivation and the sweep above, not on a formal proof.
- A review of the changed reset plan against the requirements found six
  points (*grenadine-hre design review*, section Review of the core reset
  plan). The RTL already met the two that would have failed at the pins, the
  top output register's release and the flag through a long reset, and the
  plan's wording was corrected for them and for three more. The fifth point,
  the untimed path to ``tvalid``, led to ``checks/reset_assert``.
- ``signoff run --release`` passed on S11 (29 checks) and T20 (30 checks).
  ``make handoff`` ran on them into a scratch folder only, where the run table
  named T20 and S11 and refused ``TOP_RUN=T18``, so ``doc/handoff_manifest.txt``
  stays release 1.3's. A clean ``make signoff`` was not run.
