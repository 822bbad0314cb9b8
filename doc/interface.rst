=======================
grenadine-hre interface
=======================

``hre`` serves four 100GbE ports. Port p has a receive feed ``rx{p}`` from its MAC
and a reply feed ``tx{p}`` to its transmit mux, and slice ``u_slice{p}`` answers
for it. A register port in its own clock domain gives you the registers of the
top and of each slice. This document describes what you see at those ports and
registers. How the design produces it is described in the *grenadine-hre
specification*.


Ports of hre
============

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 48

   * - port
     - dir
     - clock
     - use
   * - ``clk_core``
     - in
     -
     - core clock, 1.0625 GHz
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``clk_reg``
     - in
     -
     - register-port clock, at most 200 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - async
     - register-port reset, active low
   * - ``rx{p}_tdata[127:0]``
     - in
     - ``clk_core``
     - receive data of port p (p = 0..3)
   * - ``rx{p}_tkeep[15:0]``
     - in
     - ``clk_core``
     - byte valid
   * - ``rx{p}_tlast``
     - in
     - ``clk_core``
     - last beat of a frame
   * - ``rx{p}_tuser``
     - in
     - ``clk_core``
     - on the last beat, the frame had a bad FCS, ignored on earlier beats
   * - ``rx{p}_tvalid``
     - in
     - ``clk_core``
     - beat valid, taken in every cycle in which it is high
   * - ``tx{p}_tdata[127:0]``
     - out
     - ``clk_core``
     - reply data of port p
   * - ``tx{p}_tkeep[15:0]``
     - out
     - ``clk_core``
     - byte valid
   * - ``tx{p}_tlast``
     - out
     - ``clk_core``
     - last beat of a reply
   * - ``tx{p}_tvalid``
     - out
     - ``clk_core``
     - beat valid
   * - ``tx{p}_tready``
     - in
     - ``clk_core``
     - the transmit mux takes the beat
   * - ``reg_req``
     - in
     - ``clk_reg``
     - access request
   * - ``reg_write``
     - in
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - ``clk_reg``
     - target in bits 15 to 12, word address in bits 11 to 0
   * - ``reg_wdata[31:0]``
     - in
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - ``clk_reg``
     - access done
   * - ``reg_err``
     - out
     - ``clk_reg``
     - access refused, no effect
   * - ``reg_rdata[31:0]``
     - out
     - ``clk_reg``
     - read data
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     -
     - test mode, 0 in functional mode
   * - ``scan_in[167:0]``
     - in
     -
     - chain inputs, bits 32p+31 to 32p for slice p, 167 to 128 for the top
   * - ``scan_out[167:0]``
     - out
     -
     - chain outputs, numbered as ``scan_in``

The module header lists ``clk_core``, ``rst_core_n``, ``clk_reg``, ``rst_reg_n``,
then ``rx0`` to ``rx3``, ``tx0`` to ``tx3``, the register port and the test ports.


Ports of hre_slice
==================

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - use
   * - ``clk_core``
     - in
     - core clock
   * - ``rst_core_n``
     - in
     - core reset, active low, synchronous (synchronized in the top)
   * - ``rx_tdata[127:0]``, ``rx_tkeep[15:0]``, ``rx_tlast``, ``rx_tuser``,
       ``rx_tvalid``
     - in
     - receive feed, as ``rx{p}_*`` of the top
   * - ``tx_tdata[127:0]``, ``tx_tkeep[15:0]``, ``tx_tlast``, ``tx_tvalid``
     - out
     - reply feed
   * - ``tx_tready``
     - in
     - reply ready, with a latency (section Reply port)
   * - ``mgmt_req_valid``
     - in
     - management request, a one-cycle pulse
   * - ``mgmt_req_write``
     - in
     - 1 for a write
   * - ``mgmt_req_addr[11:0]``
     - in
     - word address in the slice register map
   * - ``mgmt_req_wdata[31:0]``
     - in
     - write data
   * - ``mgmt_rsp_valid``
     - out
     - management response, a one-cycle pulse
   * - ``mgmt_rsp_err``
     - out
     - access refused, no effect
   * - ``mgmt_rsp_rdata[31:0]``
     - out
     - read data
   * - ``scan_en``, ``test_mode``
     - in
     - as at the top
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - the slice's 32 scan chains

Every input except ``clk_core``, ``scan_en``, ``test_mode`` and ``scan_in`` is
captured by a flop at the pin, and every output except ``scan_out`` leaves a flop.
A slice therefore acts on an input one cycle after it appears at the pin.


Receive feed
============

Beats and frames
----------------

Byte i of a beat is ``tdata[8i+7:8i]``, and byte 0 is first on the wire. Beat k of
a frame carries frame bytes 16k to 16k + 15. ``tkeep`` is all ones on every beat
but the last, and on the last beat it is contiguous from bit 0. ``tvalid`` may be
low between the beats of a frame. There is no ``tready``, because a MAC cannot be
stalled.

