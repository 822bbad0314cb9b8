===========================
grenadine-hre specification
===========================

grenadine-hre answers address-resolution, neighbor-discovery and echo requests
for the emulated hosts behind four 100GbE ports of a subscriber-emulation
traffic generator, and it records the DHCP leases of those hosts. It is built
in ASAP7 for a core clock of 1.0625 GHz at the SS corner (0.63 V, 100 C). The
top level ``hre`` holds the spine, which carries the four MAC streams between
the north edge and the slices, and the register port. Four copies of the
hardened slice ``hre_slice``, one per port, do the work.

Every ARP request, IPv6 neighbor solicitation and ICMPv4 or ICMPv6 echo request
of up to 256 bytes whose target is an emulated host gets exactly one reply, in
arrival order. A DHCP offer or ack for an emulated client updates that host's
lease. All other traffic is counted and dropped. The frame rules, reply bytes,
register maps and reset behaviour that you see at the ports are given in the
interface specification (*grenadine-hre interface*).

Figures marked as estimates rest on 0.12 um² a cell, or on the abstract timing
and power views of the kit's fakeram macros. The first synthesis and layout
replace them.


Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 15 15

   * - level
     - module
     - instances
     - planned cells
     - SRAMs
   * - top
     - ``hre``
     - one, flat spine logic
     - 14,000 own
     - none of its own
   * - slice
     - ``hre_slice``
     - ``u_slice0`` to ``u_slice3``, number = port
     - 25,000 each
     - 9 each

The whole copy is about 114,000 cells and 36 SRAM macros. Each level has its
own sign-off configuration in ``signoff/`` (``hre.toml`` and
``hre_slice.toml``), which includes the locked limits of that level.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - clock
     - mode ``func``
     - mode ``shift``
     - domain
   * - ``clk_core``
     - 1.0625 GHz (941.18 ps)
     - 100 MHz
     - MAC streams, slices, spine, management path
   * - ``clk_reg``
     - 200 MHz (5 ns)
     - 100 MHz
     - register port only, asynchronous to ``clk_core``

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Setup and
hold are met at SS with 5% on-chip variation, and hold also at FF. In ``func``
the case analysis holds ``scan_en`` and ``test_mode`` at 0. In ``shift`` it holds
``test_mode`` at 1 and leaves ``scan_en`` free, which is timed as an input of
``clk_core`` with a budget of its own (section Top port budgets), so both the
shift and the capture paths are timed.

Every functional flop has a synchronous reset or none, because no ASAP7 scan
flop has an asynchronous reset. ``rst_core_n`` and ``rst_reg_n`` enter
asynchronously and are synchronized in the top (section Reset distribution).
SRAMs, clock gates and synchronizers are used only through the wrappers
``hre_sram_*``, ``hre_clock_gate`` and ``hre_sync``.


Slice
=====

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - unit
     - job
     - memories
   * - ``rx_parser``
     - frame classification, VLAN, key type and target address, length check,
       DHCP option decode, frame writes into the frame buffer
     -
   * - ``key_hash``
     - four 8-bit bank indices and a 20-bit tag from the key in one cycle
     -
   * - ``lookup_ctx``
     - ``LOOKUP_CONTEXTS`` lookup contexts, allocated and retired in arrival
       order, candidate verification and reply tasks
     -
   * - ``cuckoo_table``
     - four banks, tag compare inside the read cycle, bank arbitration, the
       clear sweep of the banks
     - 4 x ``fakeram_256x64``
   * - ``host_records``
     - 512 records of 256 bits, read-modify-write stage, record arbitration,
       the clear sweep of the records
     - 4 x ``fakeram_256x128``
   * - ``insert_engine``
     - inserts and deletes from the management path, displacement moves in
       idle bank cycles, with a ``key_hash`` of its own
     -
   * - ``reply_rewrite``
     - frame buffer and slot allocation, address swaps, type and checksum
       rewrite, reply emission in order
     - 1 x ``fakeram7_64x256``
   * - ``mgmt_regs``
     - slice registers, counters, management command decode
     -

Inside the slice every unit runs on ``clk_core`` with the active-high reset
``rst``, which is the registered inverse of the ``rst_core_n`` pin.

Request flow
------------

A frame enters through the slice's input port register. At its first beat
``rx_parser`` takes a free frame-buffer slot, and it writes the frame there, two
beats to a 256-bit word, until the frame ends or the slot's 256 bytes are
full. Writes never continue into the next slot. The parser classifies the frame
as it arrives and, a few cycles after the last beat, hands a request (kind,
key, slot, length, checksum terms, DHCP fields) to ``lookup_ctx``. When no
context is free, or a request found no slot at its first beat, the frame is
dropped and counted, and its slot is freed.

The key is the VLAN ID, a 2-bit type and a 64-bit address, 78 bits in all (the
bit layout is in section Hash). ``key_hash`` turns it into four bank indices and
a tag. The lookup reads the four banks at their indices in one cycle, compares
the eight slots and registers the hit mask and every hit's host index at the end
of that cycle (section Cuckoo table). ``lookup_ctx`` then reads the record of
each candidate in candidate order and verifies it against the full key until one
verifies or the mask is exhausted. A verified request gives a reply task, with
the host's MAC, to ``reply_rewrite``. It also increments the record's reply
count, and for a DHCP offer or ack it writes the lease. A request that nothing
verifies frees its slot.

Contexts retire in arrival order, also when a later context finishes its verify
first, so replies leave the slice in the order of their requests. DHCP frames
take a context and retire in order too, but they need no slot, because their
options are decoded on the fly (section DHCP lease updates). The number of
contexts is ``LOOKUP_CONTEXTS`` (section Sizing the lookup contexts).

Frame buffer
------------

The frame buffer has eight slots of eight 256-bit words in one single-port
``fakeram7_64x256``. A slot is taken at the first beat of a frame. It is freed
when the parser has decided on a frame that is not a request, when a request is
dropped or verifies against no host, or when the read of the last word of its
reply is issued. The parser decides in the fourth cycle after the last beat and
frees the slot in the next, so a frame that is not a request holds its slot
until 6 cycles after its last beat. A frame whose first beat arrives 6 or more
cycles after that beat can take the slot. Frame writes and reply reads share the
port, each needing about one access every two cycles.

Writes take priority and never wait. An even beat of a frame (beat 0, 2, ...)
is held in a 128-bit register, and the odd beat that follows writes the whole
word in its own cycle. A frame that ends on an even beat writes that half word
in the next cycle, in which only an even beat (the first beat of the next
frame) can arrive, and an even beat writes nothing. At most one write therefore
falls in any cycle, and it is served at once, so the write path holds one
128-bit half word. The plan's two-word write queue would never fill. The cost
falls on the reply reads, which take the cycles that writes leave. Back-to-back
frames of an odd number of beats take three writes in five cycles, so the reply
path reads up to two words ahead of the beat it sends, and the feed limits of
the interface specification (section Feed limits) bound how long such a burst
can last.

