# Clock wires are priced as M5, where the tree is routed, instead of the
# platform's average of 51 ohm/um, which overbuilds the tree.
set_wire_rc -clock -layer M5
