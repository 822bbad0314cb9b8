=============
Design review
=============

Before design work began, the plan was reviewed against the requirements alone
by working concrete cases through it: ordinary traffic, limits, errors and mode
changes, and its budgets. Each finding below was shown with a failing case, and
the plan was changed as stated. The budgets that were recomputed and found sound
are the slice macro area and outline, the top outline, the north-edge tracks,
the lanes beside the keep-out, the register-port channel, the tag compare and the
four-cycle spine. A second review of the refined plan found six more cases
(SR-1 to SR-6).

The last column names the bench run, with the case of ``tests/cases/`` that
carries the test in parentheses, or the project's own check or model that
covers the finding. Bench runs are named by their plusargs, as in ``signoff``
reports, and each run loads the cases listed for it in the testbench. Where no
run covers a finding yet, the column says so and names the step that adds it.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 32 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - DR-1
     - A port replies at line rate and its ``tready`` drops for a few cycles.
       Three registers in the ready loop against a two-entry skid stage lose one
       beat and send the next twice.
     - high
     - The slice's reply port has a ready latency of two cycles, and the spine
       stage facing each slice has four entries. The top output stage moves a
       beat only when ``tx{p}_tready`` is high at the pin.
     - test=stalls with seeds 1 and 2 (echo256: echo requests of up to 256
       bytes at 100 Gb/s under random stalls of 1 to 20 cycles on every port) and
       test=tready_late (tready_late: a sink that raises ``tready`` only after
       ``tvalid``)
   * - DR-2
     - A core reset alone clears the core's toggle state after a completed
       write. The register side then takes a false acknowledge, and the core
       repeats the held write, inserting a key twice.
     - high
     - Level request and acknowledge, each domain's reset state synchronized
       into the other, a request run only when seen low since reset, and
       ``reg_err`` while the core is in reset.
     - test=reset_core with seeds 4 and 6 (reset_core: a core reset in
       mid-traffic and a short one, each during a pending write, a read in the
       first ``clk_reg`` cycle after release, ``WRITE_COUNT`` exact) and
       test=reset_reg with seeds 5 and 7 (reset_reg: register resets at five
       phases of an access, a write in the first cycle after release,
       ``WRITE_COUNT``)
   * - DR-3
     - At power-up about half the slots read valid, a reset in mid-chain
       leaves two copies of a key, and shifting writes random words into every
       macro.
     - high
     - A 256-cycle clear of the table after every core reset, with frames
       dropped and accesses refused meanwhile. The SRAM wrappers hold ``ce_in``
       and ``we_in`` low while ``scan_en`` is high.
     - ``checks/fourstate`` on the RTL and on the synthesized netlists of both
       levels, with the SRAM models unknown, and its fault run without the
       clear; ``checks/scanshift`` (``ce_in`` and ``we_in`` of all 36 macros
       stay low while every chain shifts); test=table and
       test=table,sram_seed=1 (full_table: 1,536 inserts into slice 0 right
       after the clear, each with no move, every key found by a request, then
       ``DUPLICATE``, ``BAD_COMMAND`` and ``TABLE_FULL`` past capacity;
       chain_reset: a core reset after 0 to 5 of the eight moves of an insert,
       then deletes, queries and the same inserts on the cleared table;
       after_reset) and test=reset_core (reset_core). test=table starts the
       SRAM models at zero and test=table,sram_seed=1 from random words, so a
       missing clear fails full_table as well as chain_reset (section
       *Clear after reset from a random start*). The ``signoff`` gate
       simulation from random and all-ones memories runs with the full
       sign-off, after routing.
   * - DR-4
     - The context count was set by area alone. A frame slot lives from the
       first beat to the last reply beat, so at D = 56 eight slots carry 95% of
       line rate, and a large first synthesis could drive the count to 4.
     - high
     - 7 x ``LOOKUP_CONTEXTS`` at least D, slot lifetime S at most 56 cycles, and
       the count chosen from ceil(D/7) to 8.
     - test=workload (workload: ``cycles_per_reply`` 7.0, no drop) and
       test=stalls with seeds 1 and 2 (throttle: ``tready`` low one cycle in
       three on every port, 7.0, no drop). D, S and the high-water marks of
       slots and contexts come from ``tb/hre_tb_probe.sv``, which reads nets
       inside the slices, so only ``tb/run.sh`` builds it in. The ``signoff``
       bench must not reach inside the design and prints the throughput alone.
       With the probe, both runs give D = 8 cycles and check S against 56
       cycles (30 in workload, 45 under the throttle).
   * - DR-5
     - The linear hash lets two keys share a bucket and the tag. If the alias
       wins the slot select, its verify fails and the real host is dropped.
     - medium
     - The 8-slot hit mask is registered, and further hits are verified in
       spare record cycles.
     - test=alias (alias: keys solved from the hash constants, the alias in
       the preferred slot, ``ALIAS_RETRIES`` exact)
   * - DR-6
     - A DHCP ack and echo requests to the same host each read and rewrite the
       record, and one loses the other's lease or count.
     - medium
     - One read-modify-write stage for every record write, forwarding the write
       in flight.
     - test=dhcp (rmw: echo requests back to back with DHCP offers and acks
       and record writes on one host, then lease and count read back)
   * - DR-7
     - Registered ``scan_en`` and ``test_mode`` pins drive the slice's scan
       enable with chain data in shift and stop the case analysis in
       functional mode.
     - medium
     - ``clk_core``, ``scan_en``, ``test_mode`` and the scan ports of a slice are
       buffered only.
     - ``checks/scanshift`` on the placed netlists (32 slice chains, 168 top
       chains), ``signoff run --early`` at both levels
   * - DR-8
     - Gated context registers keep their busy state through a reset while the
       ungated retire pointer clears, so replies go out for frames from before
       the reset.
     - medium
     - The reset is ORed into every clock gate's enable.
     - ``checks/fourstate`` on the synthesized netlists, test=reset_core
       (reset_core: no reply after a mid-traffic core reset for a frame from
       before it)
   * - DR-9
     - An ack whose options 51 and 53 follow several others lies beyond a
       64-byte option window, so the lease is never updated.
     - medium
     - Superseded by SR-3. The options are decoded as the beats arrive, in any
       order and with no window.
     - test=dhcp (dhcp: the ack with options 1, 3, 6, 15, 28 and 42 ahead of 51
       and 53; dhcp_sweep: options 53 and 51 at every position of a beat)
   * - DR-10
     - A throughput figure counted from the first to the last reply reads
       above 7.0 with nothing lost.
     - medium
     - X = 7 x (N - 1) / (replies - 1) of the slowest port, exactly 7.0 when
       nothing is dropped.
     - test=workload (workload: ARP, NS and both echo requests, 7.0) and
       test=stalls with seeds 1 and 2 (overload: ``tready`` held low for about
       300 cycles under ARP requests at line rate, 9.8 with 133 or 134 requests
       counted in ``DROP_NO_RESOURCE``, and every request either answered or
       counted on every port)
   * - DR-11
     - A management write changes a host's IPv4 address under its live IPv4
       key. A later move recomputes the entry's buckets from the new address,
       and the old key's slot leaks for good.
     - medium
     - Present flags per key type, and a write to a field that backs a present
       key is refused.
     - test=table (dr11: refused writes under live keys, then delete, write
       and insert of one host's IPv4 key under load, with an insert that moves
       one of the attacked hosts' keys)
   * - DR-12
     - Back-to-back 5-beat requests while a reply streams need more than one
       frame-buffer access a cycle, and the write backlog grows.
     - medium
     - Stated feed limits and writes ahead of reply reads. A frame write never
       waits, so the write path holds one 128-bit half word rather than the
       two words planned, and the reply path reads up to two words ahead.
     - test=frames (dr12: bursts of three back-to-back 5-beat requests at the
       long-run limit, and bursts of four 64-byte requests, 16 cycles of
       ``tvalid``, on every port)
   * - DR-13
     - A 1,518-byte frame arrives while later slots hold pending requests, and
       its word counter runs into them.
     - low
     - Writes stop at the end of the slot.
     - test=frames (dr13: 1,518-byte frames between pending requests while
       ``tready`` is held)
   * - DR-14
     - With ``tready`` low until every slot holds a reply, a DHCP ack finds no
       slot for its options and its lease update is lost.
     - low
     - Superseded by SR-3. A DHCP frame needs only a context, and one with no
       free context is dropped and counted.
     - test=dhcp (dr14: an ack while all eight slots hold replies, and a
       ninth request dropped)
   * - SR-1
     - The present flags are never cleared, so after power-up a record reads
       random flags and refuses the writes that set up its host.
     - high
     - The clear after every core reset also writes zeros into the four record
       macros.
     - test=table (after_reset: records read zero right after a reset, then
       written and inserted), test=reset_core, ``checks/fourstate`` (records
       read back known after the clear). The ``signoff`` gate simulation from
       random and all-ones memories runs with the full sign-off, after routing.
   * - SR-2
     - The top output register raised ``tx{p}_tvalid`` only while
       ``tx{p}_tready`` was high. AXI4-Stream forbids this, and a transmit mux
       that waits for ``tvalid`` before raising ``tready`` never gets a reply.
     - high
     - The output register loads a beat when empty or when ``tready`` is high,
       and holds ``tvalid`` with the beat until ``tready`` is high.
     - test=tready_late (tready_late) and test=stalls (echo256)
   * - SR-3
     - Walking the DHCP options after the frame, one a cycle, held the frame's
       context past its turn and stalled the in-order retirement of the
       requests behind it.
     - medium
     - The options are decoded as the beats arrive. The last complete
       occurrence wins, and a value cut off by the frame end is ignored.
     - test=dhcp (dhcp: 200 pads and then options 53 and 51, followed at once
       by 30 requests at line rate; dhcp_sweep)
   * - SR-4
     - After a tag alias failed its verify, the second hit's host index was
       read from the bank again and could be gone after a move.
     - medium
     - All eight host indices are registered with the hit mask, and the banks
       are never read twice for one lookup.
     - test=alias (move_race: an alias retry while the real key moves, at
       seven phases on every slice), the bank pipeline model and its broken
       variant that reads the banks again (``make model``)
   * - SR-5
     - A core reset of a few cycles during a register access was never seen by
       the register side, so the access waited for ever.
     - high
     - The core side holds a reset flag until the register side acknowledges
       it, and an access pending under the flag ends with ``reg_err``.
     - test=reset_core (reset_core: a core reset of 2 to 4 cycles while a
       write is pending)
   * - SR-6
     - A solicitation from the unspecified address (DAD) got an advertisement
       sent to ::, with the solicited flag set.
     - medium
     - A DAD probe is answered to ff02::1 and 33:33:00:00:00:01 with only the
       override flag.
     - test=frames (nd: DAD and ordinary solicitations to link-local and
       global targets)

Clear after reset from a random start
-------------------------------------

The SRAM models in ``sim/`` start from the simulator's own contents, which are
zeros in the testbench's Verilator runs. With ``+sram_seed=N`` every macro is
filled with random words and a random output register before the first clock
edge instead. The instance path is folded into the seed, so each of the 36
macros gets its own contents, and a run is repeated exactly with the same
seed. The ``signoff`` bench passes no such plusarg and runs from zeros as
before, and its gate simulation fills the memories by the simulator's own
random and all-ones starts. With these models ``signoff run --only bench`` and
``signoff run --only gatesim`` pass at both levels, the gate simulation on the
databases of runs S6 and T8.

A start from zeros reads every slot as free, so a table that is never cleared
still takes all 1,536 inserts of full_table. Only chain_reset, which resets the
core with two copies of a key in the table, catches it. From random words about
half the slots read valid, and full_table then fails as well. You can repeat
this with ``make bench-no-clear`` (``tb/no_clear.sh``). The script copies
``rtl/`` into ``build/tb-no-clear``, removes the clear in the copy in one of two
ways, and runs full_table and chain_reset alone from zeros and from random
starts 1 and 2. It fails unless every random start fails both cases, and it
did fail on a copy with the earlier models, which ignore ``+sram_seed``: there
full_table passed from every start on both faults.

.. list-table:: Fault runs without the clear (``make bench-no-clear``)
   :header-rows: 1
   :widths: 28 18 18 36

   * - fault in the copy
     - full_table from zeros
     - chain_reset from zeros
     - from random starts 1 and 2
   * - no sweep (``clear_busy`` reset to 0)
     - pass
     - fail, 571 errors
     - both cases fail in both starts. full_table has 1,507 and 1,562 errors,
       starting with record writes refused from its first host.
   * - sweep without table writes (``bank_we`` without ``clear_busy``)
     - pass
     - fail, 136 errors
     - both cases fail in both starts. full_table stops at 827 and 844 of
       1,536 ``TABLE_ENTRIES``, with 2,853 and 2,591 errors.

The unchanged RTL passes all twelve runs of the bench with ``+sram_seed=3``
added (``tb/run.sh`` with its runs given in ``TB_RUNS``), and test=table from
random starts 1 and 2 as well.

Counterexamples of the protocol model check
-------------------------------------------

Each broken variant of the Murphi models gave a counterexample, described in
*Model check of the cuckoo table* (section Tests from the counterexamples). The
table gives the run that covers each one at the top's pins.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - counterexample
     - what the test needs
     - test or run
   * - forward moves
     - requests for the keys that an insert moves, while it moves them
     - test=table (moves: a chain of two moves; dr11: one move) and test=alias
       (long_path: eight moves), with requests for every victim during the
       insert
   * - early response
     - a request at once after the response of an insert or a delete
     - test=table (insert_race: requests from the first core cycle after
       ``reg_ack``). At the pins the earliest such request comes about ten
       core cycles after the slice's ``mgmt_rsp_valid``, because of the
       register crossing, so the first cycle after the slice's response is not
       reached. That needs a slice-level bench, which the project does not
       have yet.
   * - delete during verify
     - a request whose verify overlaps the delete of its key
     - test=table (delete_race: the replies to the requests around the delete
       must form a prefix in order, and the key gets no reply afterwards). The
       counters are read but not compared, so no run checks that a request is
       never both answered and counted as a miss.
   * - bank read again
     - an alias retry while the real key moves
     - test=alias (move_race)
   * - write lost to a lookup
     - an insert at every phase of a request stream
     - partly: test=table (moves: nine table commands under requests at line
       rate, phase not swept) and test=alias (move_race: seven phases of
       requests in bursts against an insert). No run yet starts an insert at
       each phase of a 7-cycle stream.
   * - late merge
     - a slot merge while lookups of other buckets of the same bank run
     - test=alias (move_race)

Findings of the layouts
-----------------------

The routed layouts of runs S6 and T8 were read against their sign-off and
flat-timing reports, and eight causes were found. Each is given below with the
run that shows it and the run that shows the fix. The run records are under
``runs/`` (*Closure: hold cells, IR margin, views per mode, the top's tree and
north end*).

LR-1: clock tree of the top's port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Shown by T8: port skew 100.3 ps at SS (130 of 1,226 port registers off the
mean, limit 47.1 ps) and clock-pin slew 78.5 ps at TT. The tree stage built the
stock tree and then moved late registers up it, which made the skew worse. The
tree is now planned: a trunk up the spine from the south ``clk_core`` pin, one
tap a stop for the clock gates and clusters of free flops, delay chains that
even the groups at SS and FF, and one branch a slice pin set to the slice's
register latency. Run C1 (T8's placement with the new tree, routed) gave
-17.1/+19.6 ps at SS and 22.7 ps of clock-pin slew at TT. Run T12 passes
sign-off's clocks check (16 of 16 items). The final top, T17, passes the
clocks check with every one of the 1,249 port registers within 19.4 ps of the
mean at SS, 18.2 ps at TT and 20.2 ps at FF, and a clock-pin slew of 27.8 ps
at TT.

LR-2: hold on the stream inputs, and its cost in setup and slew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Shown by T8: setup -79.8 ps at ``rx1_tdata[124]`` behind three HB4xp67 that
the hold repair put at the port, the last one driving 15.4 fF at 363 ps of
slew. The stream registers now stand in columns under their own port's pins
(mean pin-to-flop distance 14.8 um, was 27.9 um), and hold cells on port paths
are moved beside their flops (0.6 um away, was 19 um). No port path misses
setup in T9 to T12. The hold cells on port paths did not fall (815 in T8, 1,041
in T11), because the shorter wires leave more hold to make up at the late
port registers. Two causes of the last hold misses at the stream inputs were
found on the way: the post-route repair read the constraints before its new
extraction, so the budgets' reference came from the old one (T10: +7.8 ps
repaired, -2.4 ps final), and it now reads them again after each extraction
(T11). In T15 the repair aims the core inputs 12 ps further above hold,
and sets each new delay cell beside its one load: one left at
``tx3_tready``'s input buffer had cost -53.9 ps of setup. T17 passes sign-off's
slack check at +18.9 ps of setup and +9.0 ps of hold (FF), with 1,309 hold
cells on the 588 stream inputs, and its electrical check with a worst slew of
232 ps against 250 ps.

