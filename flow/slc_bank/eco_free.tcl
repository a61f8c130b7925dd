# Nets that the bank's ECO routes again from scratch (sourced by flow/common/eco.tcl)

# The ECO router stopped with DRT-1231 on a scan enable pin that no changed cell stood
# near (u_ages.write_ages[14] SE), as the hub's had. The hub's stops moved from one scan
# pin to the next until every net on a scan flop's SE and SI pins was routed again from
# scratch, so the bank takes the same list at once.
set eco_free_masters_pins {SDF* SE SDF* SI}
