# Pins are reached on M1 to M4 (the cells' and the memories'), so the layers along x there keep
# a quarter of their tracks for the detailed router. The layers along y carry the grid's buses
# south through the pair channels' mouths, where no cell stands and the first route found every
# edge over its reserve with tracks free, so M3 keeps a fifth. Above M4 the wires run through,
# and over the grid memories M6 is the one layer along x, so M5 to M7 keep a tenth.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# clock nets that reach no register or memory pin form the trunk
set_routing_layers -clock M6-M7
