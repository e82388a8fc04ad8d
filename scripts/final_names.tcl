# Instance names that clash with nets

# A written netlist cannot hold a cell and a net of the same name, so the
# netlist readers of sign-off stop on it. Rename every such cell in the final
# database and write the netlist again. A clean database passes through
# unchanged.
set results [expr {[info exists ::env(FINAL_RESULTS)] ? $::env(FINAL_RESULTS) : "build/flow/results/ihp-sg13g2/dbs/base"}]
read_db $results/6_final.odb
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    set new_name "${name}_cell"
    $inst rename $new_name
    puts "final_names: renamed $name to $new_name"
    incr renamed
  }
}
puts "final_names: $renamed cells renamed"

write_db $results/6_final.odb
write_verilog $results/6_final.v
