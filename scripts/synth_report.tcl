# Synthesis cell count and area

set results build/flow/results/ihp-sg13g2/dbs/base
set reports build/flow/reports/ihp-sg13g2/dbs/base
source flow/scan_cells.tcl
read_db $results/1_synth.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort cells into kinds
array set count {logic 0 buffer 0 tie 0 flop 0 clock_gate 0 macro 0}
array set area {logic 0.0 buffer 0.0 tie 0.0 flop 0.0 clock_gate 0.0 macro 0.0}
set scan_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_buf_* $name]} {
    set kind buffer
  } elseif {[string match sg13g2_tie* $name]} {
    set kind tie
  } elseif {[dict exists $::scan_twin $name]} {
    set kind flop
    set twin [$db findMaster [dict get $::scan_twin $name]]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_extra [expr {$scan_extra + $twin_area - $cell_area}]
  } elseif {[string match sg13g2_*lgcp* $name]} {
    set kind clock_gate
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + $cell_area}]
}

# Report without buffers and ties
set logic_cells [expr {$count(logic) + $count(flop) + $count(clock_gate)}]
set logic_area [expr {$area(logic) + $area(flop) + $area(clock_gate)}]
set cell_area [expr {$logic_area + $area(tie)}]
set scan_area [expr {$cell_area + $scan_extra}]
puts [format "synthesis: %d logic cells (%d flip-flops, %d clock gates), %d buffers, %d ties, %d macros" \
  $logic_cells $count(flop) $count(clock_gate) $count(buffer) $count(tie) $count(macro)]
puts [format "synthesis: logic area %.0f um2, with ties %.0f um2, after scan replacement %.0f um2, buffers %.0f um2, macros %.0f um2" \
  $logic_area $cell_area $scan_area $area(buffer) $area(macro)]

# Record for the floorplan
set figures [list logic_cells $logic_cells flops $count(flop) clock_gates $count(clock_gate) \
  buffers $count(buffer) ties $count(tie) macros $count(macro) \
  logic_area_um2 $logic_area cell_area_um2 $cell_area scan_cell_area_um2 $scan_area \
  buffer_area_um2 $area(buffer) macro_area_um2 $area(macro)]
set fields {}
foreach {key value} $figures {
  lappend fields [format {"%s": %s} $key $value]
}
set out [open $reports/synth_area.json w]
puts $out "\{[join $fields {, }]\}"
close $out
