# Top routing layers
# TopMetal2 carries only the power grid.
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2-TopMetal1 0.3