LR-3: routing at the spine's north end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Shown by T8: three router violations left after 24 passes beside the M5 strap
pair at x = 157.7 to 158.0 um, one of them an M4 short to VSS, and the same
place in DRC and LVS. 77 north pins stood on strap tracks, port 0's and port
3's pipelines were packed between the pins, and the incremental global route
had overflowed in 10 places that the congestion check read as zero, because it
read a report file that the router never wrote. Pins now go only on tracks
clear of the straps, the register band is held to 45% in global placement
(from the congestion map, ``make top-congestion``), and the check counts the
router's markers. T9 to T12 routed to zero violations in 5 to 11 passes, with
no pass limit, and T12's routing and LVS pass. T17's route and post-route
repair both ended at zero violations, and T17 passes sign-off's routing, DRC
and LVS checks.

LR-4: the slices' scan inputs in func mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Shown by T8: setup up to -18.6 ps at SS on the scan inputs of ``u_slice0`` and
``u_slice3``. These paths do not exist in func: every SE pin in the slice is 0
there, and each ``scan_in`` reaches only SI pins, but OpenSTA keeps the scan
flops' SI checks, so the func view carried them. The views are written per
mode, and the file the top reads holds the shift view's ``scan_in`` checks
under ``when : "scan_en"``, because sign-off reads one Liberty file a corner
for every mode. Run views-1 (T8 with the new views) dropped every slice scan
input from the func lists; hold at the slice scan inputs in shift is +60.6 ps
at FF. The hold misses at SI pins in port 1's stages (-11.1 ps at FF) were top
paths and went with LR-1 and LR-2. Flat timing read the same class again on
the final netlists (T15 with S8: -28.0 ps from ``scan_in[30]`` to an SI pin in
``u_slice0``), because the flat netlist keeps every SI check. The check now
cuts each scan input from the SI pins it reaches in func, only where constant
propagation under the mode's case analysis holds every such SE at 0, and
stops otherwise; with ``scan_en`` released it is seen to refuse. On T17 with S8
it cut 168 scan inputs from 168 SI pins, and func setup at SS reads +15.10 ps.

