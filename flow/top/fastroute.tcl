# M6 and M7 carry no cell pins, only the wide buses over the slices, so they lose
# less capacity to pin access than the lower layers
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The router halves a layer over macro obstructions on the layer below when the layer's default
# via is wider than 0.8 of its pitch, and VIA67 (54 nm at a 64 nm pitch) left M6 3 tracks a
# gcell over the slices in place of 7. It reads only vias marked OR_DEFAULT once one is, so
# every default via but VIA67 is marked.
foreach via [[ord::get_db_tech] getVias] {
  if {[$via isDefault] && [$via getName] ne "VIA67"
      && [odb::dbStringProperty_find $via OR_DEFAULT] eq "NULL"} {
    odb::dbStringProperty_create $via OR_DEFAULT 1
  }
}