Sizing the lookup contexts
--------------------------

``LOOKUP_CONTEXTS`` is the parameter of ``hre_slice`` that moves the area most.
Two lifetimes bound it:

- D is the number of cycles from the parser's request hand-over to the
  hand-over of the reply task, during which a context is held.
- S is the number of cycles from a frame's first beat to the last beat of its
  reply, during which a frame slot is held.

At one 64-byte request every seven cycles the slice sustains line rate only if
7 x ``LOOKUP_CONTEXTS`` is at least D and S is at most 56 (eight slots times
seven cycles). With fewer contexts the throughput falls to 7 x
``LOOKUP_CONTEXTS`` / D of line rate. A count above 8 adds nothing, because
every request also needs one of the eight slots. The default is therefore
chosen after the first synthesis from ceil(D/7) to 8, as the value that brings a
slice nearest 25,000 cells. The top never overrides it. If the slice is still
off that size, the planned size is corrected, and no logic is added or removed
to reach it. The requirements accept 4 to 12 contexts. With D at 8 cycles the
rule allows 4 to 8, and ``LOOKUP_CONTEXTS`` is 4, the count nearest the planned
size (section Figures from the first synthesis). Each alias retry adds 4 cycles
to D. The lookups behind a slow one wait for the serial verify and hold their
contexts longer as well. At one 64-byte request every seven cycles and with
``tx_tready`` high, 4 contexts therefore absorb an isolated lookup of up to four
retries, and each lookup of five retries costs one request
(``DROP_NO_RESOURCE``).


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 24 16

   * - role
     - wrapper
     - macro
     - instances
     - size (um)
   * - cuckoo bank b = 0..3
     - ``hre_sram_256x64``
     - ``fakeram_256x64``
     - ``u_cuckoo_table/u_bank0`` to ``u_bank3``
     - 16.72 x 42.0
   * - host records, pair p = 0, 1
     - ``hre_sram_256x128``
     - ``fakeram_256x128``
     - ``u_host_records/u_rec0`` to ``u_rec3``
     - 16.72 x 84.0
   * - frame buffer
     - ``hre_sram_64x256``
     - ``fakeram7_64x256``
     - ``u_reply_rewrite/u_frame_buffer``
     - 33.25 x 46.8

Record pair p holds hosts with host index bit 8 equal to p. In each pair,
``u_rec{2p}`` holds record bits 127 to 0 and ``u_rec{2p+1}`` bits 255 to 128.

Every macro is synchronous with one port. A read (``ce`` = 1, ``we`` = 0) puts the
word on ``rdata`` after the clock edge, valid in the next cycle, and ``rdata``
holds until the next read. A write (``ce`` = 1, ``we`` = 1) replaces the whole
word, since there is no write mask, and leaves ``rdata`` as it was. The contents
at power-up are unknown and survive a reset. The kit's Liberty gives a read
access of 218 ps after the clock and a setup of 50 ps. These are abstract
figures, so every path through a macro is an estimate until a characterized
view exists.

The kit's simulation models OR the write data into the old word, and
``fakeram7_64x256`` comes only as a stub, so the simulation models in ``sim/``
are the project's own and behave as described above. Each wrapper holds the
macro's ``ce_in`` and ``we_in`` low while ``scan_en`` is high, so that shifting
never writes a macro.

Each wrapper also clocks its macro through a clock gate of its own
(``hre_clock_gate``), enabled by that ``ce_in``. The kit's Liberty charges the
macro 1.345 pJ for each clock edge, whether ``ce_in`` is high or not, and a
bank or a record macro is accessed in only a few cycles out of seven, so an
ungated macro clock was most of a slice's power (26.9 mW of the 30.9 mW that
the cells and macros draw on the workload in release 1.3, an estimate from
the kit's abstract view). A cycle without an access gives the macro no edge,
which leaves its contents and ``rdata`` as a cycle with ``ce_in`` low does.
The gate's test enable is ``scan_en``, like every other gate's.


Hash
====