LR-5: the final database built by the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Shown by T8, whose ``final.odb`` was copied from ``route.odb``. The
post-route repair runs as the make stage ``eco.odb``, fails unless routing
ends at zero violations, and ``make top-gds`` ran it with no step by hand in
T9 to T17. The same stage moves a chain's last flop off a synchronizer's first
stage, which T15's sign-off failed in crossings (chain 167); T16 and T17 pass
it. T17 was built by ``make signoff`` from a clean checkout, and a second clean
build of the top gave the same databases byte for byte.

LR-6: flat timing across both levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Shown by ``checks/flat_timing`` on T8 with S6: hold -13.6 ps at SS and
-18.6 ps at FF at the slice reply outputs, which the top's own check did not
show. T8 clocked ``u_slice2`` and ``u_slice3`` 25 to 70 ps before its register
mean, and ``write_timing_model`` writes one delay table an arc, near the late
arrival, so hold from slice outputs reads 12 to 24 ps better at the top than
flat. The tree now clocks each slice at the top's mean less the slice's
register latency, which the views write, and the top's repair stages derate
the slices' early output delays to 0.89. On T12 with S7 every slice port meets
its share in flat timing. On T15's second repair with S8 flat timing passes
every hold check (func FF +8.2 ps) and fails func setup at SS by -44.9 ps at
``tx3_tready``. The final T17 with S8 passes flat timing in func and shift at
SS, TT and FF (setup +15.10 ps at SS, hold +6.83 ps at FF and +16.14 ps at SS),
and every one of the 2,037 slice and top ports meets its budget share in the
budget table of that run (``runs/``).

