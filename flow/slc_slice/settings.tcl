# Slice top settings

# Floorplan
set margin 5.0
set channel 12.0
set band_side 40.0
set block_halo 1.0
# Cells kept off this band beside the halo at the hub's west and east pin edges
set hub_pin_keepout 2.0

# Pins
set pin_layers_across {M4 M6}
set pin_layers_along {M5 M7}

# Routing and supply
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}

# Placement
# The global placer's target density. At 0.45 the band east of the hub held 36 to 51% of
# each bin's area at placement against 41 to 61% at 0.55, but the global route's
# congestion iterations, which end in about 30 minutes at 0.55, had not ended after
# 2 h 40 min, the queue's cells having moved into the channels beside the hub (runs/ Top
# closure, The band and the channels).
set place_density 0.55
# Legalization may move a cell up to 400 rows, because the rows beside the banks'
# east edges are closed and a repeater over a bank must reach a channel
set legal_displacement {500 400}

# No SRAM at the top, the blocks hold all of them
set macro_masters {}
set max_routing_layer M7