Frame lengths are counted without the FCS. The MAC strips the receive FCS and
marks a bad one with ``tuser`` on the last beat, and it appends the FCS to every
reply. A frame is at least 64 bytes (4 beats) long. Every frame carries exactly
one 802.1Q tag:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bytes
     - content
   * - 0 to 5
     - destination MAC
   * - 6 to 11
     - source MAC
   * - 12 to 13
     - TPID, 0x8100
   * - 14 to 15
     - TCI, with the VLAN ID in its low 12 bits
   * - 16 to 17
     - EtherType
   * - 18 on
     - payload

A frame with another TPID is treated as other traffic. Only the VLAN ID of the
TCI is used.

Feed limits
-----------

The feed obeys two rules, which follow from the MAC's line rate:

#. ``tvalid`` is high in at most 16 consecutive cycles (one 256-byte frame), whether
   within a frame or across frames. Between two frames there may be no idle
   cycle.
#. Count each frame as its length in bytes plus 24 (FCS, preamble and
   inter-frame gap). The frames that start in any window of n consecutive cycles
   count at most 11.76 n + 280 bytes. This is 100 Gb/s at 941.18 ps a cycle, with
   room for one 256-byte frame more. A frame longer than 256 bytes counts 280
   bytes in the cycle of its first beat, and each of its later beats from beat
   16 on counts its own bytes in its own cycle.

Within these rules, and while ``tx{p}_tready`` stays high, the slice answers
every request that a host verifies, whatever the mix of frames, as long as no
lookup meets more than four tag aliases and at most one lookup in twelve meets
any (each alias costs a lookup one more record read). It also sustains one
64-byte request every 7 cycles for as long as the feed carries them, which is 7%
above the second rule and is the rate of the throughput run.


Requests
========

A frame is a request when ``tuser`` is 0, it is at most 256 bytes long, and it
matches one of the first four kinds below. A DHCP offer or ack needs
``tuser`` = 0 and matches the last kind, at any length. All multi-byte fields are
in network order.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - kind
     - match
     - key
   * - ARP request
     - EtherType 0x0806, hardware type 1, protocol type 0x0800, hardware
       length 6, protocol length 4, operation 1
     - IPv4, the target protocol address (bytes 42 to 45)
   * - neighbor solicitation (NS)
     - EtherType 0x86DD, IP version 6, next header 58, hop limit 255, ICMPv6
       type 135 code 0, payload length at least 24, frame at least 82 bytes
     - IPv6 interface ID, target bytes 74 to 81, with the prefix in bytes 66
       to 73
   * - ICMPv4 echo request
     - EtherType 0x0800, IP version 4, IHL 5, protocol 1, MF 0 and fragment
       offset 0, ICMP type 8 code 0
     - IPv4, the destination address (bytes 34 to 37)
   * - ICMPv6 echo request
     - EtherType 0x86DD, IP version 6, next header 58, ICMPv6 type 128 code 0
     - IPv6 interface ID, destination bytes 50 to 57, with the prefix in bytes
       42 to 49
   * - DHCP offer or ack
     - EtherType 0x0800, IP version 4, IHL 5, protocol 17, MF 0 and fragment
       offset 0, UDP destination port 68 (bytes 40 to 41), BOOTP op 2, htype 1,
       hlen 6, magic cookie 0x63825363 (bytes 282 to 285), option 53 equal to 2
       (offer) or 5 (ack), option 51 present
     - MAC, the client hardware address (bytes 74 to 79)

No checksum is checked on receive, and neither is any field not listed (IPv4
total length, TTL, hop limit of an echo request). A frame that matches a request
kind but is longer than 256 bytes is an error (``DROP_ERROR``).

The request is answered when one emulated host of the slice verifies against its
key. A host verifies when all of these hold:

- Its record has the frame's VLAN ID and the key's address, and the present
  flag of the key's type is set (the key has been inserted).
- For an IPv6 key, the prefix is fe80::/64 or equals the slice's
  ``IPV6_PREFIX``.
- The frame's destination MAC equals the host's MAC or is a group address
  (bit 0 of byte 0 set). This is the destination-MAC rule.

A request that no host verifies is counted in ``DROP_NO_MATCH`` and gets no reply.


Replies
=======

Each answered request gets exactly one reply on the same port's ``tx`` feed.
Replies leave in the arrival order of their requests, and a dropped request does
not hold back the ones behind it. Every byte that the tables below do not name
is copied from the request, the tag and any padding included. The host MAC is
the MAC of the host that verified. On the last beat of a reply, the bytes whose
``tkeep`` bit is 0 are 0.

