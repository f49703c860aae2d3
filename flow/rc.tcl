source $platform_dir/setRC.tcl

# the platform leaves the mesh layers without resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_routing_layers -signal $signal_layers -clock $clock_layers

# the platform prices clock wires at 51 ohm/um, while the tree is routed on M5 and above at about 19
set_wire_rc -clock -layer $clock_wire_layer
