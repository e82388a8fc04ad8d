# Port slack of the views in a wrapper

source scripts/handoff_setup.tcl
set corner $::env(HANDOFF_CORNER)
set library [expr {[info exists ::env(HANDOFF_MODEL)] ? $::env(HANDOFF_MODEL) : "$views/dbs_$corner.lib"}]
set abstract [expr {[info exists ::env(HANDOFF_ABSTRACT)] ? $::env(HANDOFF_ABSTRACT) : "$views/dbs.lef"}]
set readback [expr {[info exists ::env(HANDOFF_READBACK)] ? $::env(HANDOFF_READBACK) : "$views/readback"}]
set block_table $readback/block_$corner.tsv
foreach path [list $library $abstract $block_table] {
  require_file $path
}
puts "handoff model slack: $abstract and $library at $corner"

# Read the block as a macro
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $abstract
read_liberty $platform/lib/sg13g2_stdcell_[lindex [dict get $corner_suffix $corner] 0].lib
read_liberty $library

# Write a wrapper that connects every signal pin to a port of its name
set master [[ord::get_db] findMaster dbs]
if {$master eq "NULL"} {
  puts "handoff model slack: FAIL, $abstract has no macro dbs"
  exit 1
}
set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base [list $bit $direction]
  } else {
    dict lappend buses $name [list "" $direction]
  }
}
set declarations {}
set connections {}
foreach base [lsort [dict keys $buses]] {
  set bits [lsort -integer -index 0 [lsearch -all -inline -not -exact -index 0 [dict get $buses $base] ""]]
  set direction [lindex [dict get $buses $base] 0 1]
  if {[llength $bits]} {
    lappend declarations "  $direction \[[lindex $bits end 0]:[lindex $bits 0 0]\] $base;"
  } else {
    lappend declarations "  $direction $base;"
  }
  lappend connections "    .$base\($base\)"
}
set wrapper $readback/dbs_wrapper_$corner.v
set handle [open $wrapper w]
puts $handle "module dbs_wrapper ([join [lsort [dict keys $buses]] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  dbs u_dbs (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design dbs_wrapper
puts "handoff model slack: linked $wrapper with [dict size $buses] ports"

# Read the block's functional constraints
# The blend loop group names registers inside the block, which the model
# hides, so its lines are left out.
set handle [open constraints/func.sdc]
set kept {}
set dropped 0
foreach line [split [read $handle] \n] {
  if {[string match {*\[get_cells *} $line] || [string match group_path* $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
close $handle
if {$dropped != 3} {
  puts "handoff model slack: FAIL, expected the three blend loop lines in constraints/func.sdc, found $dropped"
  exit 1
}
set wrapper_sdc $readback/wrapper_func_$corner.sdc
set handle [open $wrapper_sdc w]
puts $handle [join $kept \n]
close $handle
set ::clock_tree_built 1
read_sdc $wrapper_sdc

# Read the reference arrivals of the flat block
set reference [dict create]
set handle [open $block_table]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq "clock"} {
    lassign $line - clock early late
    dict set reference $clock [dict create min $early max $late]
    puts "handoff model slack: $clock budgets count from $early ns early and $late ns late"
  }
}
close $handle

# Move every port budget to the reference arrival
# In the block the budgets count from a register's clock arrival. The
# wrapper has no register, so the outside registers are clocked as late as
# that register was in the flat block.
set resolved $readback/wrapper_resolved_$corner.sdc
write_sdc -digits 6 $resolved
set handle [open $resolved]
set budgets {}
foreach line [split [read $handle] \n] {
  if {![regexp {^set_(input|output)_delay\s+(\S+)\s+(.*)$} $line -> kind value rest]} continue
  if {![regexp {\-clock \[get_clocks \{(\w+)\}\].*(\[get_ports \{[^\}]+\}\])$} $rest -> clock ports] || ![dict exists $reference $clock]} {
    puts "handoff model slack: FAIL, unparsed budget '$line'"
    exit 1
  }
  set side [expr {[string match "* -max *" " $rest "] ? "max" : [string match "* -min *" " $rest "] ? "min" : ""}]
  if {$side eq ""} {
    puts "handoff model slack: FAIL, budget without -min or -max '$line'"
    exit 1
  }
  # The block's budgets count from the late arrival for setup and from the
  # early one for hold, at inputs and outputs alike.
  set shift [dict get $reference $clock $side]
  if {$kind eq "output"} {
    set shift [expr {-$shift}]
  }
  lappend budgets [list $kind $clock $ports "set_${kind}_delay [expr {$value + $shift}] $rest"]
}
close $handle

# Replace the budgets
# A delay added on top of an equal one keeps the larger maximum and the
# smaller minimum, so the old ones are unset first.
foreach budget $budgets {
  lassign $budget kind clock ports
  eval "unset_${kind}_delay -clock [list [get_clocks $clock]] $ports"
}
foreach budget $budgets {
  eval [lindex $budget 3]
}
set moved [llength $budgets]
puts "handoff model slack: moved $moved port budgets"

# Write the worst setup and hold slack at every port
set lines [port_slack_lines]
set table $readback/model_$corner.tsv
set handle [open $table w]
puts $handle "# Port slack of dbs from its views at $corner, func mode"
puts $handle [join $lines \n]
close $handle
puts "handoff model slack: wrote $table"