.. list-table:: ARP reply, the length of the request
   :header-rows: 1
   :widths: 20 80

   * - bytes
     - content
   * - 0 to 5
     - the request's source MAC (bytes 6 to 11)
   * - 6 to 11
     - host MAC
   * - 24 to 25
     - operation 2
   * - 26 to 31
     - sender hardware address, the host MAC
   * - 32 to 35
     - sender protocol address, the request's target address (bytes 42 to 45)
   * - 36 to 41
     - target hardware address, the request's sender hardware address (bytes
       26 to 31)
   * - 42 to 45
     - target protocol address, the request's sender address (bytes 32 to 35)

.. list-table:: ICMPv4 echo reply, the length of the request
   :header-rows: 1
   :widths: 20 80

   * - bytes
     - content
   * - 0 to 5
     - the request's source MAC
   * - 6 to 11
     - host MAC
   * - 26
     - TTL 64
   * - 28 to 29
     - IPv4 header checksum, the request's updated for the new TTL (section
       Reply TTL and hop limit)
   * - 30 to 33
     - source address, the request's destination
   * - 34 to 37
     - destination address, the request's source
   * - 38
     - ICMP type 0
   * - 40 to 41
     - ICMP checksum, updated for the type change by equation 3 of RFC 1624
       (*Computation of the Internet Checksum via Incremental Update*)

.. list-table:: ICMPv6 echo reply, the length of the request
   :header-rows: 1
   :widths: 20 80

   * - bytes
     - content
   * - 0 to 5
     - the request's source MAC
   * - 6 to 11
     - host MAC
   * - 25
     - hop limit 64
   * - 26 to 41
     - source address, the request's destination
   * - 42 to 57
     - destination address, the request's source
   * - 58
     - ICMPv6 type 129
   * - 60 to 61
     - ICMPv6 checksum, updated for the type change as for ICMPv4

.. list-table:: Neighbor advertisement (NA), always 90 bytes
   :header-rows: 1
   :widths: 20 80

   * - bytes
     - content
   * - 0 to 5
     - the request's source MAC, or 33:33:00:00:00:01 for DAD
   * - 6 to 11
     - host MAC
   * - 12 to 21
     - copied (tag, EtherType, IP version, traffic class, flow label)
   * - 22 to 23
     - payload length 32
   * - 24
     - next header 58
   * - 25
     - hop limit 255
   * - 26 to 41
     - source address, the solicitation's target
   * - 42 to 57
     - destination address, the solicitation's source, or ff02::1 for DAD
   * - 58
     - ICMPv6 type 136
   * - 59
     - code 0
   * - 60 to 61
     - ICMPv6 checksum over the pseudo-header and bytes 58 to 89
   * - 62
     - flags 0x60 (solicited and override), or 0x20 (override) for DAD
   * - 63 to 65
     - 0
   * - 66 to 81
     - target address, copied
   * - 82
     - option type 2 (target link-layer address)
   * - 83
     - option length 1
   * - 84 to 89
     - host MAC

A solicitation is a DAD probe when its IPv6 source address is the unspecified
address (::). The advertisement always carries the target link-layer option,
also when the solicitation had no source link-layer option, and bytes of the
solicitation beyond byte 81 are never sent.

Reply TTL and hop limit
-----------------------

An echo reply leaves with TTL 64 (ICMPv4) or hop limit 64 (ICMPv6), whatever
the request carried, as a host's own stack sends it. A neighbor advertisement
keeps hop limit 255.

The ICMPv4 reply's header checksum HC' follows equation 3 of RFC 1624
(*Computation of the Internet Checksum via Incremental Update*) from the
request's checksum HC (bytes 28 and 29) and the 16-bit header word m that holds
the TTL (byte 26, high) and the protocol (byte 27, low):

.. code-block:: text

   HC' = ~(~HC + ~m + m')      m = TTL * 256 + protocol,  m' = 64 * 256 + protocol

The sum is a one's complement sum of 16-bit words, so each carry out of bit 15
is added back at bit 0 (end-around carry) until none is left, and ``~`` is the
16-bit complement. The three words can carry 2 out of bit 15, and adding that
back can carry once more (the row for TTL 63 below), so two folds are needed.
The protocol byte cancels, because ~m + m' does not depend on it. The ICMP
checksum (bytes 40 to 41) and the ICMPv6 checksum are updated for the type
change alone and do not change with the TTL, since neither sum covers the TTL
and the IPv6 pseudo-header holds no hop limit.

The request's header checksum is never checked, so the rule is applied to
whatever the request carries. A request with a correct checksum gets a reply
with a correct checksum. A request with a wrong one gets a reply that is wrong
by the same one's complement difference. The rule never gives 0xFFFF, because
m' is not zero, so the sum is never 0x0000. The cases that you meet at the
edges of the rule are these:

