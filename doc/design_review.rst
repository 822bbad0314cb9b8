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

Bench runs are named by their plusargs, as in ``signoff`` reports.

.. list-table::
   :header-rows: 1
   :widths: 7 29 8 32 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - A port replies at line rate and its ``tready`` drops for a few cycles.
       Three registers in the ready loop against a two-entry skid stage lose one
       beat and send the next twice.
     - high
     - The slice's reply port has a ready latency of two cycles, and the spine
       stage facing each slice has four entries. The top output stage moves a
       beat only when ``tx{p}_tready`` is high at the pin.
     - bench runs test=stalls (random stalls of 1 to 20 cycles, 256-byte echo
       requests at line rate) and test=tready_late
   * - DR-2
     - A core reset alone clears the core's toggle state after a completed
       write. The register side then takes a false acknowledge, and the core
       repeats the held write, inserting a key twice.
     - high
     - Level request and acknowledge, each domain's reset state synchronized
       into the other, a request run only when seen low since reset, and
       ``reg_err`` while the core is in reset.
     - bench runs test=reset_core and test=reset_reg (each reset alone around
       an access, an access in the first cycle after release, ``WRITE_COUNT``)
   * - DR-3
     - At power-up about half the slots read valid, a reset in mid-chain
       leaves two copies of a key, and shifting writes random words into every
       macro.
     - high
     - A 256-cycle clear of the table after every core reset, with frames
       dropped and accesses refused meanwhile. The SRAM wrappers hold ``ce_in``
       and ``we_in`` low while ``scan_en`` is high.
     - four-state reset simulation with the SRAM models unknown (added with the
       first netlist), bench runs test=table and test=reset_core, ``signoff``
       gate simulation from random and all-ones memories
   * - DR-4
     - The context count was set by area alone. A frame slot lives from the
       first beat to the last reply beat, so at D = 56 eight slots carry 95% of
       line rate, and a large first synthesis could drive the count to 4.
     - high
     - 7 x ``LOOKUP_CONTEXTS`` at least D, slot lifetime S at most 56 cycles, and
       the count chosen from ceil(D/7) to 8.
     - bench run test=workload (prints D, S, high-water marks and drops) and
       test=tready_late
   * - DR-5
     - The linear hash lets two keys share a bucket and the tag. If the alias
       wins the slot select, its verify fails and the real host is dropped.
     - medium
     - The 8-slot hit mask is registered, and further hits are verified in
       spare record cycles.
     - bench run test=alias (keys solved from the hash constants, alias in the
       preferred slot)
   * - DR-6
     - A DHCP ack and echo requests to the same host each read and rewrite the
       record, and one loses the other's lease or count.
     - medium
     - One read-modify-write stage for every record write, forwarding the write
       in flight.
     - bench run test=dhcp (echo requests back to back with DHCP acks, then
       lease and count read back)
   * - DR-7
     - Registered ``scan_en`` and ``test_mode`` pins drive the slice's scan
       enable with chain data in shift and stop the case analysis in
       functional mode.
     - medium
     - ``clk_core``, ``scan_en``, ``test_mode`` and the scan ports of a slice are
       buffered only.
     - scan shift simulation (added with the first layout), ``signoff run
       --early`` at both levels
   * - DR-8
     - Gated context registers keep their busy state through a reset while the
       ungated retire pointer clears, so replies go out for frames from before
       the reset.
     - medium
     - The reset is ORed into every clock gate's enable.
     - four-state reset simulation of the netlist (added with the first
       netlist), bench run test=reset_core
   * - DR-9
     - An ack whose options 51 and 53 follow several others lies beyond a
       64-byte option window, so the lease is never updated.
     - medium
     - Superseded by SR-3. The options are decoded as the beats arrive, in any
       order and with no window.
     - bench run test=dhcp
   * - DR-10
     - A throughput figure counted from the first to the last reply reads
       above 7.0 with nothing lost.
     - medium
     - X = 7 x (N - 1) / (replies - 1) of the slowest port, exactly 7.0 when
       nothing is dropped.
     - bench run test=workload
   * - DR-11
     - A management write changes a host's IPv4 address under its live IPv4
       key. A later move recomputes the entry's buckets from the new address,
       and the old key's slot leaks for good.
     - medium
     - Present flags per key type, and a write to a field that backs a present
       key is refused.
     - bench run test=table (refused writes, then delete, write and insert
       under forced moves)
   * - DR-12
     - Back-to-back 5-beat requests while a reply streams need more than one
       frame-buffer access a cycle, and the write backlog grows.
     - medium
     - Stated feed limits, writes ahead of reply reads, a two-word write path
       and a reply path that reads one word ahead.
     - bench run test=frames (bursts at the feed limit while replies stream)
   * - DR-13
     - A 1,518-byte frame arrives while later slots hold pending requests, and
       its word counter runs into them.
     - low
     - Writes stop at the end of the slot.
     - bench run test=frames (maximum-length frames between pending requests)
   * - DR-14
     - With ``tready`` low until every slot holds a reply, a DHCP ack finds no
       slot for its options and its lease update is lost.
     - low
     - Superseded by SR-3. A DHCP frame needs only a context, and one with no
       free context is dropped and counted.
     - bench run test=dhcp (an ack while all eight slots hold replies)
   * - SR-1
     - The present flags are never cleared, so after power-up a record reads
       random flags and refuses the writes that set up its host.
     - high
     - The clear after every core reset also writes zeros into the four record
       macros.
     - bench run test=table (records written and keys inserted right after
       reset), ``signoff`` gate simulation from random and all-ones memories
   * - SR-2
     - The top output register raised ``tx{p}_tvalid`` only while
       ``tx{p}_tready`` was high. AXI4-Stream forbids this, and a transmit mux
       that waits for ``tvalid`` before raising ``tready`` never gets a reply.
     - high
     - The output register loads a beat when empty or when ``tready`` is high,
       and holds ``tvalid`` with the beat until ``tready`` is high.
     - bench runs test=stalls and test=tready_late
   * - SR-3
     - Walking the DHCP options after the frame, one a cycle, held the frame's
       context past its turn and stalled the in-order retirement of the
       requests behind it.
     - medium
     - The options are decoded as the beats arrive. The last complete
       occurrence wins, and a value cut off by the frame end is ignored.
     - bench run test=dhcp
   * - SR-4
     - After a tag alias failed its verify, the second hit's host index was
       read from the bank again and could be gone after a move.
     - medium
     - All eight host indices are registered with the hit mask, and the banks
       are never read twice for one lookup.
     - bench run test=alias, Murphi bank pipeline model (``make model``)
   * - SR-5
     - A core reset of a few cycles during a register access was never seen by
       the register side, so the access waited for ever.
     - high
     - The core side holds a reset flag until the register side acknowledges
       it, and an access pending under the flag ends with ``reg_err``.
     - bench run test=reset_core (short core resets while a write is pending)
   * - SR-6
     - A solicitation from the unspecified address (DAD) got an advertisement
       sent to ::, with the solicited flag set.
     - medium
     - A DAD probe is answered to ff02::1 and 33:33:00:00:00:01 with only the
       override flag.
     - bench run test=frames (DAD and ordinary solicitations)
