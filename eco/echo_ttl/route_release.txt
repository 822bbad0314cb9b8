# Kept nets whose wires the ECO route takes off from its first round, one a line
# Each was named in an earlier run of the route stage on S8's final database, by DRT-1231 (a pin without
# access point: the first two) or by a short with a patch net that the router could not remove (the
# macro net), and the stage would otherwise find it again after 40 to 90 minutes; see the run record
# ECO echo_ttl, section Routing.
u_rx_parser.frame_busy
_03367_
u_reply_rewrite.sram_rdata\[195\]