.. list-table:: Worked cases (protocol 1)
   :header-rows: 1
   :widths: 14 16 18 52

   * - TTL
     - HC
     - HC'
     - note
   * - 128
     - 0xB861
     - 0xF861
     - one carry out of bit 15 (sum 0x1079D)
   * - 0
     - 0x0000
     - 0xBFFF
     - a carry of 2 out of bit 15 (sum 0x23FFE)
   * - 0
     - 0xFFFF
     - 0xBFFF
     - the two forms of zero in HC give the same HC'
   * - 1
     - 0x0001
     - 0xC100
     - a carry of 2 (sum 0x23EFD)
   * - 63
     - 0x00FF
     - 0xFFFE
     - the first fold gives 0x10000 (sum 0x1FFFF), so a second fold is needed
   * - 255
     - 0x0000
     - 0xBF00
     - old checksum 0x0000, one carry
   * - 255
     - 0x4000
     - 0xFF00
     - one carry (sum 0x100FE)
   * - 64
     - 0x1234
     - 0x1234
     - TTL already 64: ~m + m' is 0xFFFF, the reply equals the request
   * - 64
     - 0x0000
     - 0x0000
     - TTL already 64, old checksum 0x0000
   * - 64
     - 0xFFFF
     - 0x0000
     - TTL already 64 with checksum 0xFFFF, which no sender computes: the
       reply carries 0x0000, the other form of the same value

So a request that already carries TTL 64 is answered with its own TTL and
header checksum, except for the checksum 0xFFFF, which becomes 0x0000. An
ICMPv6 echo request that carries hop limit 64 gets hop limit 64, as every
other one does.

This behavior was introduced in release 1.2 as the functional ECO ``echo_ttl``
and merged into the RTL in release 1.3. No register shows it. ``TOP_ID`` and
``ID`` read as in release 1.1, so software that must tell release 1.1 from a
later release sends an echo request and reads the reply's TTL.


DHCP offers and acks
====================

The options start at byte 286 and are read as the beats arrive. A pad option
(0) is one byte, an end option (255) stops the decode, and every other option is
a type, a length and a value. There is no limit on the frame's length or on the
number or place of the options. Three rules decide the values:

- Only option 53 with length 1 and option 51 with length 4 count. Other
  occurrences of those types are skipped by their length.
- The last occurrence of each that counts wins.
- An option whose value is cut off by the end of the frame is ignored, and an
  earlier occurrence then stands.

The frame is a DHCP offer or ack when, after these rules, option 53 holds 2 or 5
and option 51 was found. Any other DHCP frame is other traffic (``DROP_OTHER``).
An offer or ack is matched by its client hardware address as a MAC key and
verified as a request is, the destination-MAC rule included, so an ack sent to
another unicast MAC than the host's updates nothing. For the host that
verifies, the record's lease time becomes the value of option 51, the lease
address becomes ``yiaddr`` (bytes 62 to 65), and the lease state becomes 1 for
an offer or 2 for an ack. It is counted in ``DHCP_UPDATES``. An offer or ack
that no host verifies is counted in ``DHCP_NO_MATCH``. It never gets a reply.


Reply port
==========

At the top, ``tx{p}`` follows AXI4-Stream. A beat is transferred in a cycle in
which ``tvalid`` and ``tready`` are both high. ``tvalid`` never waits for ``tready``,
and once raised it holds, with its beat, until the beat is transferred. The
reply latency from the top input register through the slice and back to the
top output register depends on the traffic, and it is bounded only by the
feed limits and ``tready``.

At a slice, ``tx_tready`` is registered at the pin, so the slice acts on it one
cycle late. A beat is transferred in cycle t exactly when ``tx_tvalid`` is high in
cycle t and ``tx_tready`` was high in cycle t - 1, and the receiver must take every
such beat. A beat that is not transferred holds, with ``tx_tvalid``. Counted from
the spine's ready register, which drives ``tx_tready``, this is a ready latency of
two cycles.


Register port
=============

Handshake
---------

The port uses a four-phase handshake in the ``clk_reg`` domain. Inputs are
sampled at the rising edge of ``clk_reg``.

#. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and
   hold all four until ``reg_ack`` rises.
#. The block raises ``reg_ack`` with ``reg_err`` and ``reg_rdata`` valid. They hold
   while ``reg_ack`` is high. For a write or an error, ``reg_rdata`` is 0.
#. You lower ``reg_req``.
#. The block lowers ``reg_ack``. You may raise ``reg_req`` again from the next
   cycle.

``reg_err`` = 1 means that the access had no effect. ``reg_addr[15:12]`` selects
the target: 0 for the top's registers, and 4 to 7 for slices 0 to 3.
``reg_addr[11:0]`` is the word address within the target. Targets 1 to 3 and 8
to 15 answer with ``reg_err``.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - access
     - ``reg_ack`` rises after ``reg_req``, at most
   * - top register, or any access ended by a core reset
     - 32 ``clk_reg`` cycles
   * - slice register other than a ``TABLE_CMD`` write
     - 32 ``clk_reg`` cycles
   * - ``TABLE_CMD`` write
     - 32 ``clk_reg`` cycles and 2,048 ``clk_core`` cycles
   * - the access that waits after a register reset cut a ``TABLE_CMD`` write
     - 32 ``clk_reg`` cycles and 2,048 ``clk_core`` cycles

