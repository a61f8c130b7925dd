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

# A third run stopped on a third scan enable pin (u_evict.g_buffer[6].last_q[3]), and a
# fourth, with every scan flop's SE and SI nets routed again from scratch (14,237 nets),
# passed that point. The stops had one cause, found later on the late change's route: a
# kept wire whose truncated end lies on a pin across a gcell line from the pin's access
# points. The ECO now routes those nets again from scratch (ECO_OFF_ACCESS, 1,508 nets on
# the third layout's ECO), so the scan nets are no longer freed as a whole: with them the
# ECO's first router iteration began at 38,783 markers, 500 times the route's 77, and
# was not done after 2 hours.
set eco_free_masters_pins {}
