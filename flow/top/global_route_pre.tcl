# ROUTING LAYERS
# Signals use M2 to M7. Over the tiles only M7 is left, since the tiles'
# views block M1 to M6 there. Clock nets that reach no register or tile
# pin, the trunk and the upper tree, stay on M6 and M7.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7

# HOLD REPAIR
# After the tree every end meets hold with its margin, and global routing
# moves few of them. The repair here pads only the ends that miss.
source $::env(TOP_ROUTE_HOLD_TCL)