``reg_ack`` falls at most 32 ``clk_reg`` cycles after ``reg_req`` falls. At a slice,
``mgmt_rsp_valid`` follows ``mgmt_req_valid`` within 64 ``clk_core`` cycles, or
within 2,048 for a ``TABLE_CMD`` write, which is answered only when its command has
finished. The input and output delays of the pins are given in the
specification (section Top port budgets).

Management port of a slice
--------------------------

``mgmt_req_valid`` is a one-cycle pulse that carries the access, and at most one
access is outstanding. The slice answers every access with exactly one
``mgmt_rsp_valid`` pulse, with ``mgmt_rsp_err`` and ``mgmt_rsp_rdata`` valid in that
cycle. While the slice clears its table it answers every access with an error.
The top sends a register access to a slice after any status read of its own
that is outstanding on the same path (section Top registers).


Resets
======

Both resets are asynchronous at the pins and active low. Each must stay low for
at least two cycles of its own clock, and its clock must run during the reset.
They can be applied alone or together, in any order and at any phase. No port
accepts a transfer while the logic behind it is in reset.

Core reset
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - place
     - what you see during and after ``rst_core_n`` low
   * - ``rx{p}``
     - Beats are ignored during the reset. Frames in flight in the spine or a
       slice are lost and never counted or answered.
   * - ``tx{p}``
     - ``tvalid`` falls as soon as ``rst_core_n`` falls, without waiting for a
       ``clk_core`` edge, and is low at every edge that comes a full cycle or
       more after the fall. It stays low until the reply to a frame that
       arrived after the reset, so no beat is transferred after ``rst_core_n``
       rises, for a reset of any length down to the minimum. A reply in
       progress ends without ``tlast``, and the transmit mux must take the reset
       as an abort. No reply is sent afterwards for a frame that arrived before
       the reset.
   * - table clear
     - After the reset each slice clears its table and all 512 records in 256
       cycles. Frames whose first beat reaches ``rx{p}`` less than 250
       ``clk_core`` cycles after ``rst_core_n`` rises are discarded and counted in
       ``DROP_BUSY``. Frames whose first beat arrives 300 or more cycles after it
       are handled, and in between either can occur. At a slice the same bounds
       hold at ``rx_*`` from its own ``rst_core_n``. The tail of a frame cut by
       the reset counts as one discarded frame.
   * - slice registers
     - Every register and counter returns to its reset value, the records and
       the table are empty, and every key must be inserted again. Slice accesses
       end with ``reg_err`` until the clear has ended, at most 300 ``clk_core``
       cycles after ``rst_core_n`` rises.
   * - top registers
     - ``SCRATCH`` and ``WRITE_COUNT`` return to 0. Each bit of ``TOP_STATUS`` is
       1 from the reset until the slice's clear has ended, and it falls at most
       400 ``clk_core`` cycles after ``rst_core_n`` rises.
   * - register port
     - An access that is pending when the core reset starts, or that starts
       before the register side has seen the core leave reset, ends with
       ``reg_err`` = 1 and no effect. This includes an access whose ``reg_req``
       rises in the first ``clk_reg`` cycle after ``rst_core_n`` rises. An access
       that the core side had already answered can still end without
       ``reg_err`` up to 4 ``clk_reg`` cycles after ``rst_core_n`` falls. The
       reset then undoes its effect. The register side has seen the core leave
       reset at most 8 ``clk_reg`` cycles after ``rst_core_n`` rises, or at most 9
       after a reset that starts before the register side has seen the core
       leave the previous one, or, if ``rst_reg_n`` is low at some time within
       those cycles, at most 8 after ``rst_reg_n`` rises. A ``reg_req`` held high
       across the core reset is never run. A core reset of any length, down to
       the minimum pulse, is seen, and so is each of several resets in a row.