The key is ``{vlan[11:0], type[1:0], addr[63:0]}`` (bit 77 down to bit 0). Type 0
is an IPv4 address (``addr = {32'b0, ipv4}``), type 1 an IPv6 interface ID
(``addr = iid``), and type 2 a MAC address (``addr = {16'b0, mac}``). The byte
that comes first on the wire is the most significant, so IPv4 10.0.0.5 gives
``addr[31:0] = 32'h0A000005``.

The hash is a fixed H3 function, a set of XOR parities of the key under 52
masks of 78 bits. The masks come from xorshift64 with the seed
``64'h9E3779B97F4A7C15``. One step of the generator is, on 64 bits with the
shifted-out bits dropped::

    x = x ^ (x << 13)
    x = x ^ (x >> 7)
    x = x ^ (x << 17)

The draws are o\ :sub:`1` = step(seed), o\ :sub:`2` = step(o\ :sub:`1`), and so
on. Mask j (j = 0..51) is ``{o[2j+1][13:0], o[2j+2][63:0]}``, the 14 low bits of
the first draw above the whole second draw. Bit k of the index into bank b
(b = 0..3, k = 0..7) is the parity of ``key & mask[8b + k]``, and bit k of the
tag (k = 0..19) is the parity of ``key & mask[32 + k]``.

``hre_pkg`` computes the masks with a constant function, and the reference model
uses the same loop, so neither holds a table of constants. Because the hash is
linear, two keys can share a bucket and a tag. Such an alias is handled by the
verify (section Lookup).

You can check an implementation of the hash against this example, which both
``hre_pkg`` and the reference model give:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - mask 0
     - ``78'h0DAD64F0EEB9026E6076``
   * - key of IPv4 10.0.0.5 on VLAN 100
     - ``78'h0190000000000A000005``
   * - its bank indices, banks 0 to 3
     - 88, 94, 165, 94
   * - its tag
     - ``20'h37B8B``


Cuckoo table
============

Entries
-------

Each bank word holds two 32-bit slots, slot 0 in bits 31 to 0 and slot 1 in bits
63 to 32.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - slot bits
     - field
     - meaning
   * - 31
     - valid
     - slot holds an entry
   * - 30:29
     - type
     - key type of the entry
   * - 28:9
     - tag
     - hash tag of the key
   * - 8:0
     - host
     - host index of the record that owns the key

The buckets of a key are word h\ :sub:`b`\ (key) of bank b, for b = 0..3. A key
sits in one slot of one of its buckets, and it has two copies only during a
move. The eight slots of a key's buckets are its candidates, taken in candidate
order: bank 0 slot 0, bank 0 slot 1, bank 1 slot 0, and so on to bank 3 slot 1.
A host has at most three keys, so 512 hosts give 1,536 entries, 75% of the
2,048 slots.

Lookup
------

A lookup reads all four banks at its key's indices in one cycle. In that same
cycle, after the macro access, it compares valid, type and tag of the eight
slots, and it registers the 8-bit hit mask and all eight 9-bit host indices at
the end of the cycle. The banks are never read again for that lookup. The
contexts are verified one after another in arrival order, and the candidates of
a context in candidate order, each by one record read, until one verifies or the
mask is exhausted. A candidate verifies when its record has the key's VLAN, the
key's address in the field of its type, and the present flag of that type, when
the frame's destination MAC passes the rule of the interface specification
(for DHCP frames too), and, for an IPv6 key, when the request's prefix is
fe80::/64 or equals the slice's ``IPV6_PREFIX``. The prefix is compared once,
when the request takes its context, with the register's value in that cycle. A
failed candidate that leaves another in the mask is counted in
``ALIAS_RETRIES``.

The verify compares the record as it stands when its read is issued. A write
that is still in the record's read-modify-write stage (section Host records) is
not seen by the compare. It is seen by the reply count or lease update that
follows, which goes through the same stage.

Registering every host index matters when an entry moves. A second bank read
for a later candidate could find that slot already overwritten by a move whose
new copy lies outside the registered mask, and the request would be lost.

Bank arbitration
----------------

Each bank has one port. A lookup takes all four banks in one cycle and has
priority. At one request every seven cycles the lookups use one cycle in seven,
and the insert engine uses the rest. An engine access in a cycle that a lookup
takes is held and issued in the next free cycle, and it is never dropped. The
priority of lookups serves throughput only. The order of a lookup against a
command is fixed by the move protocol below, not by the arbitration.
Outside the clear sweep the insert engine is the only writer of the banks, and
it runs one command at a time. Each engine write to a slot is a read-modify-write
of the 64-bit word. The engine captures the read word in the cycle after its
read, because the next lookup reloads the bank's ``rdata``, and its merge changes
only its own slot.

Insert and delete
-----------------

The management path starts one command at a time through ``TABLE_CMD`` and
receives the response when the command has finished, so a second command can
never meet a busy engine. The engine hashes every key that it handles with its
own ``key_hash``, so commands take no cycle of the lookup hash.

An insert of key type t for host h runs as follows:

#. Read record h and form the key from its VLAN and the field of type t. If the
   present flag of t is set, stop with ``DUPLICATE``.
#. Read the key's four buckets. Verify every tag hit against its record. If
   one verifies, the key belongs to a host already, so stop with
   ``DUPLICATE``.
#. If a candidate is free, the first free one in candidate order takes the key
   with no move.
#. Otherwise walk a displacement path (below). If the walk finds no free end
   within eight victims, stop with ``TABLE_FULL``. No entry has moved.
#. Carry out the moves from the free end backwards, then write the new key.
#. Set the present flag of t in record h by read-modify-write, and answer
   ``OK``.

A delete of key type t for host h reads record h and stops with ``NOT_PRESENT``
if the flag of t is clear. Otherwise it reads the key's four buckets, clears the
first slot in candidate order whose valid, type, tag and host match, then clears
the flag and answers ``OK``. In a consistent table exactly one slot matches. If
none does, the flag is still cleared and the answer is ``OK``, with
``TABLE_ENTRIES`` unchanged.

Displacement path
-----------------

The search holds the key in hand, starting with the new key, and a path of at
most eight slots. At step s (s = 0..7), when no candidate of the key in hand is
free, the engine picks a victim among the key's eight candidates. It starts at
candidate 3s modulo 8 and takes the first candidate, in candidate order with
wrap-around, that is not already on the path. It appends that slot to the path,
reads the record of the entry there to form the victim's key, hashes it and
reads its four buckets. The victim is then the key in hand for step s + 1. The
search ends when the key in hand has a free candidate (the first free one in
candidate order is the free end) or fails after the eighth victim.

The search reads only, so it may plan from reads made before any move. The
plan holds because the engine is the only writer of the banks and records of
present keys cannot change (section Host records). The number of moves of an
insert is the length of its path. Any free slot and any valid path keep the
table correct, so the search order is a matter of area and speed only. The
reference model may take another path, with another move count.

The walk follows one path and does not search every path of eight moves, so it
can fail where another order would have found a free slot. Keys whose four
buckets coincide, which can be solved from the hash constants, also fill their
eight candidate slots at any load. ``TABLE_FULL`` can therefore occur well below
the 75% load of a full host set when the keys are crafted. With keys that were
not chosen against the hash, the walk has not been measured at full load.

Move protocol
-------------

For a path of n victims, the last victim is written into the free slot first.
Then each earlier victim, from the last to the first, is written into the slot
that the next victim has left, and finally the new key is written into the slot
that the first victim left. Every write lands before the slot it copies from is
overwritten. A moved key therefore has two copies between two writes and at
least one at every cycle, and a lookup may hit both copies. Both carry the same
host index, so the first one verifies.

An insert or delete is answered only after its last bank write has been
performed and its present flag has been written. An insert sets the flag after
the new key is in the table, and a delete clears the slot before the flag. The
order of a lookup against a command is fixed at two points of the lookup, its
bank read and the end of its verify:

- A lookup whose bank read comes after an insert's last bank write, and whose
  verify reads the record after the flag is set, finds the key.
- A lookup whose bank read comes after a delete's slot clear, or whose verify
  reads the record after the flag is cleared, misses.
- Any other overlap may go either way.

This is the window that the protocol model check found (section Protocol model
check). The interface specification states it in cycles at the ports.

Clear sweep
-----------

The SRAMs keep their contents through a reset, so after every core reset the
slice writes zeros to words 0 to 255 of the four banks and of the four record
macros, all in parallel, in 256 cycles. The table and every record are then
empty, with every present flag clear. Frames that start during the sweep are
discarded, and management accesses are answered with an error and have no
effect, as the interface specification states.


Host records
============

A record has 256 bits. Its host index selects the pair (bit 8) and the word
(bits 7 to 0).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - 47:0
     - MAC
   * - 79:48
     - IPv4 address
   * - 143:80
     - IPv6 interface ID
   * - 155:144
     - VLAN ID
   * - 156
     - present flag, IPv4 key
   * - 157
     - present flag, IPv6 key
   * - 158
     - present flag, MAC key
   * - 159
     - 0
   * - 191:160
     - lease time in seconds, from DHCP option 51
   * - 223:192
     - lease address (``yiaddr``)
   * - 225:224
     - lease state: 0 none, 1 offered, 2 bound
   * - 239:226
     - 0
   * - 255:240
     - reply count, wraps

The record macros have no write mask, so every record write goes through one
read-modify-write stage in ``host_records``. Its writers are the reply count
(one more when a request verifies), the DHCP lease update, the present flags
(insert and delete) and management field writes. The stage forwards a write in
flight to a later read of the same record, so updates to one record are never
lost and apply in the order in which they reach the stage.

The present flags protect the table. A moved entry's buckets are recomputed from
its record, so a management write to a field that backs a present key is
refused. Otherwise the entry would move to buckets that a lookup of the old key
never reads, and its delete could not find it.


Replies
=======

``reply_rewrite`` holds a queue of eight reply tasks in arrival order. For each
task it reads the request's slot, up to two words ahead of the beat that it
sends (an advertisement reads the word with the target first), substitutes the
bytes that the reply changes and sends the beats with ``tkeep`` contiguous and
``tlast`` on the last beat. The bytes of each reply are listed in the
interface specification (section Replies).

While the queue is full, ``lookup_ctx`` keeps the next verified task in its
task register and starts no further verify, because tasks, slot releases and
DHCP results leave it strictly in arrival order. The whole lookup stage then
waits, with misses and DHCP updates behind the held task, until the reply port
takes a beat again. This happens only while ``tx_tready`` holds replies back.

ARP and echo replies have the length of their request. The echo checksums are
updated incrementally for the change of type, following equation 3 of RFC 1624
(*Computation of the Internet Checksum via Incremental Update*). The parser
computes the new checksum at the end of the frame, so the rewrite only inserts
it. Swapping source and destination changes neither the IPv4 header checksum nor
the ICMPv6 pseudo-header sum.

Echo replies leave with TTL 64 or hop limit 64 (``REPLY_TTL``), whatever the
request carried. ``reply_rewrite`` updates the IPv4 header checksum for the new
TTL itself, by the same equation, from the TTL, protocol and checksum in the
first word of the slot while it forms the second beat. The three 16-bit words
can carry 2 out of bit 15, and adding that back can carry once more, so the sum
is folded twice. The header checksum of the request is never checked, so a
wrong one is updated like a correct one and stays wrong by the same difference.
Neither the ICMP checksum nor the ICMPv6 checksum covers the TTL or the hop
limit, so the parser's checksums stand. The worked cases are in the interface
specification (section Reply TTL and hop limit).

A neighbor advertisement is always 90 bytes and always carries a target
link-layer address option, whether or not the solicitation had a source
link-layer option. Its checksum is computed afresh. The parser forms the
one's-complement sum of every term except the host MAC, including the
pseudo-header, and ``reply_rewrite`` adds the three 16-bit words of the host MAC
and complements the result. A DAD probe, which comes from the unspecified
address, is answered to all nodes, because its sender has no address yet.


DHCP lease updates
==================

DHCP offers and acks are longer than a frame-buffer slot and need no reply, so
their options are decoded as the beats arrive and never read back from a slot.
The parser follows the option chain from byte 286 and keeps the last complete
value of options 53 and 51, counting each only at the length that the interface
specification gives. At the end of the frame a DHCP offer or ack takes a
context like a request, with the client MAC as its key, and a verified host gets
its lease written through the read-modify-write stage. No option is walked after
the frame ends, so a DHCP frame never holds back the in-order retirement of the
requests behind it. The option rules and the counters that record them are in
the interface specification (section DHCP offers and acks).


Spine
=====

Receive and reply pipelines
---------------------------

Each port has a receive pipeline and a reply pipeline of equal length for all
four ports. The receive path is the top input register at the north edge, three
spine stages and the slice's input port register, so a beat takes exactly four
cycles from the top input register to the slice's input port register. The
reply path is the slice's output port register, three spine stages and the top
output register, also four cycles when nothing stalls.

The reply port of a slice has a ready latency of two cycles, counted from the
spine's ready register through the slice's input port register. The spine stage
facing each slice therefore has four entries, enough for the beats in flight.
The two other reply stages are two-entry skid buffers with a registered
``tready``, so no ready path crosses more than one stage. The top output register
follows AXI4-Stream. It loads a beat whenever it is empty or ``tx{p}_tready`` is
high, and it holds ``tvalid`` and the beat until ``tready`` is high.

Management path and register crossing
-------------------------------------

The register port crosses into ``clk_core`` as a level request with held command
data and returns as a level acknowledge with held read data and error, each
through a two-flop ``hre_sync``. The register side raises its request only while
it sees the acknowledge low. Each side's reset state also crosses to the other
side through a synchronizer:

- The core side holds a reset flag through its reset and until the register
  side has acknowledged it after the reset has ended. It starts no command and raises no acknowledge until it has
  seen that acknowledge rise and fall again. A reset that comes while the
  acknowledge of the previous one is still high keeps the flag low until that
  acknowledge has fallen and then raises it, because a flag raised at once
  would be taken as already acknowledged and could end before the register side
  saw it. A core reset of any length thus reaches the register side, which ends
  with an error any access that is pending while it sees the flag or its
  acknowledge.
- The core side of the register port is reset from the synchronizer's output,
  so it stops at the first clock edge after the pin falls and leaves reset with
  the slices. The reset pipeline alone would let a command start and be
  answered in its first cycles.
- The register side holds a flush request (``reg_flush``) from its own reset.
  It raises it again when it ends with an error, because of a core reset, an
  access whose request it had already sent. The core side answers the flush only
  when no command is open and its acknowledge is low. The register side sends
  no request until it has seen the answer rise and fall again, so a late result
  of an abandoned command is never taken as the answer to a new request.

Neither side runs a request that was held across its reset, but the two arm
rules differ:

- The register side arms on a ``reg_req`` that it has seen low at any
  ``clk_reg`` edge since its synchronized reset was asserted. A ``reg_req``
  held high through the whole synchronized reset stays unarmed. One that was
  low during it and rises in the first cycle after ``rst_reg_n`` rises is
  taken, although the synchronized reset lasts two cycles longer, and it starts
  when the reset and the flush have ended, unless the register side still sees
  the core's reset flag or its acknowledge, which ends it with an error.
- The core side arms only on a request level that it has seen low after its own
  reset has ended. A request still high from before a core reset is answered
  with an error and never run.

The core side decodes the target. It serves the top registers itself, and it
sends a slice access over the management path, which carries one outstanding
access with a registered stage at each end. Its latency need not be equal for
the four slices. A slice has no status wire of its own, so ``TOP_STATUS`` is
kept by polling. A core reset sets every bit. While any bit is set, the core
side reads the ``STATUS`` register of those slices in turn over the same path,
between register accesses, and it clears a slice's bit at the first read that
returns without error and with the clear bit low. A register access to a slice
waits for a poll that is outstanding.

Reset distribution
------------------

Both reset pins go through a plain two-flop synchronizer in their own clock.
The core reset is asserted as soon as ``rst_core_n`` falls, through a gate from
the pin, and released at the second ``clk_core`` edge after the pin rises,
through the synchronizer. The pin stays low for at least two cycles, so,
except in the case below, the synchronizer is asserted before the pin rises
again and only the pin's fall passes the gate. The core reset then goes
through a registered reset pipeline of three spine stages to each slice's
``rst_core_n`` pin. Each receive stage
takes its reset from the pipeline stage at its own place: the north-edge
register from the core reset and the three spine stages from the three
pipeline stages. A beat and the reset's release thus move down the spine
together. The slice's input port register is released one cycle before the
first beat taken at the north edge after the release reaches it, so that beat
is the second that the slice acts on, and no beat after the release is lost.
The slice clears its input port registers from its ``rst_core_n`` pin, not from
its own registered reset, so it takes an input in the first cycle in which the
pin is high again.

The reply pipelines and the control logic leave reset one cycle after the
slices' pins, in the same cycle as the slices' own logic, so no reply beat shown
by a slice before its reset can be taken after the spine's reset has ended.
The pipeline's reset reaches them four cycles after the core reset, so the top
output register is cleared while either the core reset or the pipeline's reset
is asserted. The two overlap, so it stays clear from the pin's fall until the
reply stages behind it are released. An AND gate also holds ``tx{p}_tvalid`` low
from the moment the pin falls, so no beat of an aborted reply is transferred
after the release, even after the minimum reset of two cycles. A synchronous
clear alone would act only at the second edge of the reset and let a beat go
at the edge at which a two-cycle reset has already ended. The register port's
core side takes the core reset too, so that no command is started after the
first ``clk_core`` edge that follows the pin's fall.

The pin's fall reaches these registers and the AND gates without a
synchronizer, because the assertion is asynchronous by design. A register that
sees the fall within its setup window can take either value at that edge, and
it is reset at the next one, with the pin still low. In ``func`` the pin
therefore has no input delay, and every path from it is bounded to one
``clk_core`` period without clock latency (section Top port budgets). Each
register then sees the fall by the second edge after it, and ``tx{p}_tvalid``,
whose output delay counts against that period, is low at the first edge a full
period after the fall. ``checks/reset_assert`` times the path to ``tvalid`` on
the final top at SS, TT and FF. The pin's rise opens the gate at a clock edge
only in the case below, so these paths have no hold check in ``func``. The
bench assertion ``core_reset_release`` checks at every rise in the project's
runs that the synchronizer is asserted, or is asserted at an edge in the same
picosecond. In ``shift`` the pin is an input
of ``clk_core``, and a delay cell in front of the synchronizer's first flop
keeps its hold there.

The gate covers the reset without a gap only if the synchronizer's first flop
resolves the fall at the first edge, or the pin stays low longer than the
minimum by a flop's setup window. A fall that lands in that flop's setup
window and resolves late, followed by a rise exactly two cycles later, leaves
the core reset low at one edge before the synchronizer asserts it. At that
edge the logic can act as if out of reset for one cycle, and ``tvalid`` is
still low there because the output register was cleared at the edge before.
The synchronizer asserts the core reset at that same edge, so every register
is reset again at the next edge, and the release still comes at the second
edge after the pin's rise.

In ``test_mode`` each synchronizer is bypassed and the reset is taken from its
pin, so that the tester controls it. The core reset still passes through the
reset pipeline in ``test_mode``.

A clock gate would keep a gated register from seeing a synchronous reset, so
every gate's enable is ORed with the reset of its unit (section Test and clock
gating).


Floorplan
=========

Slice size
----------

.. list-table::
   :header-rows: 1
   :widths: 44 10 18 28

   * - item
     - count
     - area each (um²)
     - area (um²)
   * - ``fakeram_256x64``, 16.72 x 42.0 um
     - 4
     - 702.24
     - 2,808.96
   * - ``fakeram_256x128``, 16.72 x 84.0 um
     - 4
     - 1,404.48
     - 5,617.92
   * - ``fakeram7_64x256``, 33.25 x 46.8 um
     - 1
     - 1,556.10
     - 1,556.10
   * - macros
     - 9
     -
     - 9,983
   * - standard cells, 25,000 at 0.12 um² (estimate)
     -
     -
     - 3,000
   * - core at 54% utilization, (9,983 + 3,000) / 0.54
     -
     -
     - 24,043

Utilization counts cells and macros over the core, as the tools count it. With a
height over width of 1.5, the width is the square root of 24,043 / 1.5, which is
126.6 um, and the height 189.9 um. The slice outline is taken as about 127 x
190 um. The macros fill 42% of it.

The slice as built has about 34,000 cells rather than 25,000 (section Figures
from the first synthesis). The same rule, applied by the floorplan script to
the cells, macros and tap cells of the netlist, gives the outline of the first
placements in the last table of this document.

Placement in the slice
----------------------

The description here is for a west slice, whose spine-facing edge is east. An
east slice is the same layout mirrored about its vertical axis.

- Every macro's pins face a logic channel of at least 10 um, never a die edge
  or another macro. The fakeram pins all lie on one long edge on M4, so the
  macros are placed in facing pairs, one of each pair mirrored.
- The four cuckoo banks form a 2 x 2 cluster of facing pairs near the spine
  edge, with the tag compare in the channel between them. No bank pin is then
  more than about 45 um from the compare.
- The two record pairs stand in two columns of two macros (168 um high) on the
  west side, facing each other across a channel.
- The frame buffer sits beside the reply pins.
- Every macro is placed on the placement grid. Its clock pin is disconnected
  during clock tree synthesis and joins the register tree afterwards, so that the
  macros are not clocked ahead of the flops.

Top size and placement
----------------------

The top is a rectangle with the spine at its center and the slices in two rows.
West slices are placed unmirrored (R0) and east slices mirrored about the
vertical axis (MY), so all four face the spine.

::

     north edge: rx/tx of port 0 | 1 | 2 | 3, all within the spine
    +--------------+-------+--------------+
    | u_slice0     |       | u_slice3     |
    | R0, pins E   |       | MY, pins W   |
    +--------------+ spine +--------------+  channel of 10.8 um, register
    | u_slice1     |  [K]  | u_slice2     |  pins at the west end
    | R0, pins E   |       | MY, pins W   |
    +--------------+-------+--------------+
     south edge: clk_core, rst_core_n, scan and test pins, within the spine
     K: 20 x 20 um keep-out at the spine center

The width is two slices and the spine, 2 x 127 + 60 = 314 um. The height is two
slices and one channel, 2 x 190 + 10.8 = 391 um, with the channel under the
12 um limit for plain channels between partitions. The spine (60.048 um) and
the channel (10.8 um) are multiples of the slice's site width and row height,
so every slice sits on the top's site, row and track grids. The keep-out for
the chip's thermal sensor is 20 x 20 um, centered in the spine between the two
rows, and it blocks every layer through M7. The top's own 14,000 cells (about
1,700 um², estimate) fit easily in the spine, whose width is set by its wires.

Ports 0 and 3 go to the north slices and ports 1 and 2 to the south slices.
Their pins are the outer and inner groups of the north edge, in port order from
west to east, so no two buses cross. The spine stages of ports 0 and 3 sit near
their slices' pins. The buses of ports 1 and 2 run down the middle of the spine
and pass the keep-out on either side, port 1 to the west and port 2 to the
east, with their spine stages at equal spacing along the route.

Pins
----

.. list-table:: Top pins by edge
   :header-rows: 1
   :widths: 12 58 30

   * - edge
     - pins
     - count
   * - north
     - receive and reply feeds of ports 0 to 3, 294 pins per port
     - 1,176
   * - west
     - register port, ``clk_reg`` and ``rst_reg_n``
     - 86
   * - south
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, 168
       ``scan_in`` and 168 ``scan_out``
     - 340
   * - east
     - none
     - 0

.. list-table:: Slice pins, all on the spine-facing edge
   :header-rows: 1
   :widths: 24 52 24

   * - place on the edge
     - pins
     - count
   * - northern third
     - receive feed (147), reply feed and ``tx_tready`` (147)
     - 294
   * - below
     - management (80), ``clk_core`` and ``rst_core_n`` (2), ``scan_en`` and
       ``test_mode`` (2), 32 ``scan_in`` and 32 ``scan_out``
     - 148

A slice has 442 pins, all on M4. Mirroring keeps their order from north to
south, so the stream pins of all four slices are at their northern end, facing
the north edge. ``clk_core`` and ``rst_core_n`` are placed near the middle of the
edge, so that the clock routes from the spine to the two rows differ little.
The order and place of every pin of both levels is given in the integration
notes (*grenadine-hre integration notes*, section Pins).

Spine width
-----------

The north end of the spine carries the 1,176 stream signals of the four ports
on the vertical layers M3, M5 and M7. A 60 um spine offers 1,666 tracks on M3
(36 nm pitch), 1,250 on M5 (48 nm) and 937 on M7 (64 nm), 3,853 in all, so the
streams take 31% of them. The pins themselves are spread over M3, M5 and M7 in
turn, each port's 294 pins within its quarter of the spine.

Beside the keep-out, each lane is (60 - 20) / 2 = 20 um wide, with 1,283
vertical tracks. A lane carries one south port's 294 stream signals and the 64
scan signals of the north slice on its side, about 360 signals or 28% of its
tracks.

The register pins enter at the west end of the channel between ``u_slice0`` and
``u_slice1``. The 10.8 um channel offers about 390 horizontal tracks on M4 and
M6 for 86 pins and their wires to the register crossing in the spine.

Spine latency
-------------

The south ports' buses run from the north edge (390 um) to the middle of the
south slices' stream pins, about 158 um above the south edge, so about 232 um
plus a lateral step of at most 20 um at the keep-out. With the input register
at the edge and three spine stages spaced evenly to the slice's input port
register, each of the four hops spans about 60 um, far less than a buffered
route can cross in one cycle. The north ports' routes are shorter, and their
stages only add cycles to match. The receive latency is therefore 4 cycles for
every slice, and the reply path mirrors it.


Clocking and budgets
====================

Clock trees
-----------

``clk_core`` enters at the south edge in the spine and runs up the spine. The top's
tree balances the spine flops against the four slices' ``clk_core`` pins, using
the insertion delay that the slices' timing views give, so that the port
registers on both sides of every slice boundary see the same mean clock
arrival. ``clk_reg`` has a small tree of its own at the register crossing. The
top's tree is planned rather than left to the tree builder: a trunk of buffers
from the south ``clk_core`` pin up the spine, a tap at each stop for the clock
gates and clusters of free flops, delay chains that bring every group to the
same arrival at the slow and fast corners, and one branch for each slice pin,
set so that the pin's arrival plus the slice's register latency meets the top's
mean. The slice's views write that latency for each corner. Each branch's delay
chain is set again on the extracted wires of the routed top, at the slow and
fast corners, before the post-route repair.

The receive registers of every port, and the registers that take
``tx{p}_tready``, have taps of their own and are clocked ahead of the top's mean
arrival, by sign-off's port window of 5% of the period (47.1 ps) less a safety
margin of 10 ps and less the spread of the group's port registers. An input's
budget counts from a register near the mean, with no clock path in common, so
the 5% derates act on both whole clock paths and every picosecond that the
capture comes earlier saves the same in hold delay at the pin. The receive
stages up the spine move with their input registers.

Inside a slice the tree builder puts the clock gates on a tree of their own
and delays the ungated registers' tree to match their branches. The SRAM
macros' clock gates are taken off the clock net first and each is fed, after
the tree is built, from the net one level above the nearest ungated leaf
buffer, or higher while its macro's inputs miss hold and keep 60 ps of setup
at SS. In release 1.4 the banks are fed one or two levels up and the frame
buffer three, about a buffer stage earlier for each level.

Both levels repair hold to a margin above the constraints, and the slice's
margin is derived from what routing took back in release 1.3. Between S9's
global route and its final layout, 99% of the endpoints within 10 ps of the
aim lost at most 2.6 ps at FF, 99.9% at most 5.9 ps, and one port path
12.5 ps. The tree and global-route stages therefore aim 4 ps above hold, and
the SRAM inputs 12 ps more, because their hold window comes from a typical
view. The final stage, on the extracted wires, slows to RVT the cells of every
path still under 10 ps whose own setup keeps 60 ps, which needs no new cell
or wire.

Tag compare
-----------

The tightest path of a slice runs from a bank's clock through the compare to the
hit-mask register, within one cycle. Of the 941 ps period, the 30 ps setup
uncertainty and about 30 ps of the capturing flop's setup leave about 880 ps.
The path takes the macro's 218 ps access, about 60 ps of buffered route from the
farthest bank pin (45 um), and about 200 ps for the 23-bit compare of valid,
type and tag, the reduction to eight hit bits and the 5% derate. That is about
500 ps (estimate), with the rest as margin. The host indices go straight from
the bank outputs to their registers and are not on this path.

Top port budgets
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - input and output delay, max
     - min
   * - ``rx{p}_*``, ``tx{p}_*``
     - 40% of the ``clk_core`` period
     - 0
   * - ``reg_*``
     - 50% of the ``clk_reg`` period
     - 0
   * - ``test_mode``, ``scan_in[166:0]``, ``scan_out[166:0]``, ``rst_core_n``
       in ``shift`` and ``scan_en`` in ``func``
     - 40% of the ``clk_core`` period
     - 0
   * - ``rst_core_n`` in ``func``
     - asynchronous, every path at most one ``clk_core`` period from the pin
     - no hold check
   * - ``scan_en`` in ``shift``
     - 50% of the ``clk_core`` period (5.0 ns)
     - 0
   * - ``rst_reg_n``, ``scan_in[167]``, ``scan_out[167]``
     - 50% of the ``clk_reg`` period
     - 0

The stream and register figures are the specification's. The other ports
follow the clock of the flops behind them. Chain 167 holds the ``clk_reg`` flops
(section Test and clock gating), so its scan ports are timed against
``clk_reg``. In ``shift`` both clocks have the 10 ns period of that mode. The
driver of every input is ``BUFx2_ASAP7_75t_R`` and the load of every output
5 fF.

In ``func`` the case analysis holds ``scan_en`` at 0, so its budget there binds
nothing. In ``shift`` it is timed, and its 10 ns are shared out along its
buffers, because no register stands at either end:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - part of the ``scan_en`` path in ``shift``
     - share
     - time
   * - tester, up to the top pin
     - 50%
     - 5.0 ns
   * - top buffer tree, to the slices' ``scan_en`` pins
     - 30%
     - 3.0 ns
   * - slice buffer tree, to its own SE and TE pins
     - 20%
     - 2.0 ns

The top's own ``clk_core`` SE and TE pins are timed against the whole shift
period, so the top's tree has up to 5.0 ns to reach them, less setup and
uncertainty. Those of ``clk_reg`` (chain 167 and the register side's clock
gates) are bounded to 8.0 ns after the ``clk_core`` edge instead, without clock
latency and without a hold check (section Crossings). The slices' ``scan_en``
pins have no check in the slice's timing view, so ``checks/scan_enable``
holds the top's arrival there to the slice's 80%.

Slice port budgets
------------------

Every stream, management, ``tx_tready`` and ``rst_core_n`` input of a slice is
captured by a flop next to its pin, and every stream and management output is
driven straight from a flop. On the top side each of these pins faces a spine
flop (the last receive stage, the first reply stage or the management stage),
whose route to the pin is at most about 100 um. The slice side holds only a
buffer between pin and flop. The boundary is therefore split with 60% of the
period outside the slice and 40% inside.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - slice ports
     - max delay, ``func``
     - max delay, ``shift``
     - min delay
   * - inputs ``rx_*``, ``tx_tready``, ``mgmt_req_*``, ``rst_core_n``
     - 565 ps (60%)
     - 6.0 ns (60%)
     - 0
   * - outputs ``tx_tdata``, ``tx_tkeep``, ``tx_tlast``, ``tx_tvalid``,
       ``mgmt_rsp_*``
     - 565 ps (60%)
     - 6.0 ns (60%)
     - 0
   * - ``scan_in``, ``scan_out``
     - 565 ps (60%)
     - 6.0 ns (60%)
     - 0
   * - ``scan_en``
     - held by case analysis
     - 8.0 ns (80%)
     - 0
   * - ``test_mode``
     - held by case analysis
     - held by case analysis
     -
   * - ``clk_core``
     - clock
     - clock
     -

The delays count from the mean clock arrival at the slice's registers. The rule
is the same for every registered port: 60% outside, 40% inside, minimum 0, in
both modes, with ``scan_en`` as the one exception. The 40% inside (376 ps in
``func``) covers a buffer, the flop's setup and the port-register skew that
sign-off allows. The 60% outside covers the
spine flop's clock-to-output, its route and the difference between the top's
clock arrival and the slice's.

The scan ports have no register on the top side. In ``shift`` the outside holds
the top's own 40% and its route from the south edge, well under 6 ns. In
``func`` they carry no data but are held to the same rule. The driver
and load are those of the top ports, ``BUFx2_ASAP7_75t_R`` and 5 fF, which assumes
that the top buffers each slice pin within a short distance. Flat timing with
extracted parasitics across both levels confirms every budget.

``scan_en`` has no register on either side of the boundary, and in ``shift`` it
reaches every scan flop's SE pin and every clock gate's test enable (the ICG's
SE pin) through buffers alone. Its outside in ``shift`` is the tester's 5.0 ns
at the top pin and the top's buffer tree, 3.0 ns, which leaves the slice's own
tree 2.0 ns of the 10 ns period (section Top port budgets). In ``func`` the case
analysis holds it at 0.

Crossings
---------

Every path between ``clk_core`` and ``clk_reg`` goes through ``hre_sync`` or is the
held data beside it. Each is given a maximum delay of one ``clk_core`` period,
measured without clock latency, and no hold check. The held data is stable for
at least two cycles of the receiving clock before the synchronized level that
qualifies it changes. The registers that hold the command and the result have
no reset, and their clock gates leave the reset out of the enable, because a
reset of the sending domain must not change data that the other domain may be
sampling.

In ``shift`` the scan enable is free, so the timer and the crossing search see
the functional paths of every scan mux as well as the chains. The crossings
above are therefore listed for ``shift`` too, with the same schemes and bounds,
although they carry no data while the chains shift. ``scan_en`` itself is timed
against ``clk_core`` and also reaches the SE pins of chain 167 and the test
enables of the ``clk_reg`` clock gates. There it is bounded to 80% of the shift
period (8.0 ns) after the ``clk_core`` edge, without clock latency, the same point
by which it reaches the slices' pins, and it has no hold check against
``clk_reg``.


Test and clock gating
=====================

Full scan uses chains of at most 250 flops, each in one clock domain, so no
lockup latch is needed.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - level
     - chains
     - flops at most
     - top pins
   * - slice
     - 32
     - 8,000
     - ``scan_in[32p+31:32p]`` and ``scan_out[32p+31:32p]`` for slice p
   * - top, own
     - 40
     - 10,000
     - ``scan_in[167:128]`` and ``scan_out[167:128]``

The scan ports stand in the RTL with their outputs tied low, so that the RTL and
the LEF agree, and the flow connects them. Synthesis maps every flop to
``DFFHQN``, and the flow swaps each for
the ``SDFH`` of the same size and threshold voltage, then stitches the chains after global placement, at both
levels: each clock domain's flops are grouped by the clock gate behind them,
the groups follow each other by nearest centroid and the flops of a group by
nearest neighbour. ``SDFH`` has only an inverting output, which feeds the next
flop's scan input, so the data inverts at every flop of a chain. The top's
chains 128 to 166 hold its ``clk_core`` flops and chain 167 its ``clk_reg``
flops. No chain ends on the first stage of a synchronizer.

In a slice the tree stage stitches the chains again once the tree is built,
because most flops are ungated and the placement knows nothing of the leaf
clusters. The flops are grouped by the leaf buffer or clock gate that drives
their clock pin, and the groups follow a depth-first walk of the tree, so a
shift link stays on one leaf where it can and otherwise shares most of its
clock path. The 32 flops nearest the slice's scan pins end the chains, matched
to the pins in their order along the edge, because each last flop also drives
its ``scan_out`` pin on a functional path. At the top each chain of
``clk_core`` takes as its last flop the free flop nearest its ``scan_out`` pin,
from any chain of that clock, the farthest chain end first, and chain 167 ends
on its own flop nearest the pin.
``clk_core``, ``scan_en``, ``test_mode`` and the scan ports of a slice are buffered
only, because a flop there would break the case analysis of ``func`` and shift
chain data into the scan enable. Chains shift at 100 MHz.

In ``func`` the case analysis holds ``scan_en`` and ``test_mode`` at 0. In
``shift`` it holds ``test_mode`` at 1 and leaves ``scan_en`` free, timed as an
input of ``clk_core`` with a budget of its own (section Slice port budgets). Its
buffer tree to every SE pin and every clock gate's test enable is then timed at
the shift period for setup, hold, slew, capacitance and fanout, and so are both
settings of every scan mux. ``checks/scan_enable`` reports the tree of a level in
``shift`` at SS and FF: its buffers, the worst slew, capacitance and fanout
against the SDC's 250 ps and 32, the first and last arrival at the SE and TE
pins, and the worst setup and hold slack of the ``scan_en`` paths.

Every register group with an enable and more than about 16 bits gets a clock
gate through ``hre_clock_gate`` (``ICGx1_ASAP7_75t_R``). Its enable is the group's
enable ORed with the reset of its unit, because a gated register would otherwise
miss a synchronous reset, and its test enable is ``scan_en``, so that every gate
is open while shifting. The held data of the register crossing is the one
exception (section Crossings). Each SRAM macro's clock has a gate of its own as
well, enabled by the macro's ``ce_in`` (section Memories).


Power and layers
================

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - level
     - signal layers
     - power
     - static IR drop limit
   * - slice
     - M1 to M6
     - M1 rails, M5 and M6 straps, pins on M6
     - 1.0% (6.3 mV)
   * - top
     - M1 to M7
     - M7 straps to the slices' M6 pins, M8 and M9 mesh
     - 2.0% (12.6 mV)

The specification allows 3% of static drop per rail. A slice's supply arrives
at its M6 pins from the top's M7 straps, so the two drops add, and the limit is
shared out between the levels. The top takes the larger part because its current
runs from the bumps through M9, M8 and M7 to four slices, while a slice's current
runs only from its pins through M6 and M5 to its cells. In a slice the M5 straps
cross the macros' M4 supply pins. The top mesh is fed at the chip's bump
positions, which sign-off takes as ``power.sources``. They come from the chip
team and are not set yet. The keep-out blocks every layer through M7, and only
the M8 and M9 mesh crosses it.

The SRAM power for IR analysis is 1.5 mW for each ``fakeram_256x64``, 2.5 mW for
each ``fakeram_256x128`` and 3.0 mW for the ``fakeram7_64x256``, 19.0 mW of macros
in a slice and 76 mW in the four. These are estimates. The logic power comes from
the activity of the testbench's workload run.


Protocol model check
====================

Two small Murphi models check the table's move protocol as messages between the
management path, the insert engine, the banks and the lookups, and the bank
pipeline cycle by cycle with its output registers, contexts and the engine's
read-modify-write. At three keys, two banks and two contexts both pass with no
error or deadlock, fast enough that neither was cut down, and each of their
broken variants fails as expected. The rules that they forced are stated in
this document: moves from the free end backwards (section Move protocol), a
command answered only after its last bank write and its flag write, every hit's
host index registered in the read cycle and no second bank read (section
Lookup), the engine's word captured in the cycle after its read and a write
never dropped for a lookup (section Bank arbitration). They also found the
window in which a lookup may go either way against an insert or delete, fixed
by its bank read and the end of its verify (section Move protocol). Lookup
priority at the banks turned out to be a throughput rule only. What the models
leave out, their sizes and runs, and the tests drawn from their counterexamples
are in *Model check of the cuckoo table* (sections Move protocol model, Bank
pipeline model, Results and Decisions for the specification).


Verification
============

The command ``signoff`` judges each level against its configuration. The
project's own short scripts cover what it does not measure.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - check
     - by
   * - testbench on RTL and on netlists, line and branch coverage, mutants
     - ``signoff``
   * - equivalence, clock-domain crossings
     - ``signoff``
   * - setup and hold in both modes at SS and FF with extracted parasitics and
       5% variation, port budgets, skew at port registers, slew, capacitance
       and fanout
     - ``signoff``
   * - placement, routing, antennas, power grid, static IR drop, DRC, LVS
     - ``signoff``
   * - scan shift simulation through every chain, with the macros' ``ce_in``
       and ``we_in`` held low
     - ``checks/scanshift``
   * - four-state simulation (Icarus) in which no control output is unknown
       after reset, with the SRAM models starting unknown
     - ``checks/fourstate``
   * - flat timing across both levels with extracted parasitics
     - own script, not written yet (it needs routed levels)
   * - utilization, aspect ratio, channel width, keep-out, pin edges and order,
       macro orientation, routing layers, chain length
     - ``checks/floorplan`` in CI
   * - placed database: no unconstrained endpoint, every supply pin on a net,
       macros legal, every SDC line matched
     - ``checks/placed`` in CI
   * - equal spine latency
     - ``checks/latency``
   * - SLVT share of at most 32% of cells
     - the flow's placement report
   * - throughput figure, at most 7.0 cycles per reply
     - testbench workload run, locked goal
   * - move protocol and bank pipeline
     - Murphi models, ``make model``, in CI

The workload run offers N 64-byte requests on each of the four ports, one every
seven cycles, and prints ``FIGURE cycles_per_reply X``. X is 7 x (N - 1) divided by
one less than the replies of the slowest port. It is exactly 7.0 when every
request is answered and larger after any drop. The same run prints the spacing
of the offered requests, the drop count, the largest number of requests in
flight on a port and the pin-to-pin latencies. D and S lie inside the slice, so
only ``make bench`` prints them, through a probe of the slice's nets that the
sign-off bench leaves out. It checks S against 56 cycles in the workload run and
under a throttled ``tready``.

CI runs ``make test``: the model tests, a check that the committed cases match
their generator, the Murphi model check (``make model``), ``make bench`` with
its run from random SRAM contents, ``checks/fourstate`` and ``checks/latency`` on the RTL, ``signoff
run --only lock,design,bench,coverage,mutants`` on both levels, the slice flow through
global placement with ``checks/placed`` and ``checks/floorplan``, and ``signoff
run --early`` on both levels. ``make signoff`` rebuilds every level from a
clean checkout and runs the command and the scripts above, outside CI.


Figures from the first synthesis
================================

These figures set the context count and correct the estimates above. Cell
counts come from the flow's synthesis (``make slice-synth top-synth``, ASAP7 at
SS, LVT, RVT and SLVT), and outlines from the first placements (runs S3 and
T4). D and S come from simulation of the slice RTL. The pin-to-pin figures come
from the testbench's workload run.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - planned
     - measured
   * - cells of a slice, 4 contexts
     - 25,000
     - 34,283 (37,232 at 8 contexts)
   * - cells of the top, own
     - 14,000
     - 22,007
   * - flops of a slice (chains of 250 at most)
     - 8,000 at most
     - 7,410, or 232 a chain over 32 chains
   * - flops of the top, own (40 chains)
     - 10,000 at most
     - 8,307
   * - D, context lifetime in cycles
     - 56 at most with 8 contexts
     - 8 for a first-candidate hit, plus 4 for each alias retry
   * - S, slot lifetime in cycles, 64-byte request, no stall
     - 56 at most
     - 24 to 25
   * - request to reply, last beat in to first beat out at the top pins
     - none
     - 26 to 30 cycles, 8 of them in the spine
   * - request to reply, first beat in to last beat out at the top pins
     - none
     - 39 cycles at most
   * - slice outline
     - 127 x 190 um
     - 140.832 x 211.680 um
   * - top outline
     - 314 x 390 um
     - 341.712 x 434.160 um
   * - ``LOOKUP_CONTEXTS`` default
     - 8
     - 4
   * - setup slack of the tag compare
     - about 380 ps (estimate)
     - not reported on its own; the worst placed path of the slice runs from
       the insert engine to a record macro's address