LR-7: hold buffers in the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Shown by S6: 6,756 hold cells, 15.5% of the slice's cells. 2,725 of the 2,761
scan inputs that missed hold before repair were shift links between two clock
gates, whose branches arrive up to 59 ps apart at FF. The chains are now
stitched gate by gate in placement order (87 links change gate, was 3,990),
and the repair takes the kit's delay cells first. S7 has 1,877 hold cells
(4.8%). The final slice, S8, repairs hold to 14 ps rather than 8, for the
margin that flat timing takes inside a block, and has 3,231 (8.1%), with
sign-off hold at +8.5 ps.

LR-8: IR-drop margin of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Shown by S6: 0.987% against 1.0%, at a BUFx12 in the first row above bank 1.
That row's rails had no via for 27 um, because the cell grid's M5 straps
stopped 2 um from the macro, as the rows do. The grid now stops at 1 um, and
S7 reads 0.479%, with no cell more than 5.03 um from a rail via, and S8
0.478%.

Review of ECO echo_ttl
----------------------

The section Reply TTL and hop limit of the *grenadine-hre interface* was
reviewed against the requirements and the rest of that document alone, before
the patch was written. Every row of its worked cases was recomputed, and the
rule was run over every TTL and every old checksum and over random headers.
The findings below were shown with concrete frames. No arithmetic error was
found.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 32 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - ER-1
     - A request with TTL 63 and a correct header checksum of 0x00FF sums to
       0x1FFFF. A single fold gives 0xFFFF, where the rule gives 0xFFFE. The 64
       checksums (64 - TTL) * 256 - 1 for TTL 0 to 63 all need the second fold,
       and no worked case showed one.
     - medium
     - The section states that two folds are needed and gives the row for TTL
       63. ``reply_rewrite`` folds twice.
     - test=frames (echo_ttl: 10 frames whose sum is 0x1FFFF, which a copy of
       the RTL that folds once fails) and the second-fold tests of
       ``tests/test_model.py``
   * - ER-2
     - The section said that no correct header has checksum 0xFFFF. A TTL 64
       header whose other words sum to 0xFFFF passes the check with 0xFFFF.
     - low
     - Reworded as a checksum that no sender computes. The reply's 0x0000 equals
       a full recomputation.
     - test=frames (echo_ttl: TTL 64 with old checksums 0x0000 and 0xFFFF)
   * - ER-3
     - An ICMPv4 echo request with identifier 0, sequence 0 and no data: the
       update of the ICMP checksum by equation 3 gives 0x0000 for the all-zero
       reply message, where a full recomputation gives 0xFFFF, so a receiver
       drops the reply. The rule is release 1.1's, and the ECO keeps it.
     - medium
     - None in this ECO, which leaves the ICMP checksum as it is. The
       one's complement sum of the old checksum and 0x0800 never gives 0x0000
       and is the fix for a later change.
     - none, open (the reference model follows the interface, so the bench
       expects 0x0000)
   * - ER-4
     - A TTL 128 request gets TTL 128 from release 1.1 and 64 from release 1.2,
       and ``TOP_ID`` and ``ID`` read the same in both.
     - low
     - The ECO changes no register. The section says so and tells software to
       read an echo reply's TTL. The testbench expects TTL 64 in every echo
       reply.
     - test=frames (echo_ttl)

