# Pin sides by interface

source $::env(FLOORPLAN_VALUES)

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# Input stream on the west edge at mid-height
lassign $::floorplan(pins,west_stream) low high
set_io_pin_constraint -region left:$low-$high \
  -pin_names [port_names {s_axis_*}]

# Map stream on the east edge opposite the map column's gap
lassign $::floorplan(pins,east_stream) low high
set_io_pin_constraint -region right:$low-$high \
  -pin_names [port_names {m_axis_*}]

# Memory test west of the middle of the south edge
lassign $::floorplan(pins,south_bist) low high
set_io_pin_constraint -region bottom:$low-$high \
  -pin_names [port_names {bist_*}]

# Scan and resets next to the clocks
lassign $::floorplan(pins,south_test) low high
set_io_pin_constraint -region bottom:$low-$high \
  -pin_names [port_names {test_mode scan_en scan_in* scan_out* core_rst_n ctrl_rst_n}]

# Clocks at the middle of the south edge
set middle $::floorplan(pins,south_clock)
set_io_pin_constraint -region bottom:[expr {$middle - 4}]-[expr {$middle + 4}] \
  -pin_names [port_names {core_clk ctrl_clk}]

# Control registers and interrupt east of the middle
lassign $::floorplan(pins,south_control) low high
set_io_pin_constraint -region bottom:$low-$high \
  -pin_names [port_names {s_axil_* irq}]
