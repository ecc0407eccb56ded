# -----------------------------------------------------------------------------
# bus_layers.tcl
# Router layer range for chosen nets
# -----------------------------------------------------------------------------
# laypnr keeps a net's range in the database, prices the net's estimate on
# those layers, routes it there and hands the range on to buffers added later.
foreach {layers nets} $::bus_layer_sets {
  if {[llength $nets]} {
    set_net_routing -layers $layers $nets
  }
}
