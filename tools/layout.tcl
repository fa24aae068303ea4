# Layout commands of laypnr that OpenROAD lacks, behind procedures that the
# layout scripts call, so that the scripts keep to OpenROAD's commands

# Routing layers of single nets, which the routers and repairs keep to
proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
