# Clock wire parasitics for estimates

# The branch nets of the clock trees route on Metal4 and Metal5
# (clock_layers.tcl), so the estimates that the tree stage balances on take
# their resistance and capacitance from those two layers (the platform's
# set_layer_rc) in place of the platform's one clock wire figure, which
# averages the lower layers too. Leaf nets stay on the signal layers; they
# are short enough that the difference is a few picoseconds.
set_wire_rc -clock -layers {Metal4 Metal5}