Register reset
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - place
     - what you see during and after ``rst_reg_n`` low
   * - register port
     - The register side's synchronized reset is asserted within three
       ``clk_reg`` cycles after ``rst_reg_n`` falls and released within three
       cycles after it rises. While it is asserted, ``reg_ack``, ``reg_err`` and
       ``reg_rdata`` are 0 and no access starts.
   * - a request held across the reset
     - A ``reg_req`` that is high at every ``clk_reg`` edge while the
       synchronized reset is asserted is ignored until it has been low. Lower
       it and raise it again to run the access.
   * - a request that rises during the reset
     - A ``reg_req`` that rises while the synchronized reset is asserted runs
       once after the reset or waits until it has been low. Either can occur.
   * - a request in the first cycle after
     - A ``reg_req`` that is low at some ``clk_reg`` edge since the synchronized
       reset was asserted arms the port. If it then rises in any cycle after
       ``rst_reg_n`` rises, the first one included, it is run, unless the
       register side has not yet seen the core leave a core reset (section Core
       reset), in which case it ends with ``reg_err`` = 1 and no effect. Its
       ``reg_ack`` comes once the register side has left its reset and the core
       side has closed any command of the previous access. Keep ``reg_req`` low
       through the whole reset to be sure that the next access runs.
   * - an access in progress
     - A command that the core side had already started runs exactly once, and
       its answer is dropped. An access that the core side had not started never
       runs. ``WRITE_COUNT`` shows which happened. The next access waits until the
       core side is idle (section Timing).
   * - core side
     - Traffic, table, records and registers are not affected.


Top registers
=============

The top's registers are in the ``clk_core`` domain and are reset by the core
reset. A write to a read-only register, and any access to an address not
listed, ends with ``reg_err`` and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``TOP_ID``
     - ro
     - 0x48524531
   * - 0x001
     - ``TOP_STATUS``
     - ro
     - bit p (p = 0..3) is 1 from a core reset until the top has seen slice
       p's clear end
   * - 0x002
     - ``SCRATCH``
     - rw
     - 32 bits, reset 0
   * - 0x003
     - ``WRITE_COUNT``
     - ro
     - writes that the core side has started, of every target and whatever
       their result, wrapping at 32 bits, reset 0. A write that a slice
       refuses because it still clears its table after a core reset is counted.

A slice has no status wire to the top. The core side finds the end of a slice's
clear by reading that slice's ``STATUS`` over the management path, one slice
after another while any bit is 1, until the read returns without error and
with bit 0 low. When a bit reads 0, an access to that slice is served. A
write that ends with ``reg_err`` because of a core reset, or
whose request was held across a reset, is never run and is not counted in
``WRITE_COUNT``.


Slice registers
===============

Register map
------------

A write to a read-only register, and any access to an address not listed, ends
with an error and has no effect. While the slice clears its table, every access
ends with an error and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - ro
     - 0x48520001
   * - 0x001
     - ``STATUS``
     - ro
     - bit 0 clear in progress, bit 1 command busy
   * - 0x002
     - ``IPV6_PREFIX_LO``
     - rw
     - prefix bits 31 to 0, reset 0
   * - 0x003
     - ``IPV6_PREFIX_HI``
     - rw
     - prefix bits 63 to 32, reset 0
   * - 0x008
     - ``TABLE_CMD``
     - wo
     - a write starts a table command (section Table commands), a read
       returns 0 without error
   * - 0x009
     - ``TABLE_STATUS``
     - ro
     - bits 3 to 0 the last command's status, bits 11 to 8 the moves made by
       the last insert, reset 0
   * - 0x00A
     - ``TABLE_ENTRIES``
     - ro
     - keys in the table
   * - 0x010 to 0x01B
     - counters
     - ro
     - section Counters
   * - 0x020
     - ``REC_INDEX``
     - rw
     - bits 8 to 0, host index of the record window, reset 0
   * - 0x021
     - ``REC_MAC_LO``
     - rw
     - MAC bits 31 to 0
   * - 0x022
     - ``REC_MAC_HI``
     - rw
     - MAC bits 47 to 32 in bits 15 to 0
   * - 0x023
     - ``REC_IPV4``
     - rw
     - IPv4 address
   * - 0x024
     - ``REC_IPV6_LO``
     - rw
     - interface ID bits 31 to 0
   * - 0x025
     - ``REC_IPV6_HI``
     - rw
     - interface ID bits 63 to 32
   * - 0x026
     - ``REC_VLAN``
     - rw
     - VLAN ID in bits 11 to 0
   * - 0x027
     - ``REC_FLAGS``
     - ro
     - present flags, bit 0 IPv4, bit 1 IPv6, bit 2 MAC
   * - 0x028
     - ``REC_LEASE_TIME``
     - rw
     - lease time in seconds
   * - 0x029
     - ``REC_LEASE_ADDR``
     - rw
     - lease address
   * - 0x02A
     - ``REC_LEASE_STATE``
     - rw
     - bits 1 to 0: 0 none, 1 offered, 2 bound. 3 is stored and read back as
       written.
   * - 0x02B
     - ``REC_REPLY_COUNT``
     - rw
     - bits 15 to 0, replies of the host, wrapping

Register bits not named read as 0 and are ignored on write. Addresses take the
first byte on the wire as the most significant. The prefix 2001:db8:0:1::/64 is
written as ``IPV6_PREFIX_HI`` = 0x20010DB8 and ``IPV6_PREFIX_LO`` = 0x00000001, and
the MAC 02:00:00:00:00:05 as ``REC_MAC_HI`` = 0x0200 and ``REC_MAC_LO`` =
0x00000005.

