# =============================================================================
# trunk_routing.tcl : laypnr layers for the scripted clock trunk
# =============================================================================

# set_net_routing holds the trunk's nets to the layers of the level's
# settings (trunk_layers) in global and detailed routing and in repair.
set_net_routing -layers $trunk_layers $trunk_nets
