# Kept nets whose wires the ECO route takes off from its first round, one a line
# Each was named in an earlier run of the route stage on S8's final database: the first two by
# DRT-1231 (a pin without access point), the others by a violation with a patch net or a routed net
# that the router could not remove (runs E1 and E3). The stage would otherwise find each again after
# 40 to 90 minutes; see the run record ECO echo_ttl, sections Run E2 and Run E3.
u_rx_parser.frame_busy
_03367_
u_reply_rewrite.sram_rdata\[195\]
beat_data\[86\]
u_reply_rewrite.sram_rdata\[190\]
