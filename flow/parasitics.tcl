# Wire estimates and routing layers

source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

set_routing_layers -signal $signal_layers -clock $clock_layers
