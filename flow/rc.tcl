source $platform_dir/setRC.tcl

# M8 and M9 carry no resistance in the platform's tables, which stops the
# grid analysis. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wires are estimated on M5 rather than by the platform's mean, which
# is far more resistive than the layer the tree will use.
set_wire_rc -clock -layer M5