Review of the clock plan of release 1.4
---------------------------------------

Release 1.4 changes the section Clock trees of the *grenadine-hre
specification*: the top's stream receive registers and the registers that take
``tx{p}_tready`` are clocked ahead of the mean arrival within the port window,
and the slice's hold margin is derived from what routing took back. That
section was reviewed against the requirements and the section Top port
budgets alone, after trial T19a had run. The reviewer worked clock arrivals at
SS and FF through it and found no timing failure that hold repair cannot mend,
but the cases below, most of which move hold delay from one place to another.
The figures recomputed and found sound are the 47.1 ps window, the 1.05 ps of
input hold gained and 0.95 ps of input setup lost for each picosecond of lead,
the input setup left after the lead, the SRAM inputs' 16 ps aim against the
12.5 ps worst loss, and the footprint-equal threshold-voltage swaps. None of
the findings is fixed yet, and the top of release 1.4 is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 32 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - CR-1
     - The receive stages move with their early input registers, so the last
       spine stage before a slice launches about 0.95 x 31 ps (SS) early
       against the slice's input budget, which counts from the mean. Left at
       the mean instead, the last spine hop loses the lead. Only a long hop,
       as to the south slices, absorbs it.
     - high
     - Open. The plan must name the register where each port rejoins the
       mean, on the long hop for the south slices.
     - none yet; flat timing and the port budgets on a release 1.4 top
   * - CR-2
     - The registers that take ``tx{p}_tready`` hold the next beat of the
       ``tx{p}`` output registers, so clocking them early launches the outputs
       early against a minimum output delay of 0, and the saving at the rx
       inputs is paid back at the tx outputs.
     - medium
     - Open. Keep the tx output registers at the mean.
     - none yet; top hold on the ``tx{p}_*`` outputs and their hold cells
   * - CR-3
     - The lead is one figure in ps, but an early tap differs from the mean
       path by buffer stages, so a lead set at FF grows to about twice at SS
       and leaves the window, and one set at SS halves at FF, where hold binds.
     - medium
     - Partly met: the tree stage sets the lead at SS and prints the stream
       registers' arrivals at SS and FF against the window (T19a: 2 of 613 more
       than 47.1 ps off at SS). Open: stop the stage on a miss.
     - T19a's tree stage log; sign-off's port-skew item on a release 1.4 top
   * - CR-4
     - The early group moves the mean to which the slices' branches are
       balanced, so a slice's output registers launch ahead of the spine flops
       that take them, and the reference register of the input budgets can be
       an early one.
     - medium
     - Open. Balance the slices to the arrival of the registers that stay at
       the mean, computed without the early group. T19a's 405 hold cells from
       a slice into a spine flop (T18: 83) fit this case.
     - ``checks/hold_cells`` on a release 1.4 top (slice->data)
   * - CR-5
     - The 4 ps aim leaves the endpoints between the 99% and 99.9% losses up
       to 1.9 ps under hold, and the 12.5 ps port path 8.5 ps under, and the
       final stage mends a path only through its non-RVT cells.
     - medium
     - The final stage mended every path in S10 and S10b (hold +1.1 and
       +1.4 ps at sign-off). A higher aim for port paths is open.
     - sign-off of S10b; the loss measured again on release 1.4
   * - CR-6
     - The losses were measured at FF only, and hold is signed off at SS too,
       where the cell part of a loss roughly doubles.
     - low
     - Open. Measure the SS losses.
     - sign-off of S10b passes hold at SS; no loss figure at SS yet
   * - CR-7
     - The final stage checks each swapped cell's setup on its own output pins,
       which covers every path through the cell, but says so nowhere.
     - low
     - The stage reads the worst setup slack over every output pin of the cell,
       so a shared branch is checked.
     - sign-off of S10b (setup +13.8 ps)
   * - CR-8
     - A shift link from an early stream register to a register at the mean
       loses the lead at FF.
     - low
     - Open. Stitch the early registers together.
     - none yet; shift hold on a release 1.4 top

