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
# The global placer's target density. At 0.55 the writeback queue filled the band east of
# the hub to 41 to 61% of each 10 x 20 um bin's area at placement (54 to 66% after the
# tree stage), and most of the detailed router's first-iteration markers stood there, on
# M2 and M3 among the cells; at 0.45 the same bins hold 36 to 51%, the rest of the queue
# moving into the channels beside the hub, with the same slack at placement (runs/ Top
# closure, The band and the channels).
set place_density 0.45
# Legalization may move a cell up to 400 rows, because the rows beside the banks'
# east edges are closed and a repeater over a bank must reach a channel
set legal_displacement {500 400}

# No SRAM at the top, the blocks hold all of them
set macro_masters {}
set max_routing_layer M7
