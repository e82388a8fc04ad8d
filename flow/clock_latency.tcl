# Clock latency measures

source /opt/signoff/sdc.tcl

namespace eval ::clock_latency {}

# Return the mean latency in ns of a clock's registers at one corner
# Macros are left out. With names, only the registers of those instances count.
# The database escapes the brackets of a name (dout_q\[3\]) and the timer does
# not (dout_q[3]), so both sides are compared without the backslashes.
proc ::clock_latency::register_mean {clock corner {instances {}}} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    return 0.0
  }
  set wanted [dict create]
  foreach name [dict keys $instances] {
    dict set wanted [string map {\\ {}} $name] 1
  }
  set total 0.0
  set count 0
  dict for {pin corners} [dict get $all $clock] {
    if {[dict size $wanted] && ![dict exists $wanted [string map {\\ {}} [get_full_name [$pin instance]]]]} continue
    if {![dict exists $corners $corner]} continue
    set total [expr {$total + [dict get $corners $corner]}]
    incr count
  }
  return [expr {$count ? 1e9 * $total / $count : 0.0}]
}

# Return the rising latency in ns at one pin
proc ::clock_latency::pin {name clock corner} {
  set pin [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock $corner]} {
    return 0.0
  }
  return [expr {1e9 * [dict get $times $clock $corner]}]
}

# Return the earliest, mean and latest latency in ns over pins
proc ::clock_latency::pins {names clock corner} {
  set values {}
  foreach name $names {
    lappend values [::clock_latency::pin $name $clock $corner]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Return the registers of one clock that exchange data with another clock
proc ::clock_latency::crossing_registers {clock other} {
  set found [dict create]
  foreach {from to side} [list $clock $other startpoint $other $clock endpoint] {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach path_end $paths {
      set pin [get_property $path_end $side]
      if {[get_property $pin is_port]} continue
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  return $found
}