Review of the core reset plan
-----------------------------

The mends of five faults at the edges of a core reset change the section Reset
distribution of the *grenadine-hre specification*: the core reset is asserted
from the pin through a gate and released through a plain two-flop
synchronizer, each receive stage takes the pipeline stage at its place, the top
output register and ``tx{p}_tvalid`` take the core reset, and the register
port's core side takes the core reset too. In ``func`` every path from the pin
through the gate is bounded to one ``clk_core`` period. That section, the
sections Receive and reply pipelines, Management path and register crossing
and Test and clock gating, and the interface's sections on resets were
reviewed against the requirements alone, after runs S11 and T20. The review
worked the minimum reset at its worst phase, resets in a row, accesses in each
phase of the handshake, scan and timing through them. The figures recomputed
and found sound are the receive stages' release in step with the data, the
reply stages' release with the slices' logic, the clear within the 250 and 300
cycle bounds, the 4 ``clk_reg`` cycles for an answer in flight, the 8 and 9
cycle bounds for the register side, the register reset's three cycles and the
chain capacities. The gate and the bound on its paths were not part of that
review. The minimum reset of two cycles against the gate is checked by the
bench assertion ``core_reset_release`` at every rise of the pin in the runs of
``tb/run.sh``, and the one case that it leaves is given in section Reset
distribution. The table names the test or run that covers each point.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 32 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - RR-1
     - As written, the top output register takes only the synchronized reset,
       which is released at the second edge after the pin rises, four cycles
       before the reply stage behind it. After a two-cycle reset it loads that
       stage's beat of the aborted reply and sends it.
     - high
     - The register is cleared while either the synchronized or the
       pipeline's reset is asserted, as in the RTL. They overlap, so it stays
       clear until the reply stages are released. The plan now says so.
     - bench run ``tx_reset_abort`` (resets of 2 to 7 cycles at four phases,
       replies in flight on all ports); T20
   * - RR-2
     - The clock gate rule names one reset per domain, while the spine now has
       five. A gate that ORs the wrong one keeps its group from seeing its own
       reset.
     - medium
     - Each gate's enable is ORed with the reset of its unit: the receive
       stages with their own stage's reset, the reply path with its own, the
       register port's core side with its combined reset. The plan now says so.
     - bench runs ``rx_after_reset``, ``tx_reset_abort``, ``reg_reset_twice``
   * - RR-3
     - As written, the reset flag could be acknowledged and fall during a long
       core reset, so an access started later in the reset ends without an
       error and waits for a core that never arms it.
     - medium
     - Through its reset the core side holds the flag high, or low and
       pending while an old acknowledge is still high, and only an
       acknowledge after the reset lowers it. The plan now says so.
     - bench run ``reg_reset_twice`` (first resets of 2 to 20 cycles)
   * - RR-4
     - If the synchronized reset cleared the held read data and error, a read
       answered just before the fall would be taken as zeros.
     - medium
     - No change. The held result has no reset and its gate leaves the reset
       out (section Crossings, which the review did not get).
     - bench runs ``reset_core`` and ``reg_reset_twice``
   * - RR-5
     - The promise that ``tvalid`` is low one cycle after the fall rests on an
       asynchronous path from the pin that the timer leaves out.
     - medium
     - In ``func`` the top's constraints bound every path from the pin, through
       the gate to ``tvalid`` and to the registers, to one period without
       clock latency, and sign-off times the bound. ``checks/reset_assert``
       times the path to each ``tx{p}_tvalid`` at SS, TT and FF with the late
       derates, against one period, and fails on a 100 ps limit.
     - ``checks/reset_assert`` on T22: at most 513.0 ps at SS; T22 sign-off
       (the bound to ``tx3_tvalid`` +25.0 ps at SS)
   * - RR-6
     - Wording: a command could still start at the first edge after a fall
       just before it; the scan text said every flop maps to ``DFFHQN``; the
       first beat after the release reaches a slice one cycle after the slice
       starts acting on its inputs, not in that cycle.
     - low
     - The plan's sentences are corrected. In ``func`` the paths from the pin
       through the gate are bounded to one period and have no hold check,
       because the pin's rise opens the gate at a clock edge only in the case
       that the plan gives, where every register is reset again at the next
       edge. In ``shift`` the pin is an input of ``clk_core``, timed for setup
       and hold.
     - T22 sign-off and flat timing with S11 (the bound +25.02 ps at SS);
       bench assertion ``core_reset_release``