Through the register port you never see either bit of ``STATUS`` set. A read
during the clear ends with an error, and a ``TABLE_CMD`` write holds the port
until its command has finished. The top reads ``STATUS`` to follow the clear.

Record window
-------------

The ``REC_*`` registers read and write the fields of record ``REC_INDEX``, each
access through the slice's record read-modify-write stage. A read returns the
record with every update that reached that stage before it. A read whose request
comes 64 or more ``clk_core`` cycles after the last beat of a reply has left
``tx{p}`` counts that reply in ``REC_REPLY_COUNT``. After a core reset every
field and flag is 0.

A write is refused with an error and no change while a present flag backs the
field, whatever the value written:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - register
     - refused while
   * - ``REC_VLAN``
     - any present flag is set
   * - ``REC_MAC_LO``, ``REC_MAC_HI``
     - the MAC flag is set
   * - ``REC_IPV4``
     - the IPv4 flag is set
   * - ``REC_IPV6_LO``, ``REC_IPV6_HI``
     - the IPv6 flag is set

To change such a field, you delete the key, write the field and insert the key
again. The MAC may be written while only the IPv4 or IPv6 flag is set. Replies
then carry the old or the new MAC, depending on which one their verify read.

Table commands
--------------

A write to ``TABLE_CMD`` holds bits 1 to 0 as the operation (1 insert, 2 delete),
bits 3 to 2 as the key type (0 IPv4, 1 IPv6, 2 MAC) and bits 12 to 4 as the host
index. The key is formed from the record's VLAN ID and the field of that type, so
you write the record before you insert its keys. The response comes when the
command has finished, with ``mgmt_rsp_err`` = 0 only for status ``OK``. Only one
command can run at a time, because the management path has one outstanding
access and the ``TABLE_CMD`` response waits for its command.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - status
     - name
     - cause
   * - 0
     - ``OK``
     - done
   * - 1
     - ``TABLE_FULL``
     - insert: the design's search found no free slot within eight moves,
       nothing changed
   * - 2
     - ``DUPLICATE``
     - insert: the flag of the type is set, or another record holds the same
       key, nothing changed
   * - 3
     - ``NOT_PRESENT``
     - delete: the flag of the type is clear, nothing changed
   * - 4
     - ``BAD_COMMAND``
     - operation 0 or 3, or key type 3, nothing changed

A successful insert sets the present flag, adds one to ``TABLE_ENTRIES`` and
reports its moves in ``TABLE_STATUS``. The number of moves depends on the search
order of the design, so a testbench should check it against the figure that it
reads back rather than predict it. The search follows one fixed path of victims
(*grenadine-hre specification*, section Displacement path), so ``TABLE_FULL``
does not mean that the table is full. It can come at any load for keys that
share their buckets, which can be solved from the hash constants, and a
reference model with another search can place a key that the design refuses.
A successful delete clears the flag and takes one from ``TABLE_ENTRIES``. Every
other command reports 0 moves.

Counters
--------

Every counter is 32 bits, read-only, wraps, and is reset to 0 by the core reset.
A frame is counted once, within 64 ``clk_core`` cycles after its last beat
reaches ``rx{p}``, unless the table states otherwise or the port's replies are
held back (section Where requests meet). Apart from ``DROP_BUSY``, the frame
counters count only frames whose first beat arrives after the clear.

.. list-table::
   :header-rows: 1
   :widths: 9 23 68

   * - address
     - name
     - counts one for
   * - 0x010
     - ``RX_FRAMES``
     - every frame whose first beat arrives after the clear
   * - 0x011
     - ``RX_REQUESTS``
     - every such frame that is a request (ARP, NS, ICMPv4 or ICMPv6 echo),
       also when it is then dropped for want of a slot or a context
   * - 0x012
     - ``REPLIES``
     - every reply, when its last beat is transferred at the slice's ``tx`` port
   * - 0x013
     - ``DROP_NO_MATCH``
     - every request that no host verifies
   * - 0x014
     - ``DROP_NO_RESOURCE``
     - every request that found no free frame-buffer slot at its first beat or
       no free lookup context at its last, and every DHCP offer or ack that
       found no free context
   * - 0x015
     - ``DROP_OTHER``
     - every frame with ``tuser`` = 0 that is neither a request nor a DHCP offer
       or ack, requests longer than 256 bytes aside
   * - 0x016
     - ``DROP_ERROR``
     - every frame with ``tuser`` = 1, and every frame longer than 256 bytes that
       matches a request kind
   * - 0x017
     - ``DROP_BUSY``
     - every frame whose first beat arrives during the clear, and the tail of a
       frame cut by the reset
   * - 0x018
     - ``DHCP_UPDATES``
     - every DHCP offer or ack whose host verifies and whose lease is written
   * - 0x019
     - ``DHCP_NO_MATCH``
     - every DHCP offer or ack that no host verifies
   * - 0x01A
     - ``TABLE_MOVES``
     - every displacement move, added when its insert finishes
   * - 0x01B
     - ``ALIAS_RETRIES``
     - every candidate that fails its verify while another candidate of the
       same lookup remains

