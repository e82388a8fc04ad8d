# Blend loop cells

# Return the cells of a list that lie on a path of the blend_loop group
proc ::blend_loop_members {names} {
  if {![llength $names]} {
    return {}
  }
  set listed [dict create]
  set pins {}
  foreach name $names {
    dict set listed $name 1
    lappend pins [get_pins $name/A]
  }
  set members [dict create]
  set paths [find_timing_paths -through $pins -path_group blend_loop -path_delay min_max \
    -group_path_count 10000 -endpoint_path_count 100]
  foreach path_end $paths {
    foreach point [get_property $path_end points] {
      set name [get_full_name [[get_property $point pin] instance]]
      if {[dict exists $listed $name]} {
        dict set members $name 1
      }
    }
  }
  return [dict keys $members]
}

# Return the kind of endpoint that a repair buffer serves
proc ::repair_buffer_kind {name {depth 0}} {
  set kinds {}
  set net [[[ord::get_db_block] findInst $name] findITerm X]
  foreach iterm [[$net getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend kinds macro
    } elseif {$pin eq "SCD"} {
      lappend kinds scan
    } elseif {$pin eq "D"} {
      lappend kinds data
    } elseif {$depth < 50 && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}} {
      lappend kinds {*}[::repair_buffer_kind [$inst getName] [expr {$depth + 1}]]
    } else {
      lappend kinds other
    }
  }
  foreach bterm [[$net getNet] getBTerms] {
    lappend kinds port
  }
  return [lsort -unique $kinds]
}
