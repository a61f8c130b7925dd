# Nets that the hub's ECO routes again from scratch (sourced by flow/common/eco.tcl)

# The tracker's 13 gated clocks: each gate's output net and the root net of its tree.
# The tree builder put the 13 root buffers within about 5 x 2 um, each root net with its
# own double-spacing rule, and every marker of the bounded route lies beside them (the
# partitions' route record, "Second sign-off of the hub"). Their wires are routed again
# without the rule, which halves the tracks that they take there.
set eco_free_rules {u_tracker.g_entry*.entry_clk clknet_0_u_tracker.g_entry*.entry_clk}

# The ECO router stopped on these pins without access point (DRT-1231), although neither
# the pins' cells nor their neighbours had changed: first on u_response's flop at
# (86.6, 99.6) um, and, with that net routed again, on u_evict's at (122.5, 104.5) um,
# in the threshold-voltage ECO too, where no cell moves. The nets on them (scan enable
# leaves of 52 and 59 pins) are routed again from scratch, as the sign-off tool's closing
# help advises for that stop.
set eco_free_pins {
  u_response.g_slot\[5\].first_q\[210\]$_DFF_P_/SE
  u_evict.g_buffer\[5\].first_q\[252\]$_DFF_P_/SE
}

# A third run stopped on a third scan enable pin (u_evict.g_buffer[6].last_q[3]), so every
# scan enable net of the hub (283 nets, 13,514 pins) was routed again from scratch; that
# run passed two router iterations and stopped in its third on a scan data pin
# (u_evict.g_buffer[4].first_q[235] SI). So the nets on every scan flop's SE and SI
# pins (the chains' 13,514 links as well) are routed again from scratch.
set eco_free_masters_pins {SDF* SE SDF* SI}