Each frame whose first beat arrives after the clear lands in exactly one of
``REPLIES``, ``DROP_NO_MATCH``, ``DROP_NO_RESOURCE``, ``DROP_OTHER``,
``DROP_ERROR``, ``DHCP_UPDATES`` and ``DHCP_NO_MATCH``. Once every reply has left,
their sum equals ``RX_FRAMES``. ``RX_REQUESTS`` equals ``REPLIES``,
``DROP_NO_MATCH`` and the requests among ``DROP_NO_RESOURCE`` together.


Where requests meet
===================

The table lists every case in which two requests can meet on one address or
resource, and its outcome. Where the outcome is free, either result can occur,
and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - request for a key against the insert of that key
     - A request whose first beat reaches ``rx{p}`` after ``reg_ack`` of the
       ``TABLE_CMD`` write rises is answered. A request whose last beat reached
       ``rx{p}`` at least 64 ``clk_core`` cycles before ``reg_req`` of that write
       rose is handled as before the insert (``DROP_NO_MATCH``). In between, either.
       At the slice, the same bounds hold with ``mgmt_rsp_valid`` and
       ``mgmt_req_valid`` in place of ``reg_ack`` and ``reg_req``. The second
       bound holds while ``tx{p}_tready`` is high and the port's lookups meet no
       tag alias. Otherwise an earlier request can still be verifying when the
       command runs, and either outcome can occur.
   * - request for a key against its delete
     - With the same bounds, a later request is not answered
       (``DROP_NO_MATCH``), an earlier one is answered, and in between either.
       A request is never answered twice.
   * - request for a key that a displacement moves
     - Always answered. The key has at least one copy in the table in every
       cycle.
   * - request for a key against a management write to its record or to
       ``IPV6_PREFIX``
     - A record write is refused for a field that backs a present key.
       Otherwise the request verifies against the record and the prefix either
       as before or as after the write, with the bounds of the insert case,
       counted from the write, and each reply is consistent with one of the two.
   * - two requests for one host back to back
     - Both are answered, in order, and the reply count rises by two.
   * - reply count, lease update and management access on one record
     - Every update is applied, in the order in which they reach the record
       stage, and none is lost. Between a management write and a traffic
       update of the same field the order is free. A management read returns
       the record with every update before it.
   * - DHCP frame with no free frame-buffer slot
     - Handled as usual when a lookup context is free, because a DHCP frame
       needs no slot.
   * - DHCP frame with no free lookup context
     - Dropped and counted in ``DROP_NO_RESOURCE``, lease unchanged.
   * - request with no free slot or context
     - Dropped and counted in ``DROP_NO_RESOURCE`` and in ``RX_REQUESTS``, with
       no reply. A frame that is not a request holds its slot until 6 cycles
       after its last beat, so a request whose first beat comes 5 or fewer
       cycles after that beat cannot take it.
   * - frames while ``tx{p}_tready`` holds replies back
     - A request keeps its frame-buffer slot until its reply has been read out,
       so requests that find all eight slots taken are dropped
       (``DROP_NO_RESOURCE``). Once the slice's queue of reply tasks is full,
       the slice verifies nothing more until the port takes a beat again.
       Misses and DHCP frames behind the waiting reply then wait as well, with
       their leases and their counts in ``DROP_NO_MATCH``, ``DHCP_UPDATES``,
       ``DHCP_NO_MATCH`` and ``ALIAS_RETRIES``. Frames that arrive meanwhile
       need one of the slice's 4 lookup contexts, or they are dropped
       (``DROP_NO_RESOURCE``).
   * - insert while the engine is busy
     - Cannot happen. The management path has one outstanding access, and the
       ``TABLE_CMD`` response waits for its command.
   * - register access during the table clear
     - Ends with ``reg_err``, no effect. Top registers are served.
   * - register request held across a core or register reset
     - Never run (section Resets).
   * - frames in flight across a core reset
     - Lost, never answered or counted.
   * - long frame while requests wait for replies
     - Writes stop at the end of its slot, so the waiting requests are answered
       intact.
   * - DHCP options repeated or cut off
     - The last complete occurrence counts, and a value cut off by the frame
       end is ignored (section DHCP offers and acks).

A lookup that reads both copies of a moving key verifies the first, which
carries the same host index. The insert engine computes bucket indices with a
hash unit of its own, so table commands never delay the hashing of requests.
