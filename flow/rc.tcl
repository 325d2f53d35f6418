# Wire parasitics
source $platform_dir/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, since the platform leaves them at zero.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Estimate clock wires on M5 rather than the platform's average of 51 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer

set_routing_layers -signal $signal_layers -clock $clock_layers
