# Bank flow settings

# Outline, fixed at the first synthesis for 54% starting utilization
set core_width 189.54
set core_height 162.00
set core_margin 2.16
set utilization_target 54.0
set utilization_tolerance 3.0

# SRAMs
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram_256x64}
set macro_orients {R0 MY}
set macro_halo 2.16
set row_gap 4.32

# Pins
set pin_layers {M5 M3}
set pin_pitch 0.192
set pin_edges {south {M5 M3}}

# Routing and supply
set max_routing_layer M6
set supply_pin_layer M6
set strap_pitch 5.4
# M5 straps at half the pitch, for three via stacks on each cell rail across a channel
# between SRAM columns, where the static IR drop peaked
set m5_strap_pitch 2.7

# Scan
set scan_chains 4
set scan_band 10.0
set scan_edge south
set sync_first_stage_patterns {*stage1*}

# Placement and spare region
set place_density 0.50
set spare_band 20.0
set spare_density 40
set place_repair_timing 1
