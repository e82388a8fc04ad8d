# Release 1.3: CTRL.LOCK_HOLD and identifier 0x0DB50101 as a metal-only ECO
#
# The netlist edits of the change, made from the base's spare cells alone
# (doc/specification.rst, sections Clutter lock and Spare cells; the RTL
# patch is eco/rtl.patch). No cell is added, moved, resized or removed: spare
# cells are taken from their ties and connected, and existing pins move
# between nets. Every net that an edit touches is listed in ::eco::touched
# for the route (flow/eco_route.tcl).
#
# Source in an openroad session that has the base's final database loaded.
# The edits find their nets from the registers of the RTL, through the
# netlist's structure, and stop on anything they do not expect.
#
#   ctrl_value[2]  spare flip-flop on ctrl_clk, D = write enable ? write
#                  data[2] : Q (spare mux), reset as ctrl_value[1]
#   read data[2]   OR (read address full & CTRL select & ctrl_value[2])
#   read data[0]   OR (read address full & ID select), the ID select taken
#                  from read data[26]'s D, which is full ? ID select : Q
#   lock_hold_q    spare flip-flop on core_clk, D = ctrl_value[2], reset as
#                  lock_en_q (both resets)
#   ctx_lock_hold  spare flip-flop on the copy clock, D = lock_hold_q, reset
#                  as ctx_lock_en
#   offset enable  the offset's load enable E of u_comp becomes
#                  E & ~(ctx_lock_hold & ~use_init_q); the loads of E that do
#                  not lead to the offset keep the ungated enable
#
# Each new flip-flop takes the clock leaf, scan enable and chain position of
# a nearby register of its own clock: it joins that register's leaf, takes
# its scan input, and feeds it.

namespace eval eco {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  variable touched [dict create]
  variable taken [dict create]
  variable fanout_limit 8
  variable log {}
  # 0 on a placed database, whose clock nets have no tree yet
  variable tree_built 1
}

proc eco::say {text} {
  variable log
  lappend log $text
  puts "eco: $text"
}

proc eco::inst {name} {
  variable block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc eco::iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  return $iterm
}

proc eco::net_of {inst pin} {
  set net [[iterm $inst $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is on no net" }
  return $net
}

proc eco::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc eco::loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return [expr {$count + [llength [$net getBTerms]] * 0}]
}

proc eco::master {inst} {
  return [[$inst getMaster] getName]
}

proc eco::is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [master $inst]]
}

proc eco::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco::touch {net} {
  variable touched
  dict set touched [$net getName] 1
}

# The root of a net through buffers: the first driver that is not a buffer,
# as INSTANCE/PIN, or the port's name
proc eco::root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set drv [driver $net]
    if {$drv eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} { return "port:[[lindex $bterms 0] getName]" }
      return "undriven:[$net getName]"
    }
    set inst [$drv getInst]
    if {![is_buffer $inst]} { return "[$inst getName]/[[$drv getMTerm] getName]" }
    set net [net_of $inst A]
  }
  error "eco: no root for [$net getName]"
}

# Every net of a buffer tree, from its root net
proc eco::tree_nets {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_buffer $inst]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

# A net that carries the same value as NET (NET itself or another net of its
# buffer tree, but not a hold delay's) with room for one more load, nearest
# to POINT
proc eco::tap {net point} {
  variable fanout_limit
  variable tree_built
  set root_net $net
  for {set depth 0} {$depth < 64} {incr depth} {
    set drv [driver $root_net]
    if {$drv eq "" || ![is_buffer [$drv getInst]]} break
    set root_net [net_of [$drv getInst] A]
  }
  set best ""
  set best_distance 0
  foreach candidate [tree_nets $root_net] {
    set drv [driver $candidate]
    # Before the tree, a port's net (scan enable, say) is not buffered yet
    if {$drv eq "" && !$tree_built && [llength [$candidate getBTerms]]} { return $candidate }
    if {[loads $candidate] >= $fanout_limit} continue
    if {$drv eq ""} continue
    if {[string match "sg13g2_dlygate*" [master [$drv getInst]]]} continue
    set d [distance [centre [$drv getInst]] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  if {$best ne ""} { return $best }

  # Every net of the tree is full: a spare buffer takes two loads of the
  # nearest one, and its output has room
  set nearest ""
  foreach candidate [tree_nets $root_net] {
    set drv [driver $candidate]
    if {$drv eq ""} continue
    set d [distance [centre [$drv getInst]] $point]
    if {$nearest eq "" || $d < $best_distance} {
      set nearest $candidate
      set best_distance $d
    }
  }
  if {$nearest eq ""} { error "eco: [$net getName]'s tree has no driven net to split" }
  set buffer [spare buf $point]
  set out [new_net "eco_split_[$buffer getName]"]
  set moved {}
  set pins {}
  foreach iterm [$nearest getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend pins [list [distance [centre [$iterm getInst]] [centre $buffer]] [$iterm getInst] [[$iterm getMTerm] getName]]
  }
  foreach entry [lrange [lsort -integer -index 0 $pins] 0 1] {
    lassign $entry d cell pin
    move $cell $pin $out
    lappend moved "[$cell getName]/$pin"
  }
  move $buffer A $nearest
  move $buffer X $out
  say "[$nearest getName] is full: [$buffer getName] takes [join $moved {, }] onto [$out getName]"
  return $out
}

# Move a pin to a net (or off every net with "")
proc eco::move {inst pin net} {
  set iterm [iterm $inst $pin]
  set inst_keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $keep
    touch $old
  }
  if {$net ne ""} {
    $iterm connect $net
    touch $net
  }
  $inst setDoNotTouch $inst_keep
}

proc eco::new_net {name} {
  variable block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "eco: net $name exists" }
  return $net
}

# Take the nearest unused spare cell of a kind, within REACH um if given;
# its inputs leave the ties
proc eco::spare {kind point {reach ""}} {
  variable block
  variable taken
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_g\\d+_${kind}_\\d+\$" $name]} continue
    if {[dict exists $taken $name]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match "spare_g*_lo_*" [[$iterm getNet] getName]] \
          && ![string match "spare_g*_hi_*" [[$iterm getNet] getName]]} { set used 1 }
    }
    if {$used} continue
    set d [distance [centre $inst] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} { error "eco: no unused spare $kind left" }
  if {$reach ne "" && $best_distance > $reach * $::eco::dbu} { error "eco: no unused spare $kind within $reach um" }
  dict set taken [$best getName] 1
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      move $best [[$iterm getMTerm] getName] ""
    }
  }
  say [format "spare %s for %s, %.1f um from its target" [$best getName] $kind [expr {$best_distance / double($::eco::dbu)}]]
  return $best
}

# A new flip-flop: clock leaf, scan enable and chain place from the
# register of the same clock root nearest to it whose leaf and scan input
# have room. It is spliced in front of that register.
proc eco::join_chain {flop reference} {
  variable block
  variable fanout_limit
  variable tree_built
  set clock_root [root [net_of $reference CLK]]
  set here [centre $flop]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]]} continue
    if {![string match "sg13g2_sdfrbpq_*" [master $inst]]} continue
    set clk [[$inst findITerm CLK] getNet]
    set scd [[$inst findITerm SCD] getNet]
    if {$clk eq "NULL" || $scd eq "NULL"} continue
    if {($tree_built && [loads $clk] >= $fanout_limit) || [loads $scd] >= $fanout_limit} continue
    if {[root $clk] ne $clock_root} continue
    set d [distance [centre $inst] $here]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} { error "eco: no register of $clock_root to join for [$flop getName]" }
  set scd [net_of $best SCD]
  move $flop CLK [net_of $best CLK]
  move $flop SCD $scd
  move $flop SCE [tap [net_of $best SCE] $here]
  set q [[iterm $flop Q] getNet]
  if {$q eq "NULL"} {
    set q [new_net "eco_[$flop getName]_q"]
    move $flop Q $q
  }
  move $best SCD $q
  say [format "%s joins leaf %s and the chain in front of %s (%.1f um, clock root %s)" \
    [$flop getName] [[net_of $best CLK] getName] [$best getName] [expr {$best_distance / double($::eco::dbu)}] $clock_root]
  return $best
}

# A new register: spare flip-flop near POINT with D, reset from a reference
# register's reset net, and its own Q net
proc eco::register {name point d_net reference} {
  set flop [spare dff $point]
  set q [new_net "eco_$name"]
  move $flop Q $q
  move $flop D $d_net
  move $flop RESET_B [tap [net_of $reference RESET_B] [centre $flop]]
  join_chain $flop $reference
  say "register $name is [$flop getName]"
  return $flop
}

proc eco::gate {kind point pins out_name} {
  set cell [spare $kind $point]
  set out ""
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} { set out [[$iterm getMTerm] getName] }
  }
  foreach {pin net} $pins {
    move $cell $pin $net
  }
  set net [new_net $out_name]
  move $cell $out $net
  return $net
}

# The driver cell of a register's D pin, checked against the expected kind
proc eco::d_driver {inst pattern} {
  set drv [driver [net_of $inst D]]
  if {$drv eq "" || ![string match $pattern [master [$drv getInst]]]} {
    error "eco: [$inst getName]/D is not driven by $pattern"
  }
  return [$drv getInst]
}

# Insert an OR term into a register's D: D = D_old | term, where
# term_n = ~term; built as nand2(~D_old, term_n)
proc eco::or_into_d {inst term_n point name} {
  set d_old [net_of $inst D]
  set d_old_n [gate inv $point [list A $d_old] "eco_${name}_dn"]
  set d_new [gate nand2 $point [list A $d_old_n B $term_n] "eco_${name}_d"]
  move $inst D $d_new
  return $d_new
}

# Input nets of the gate that drives NET, by pin
proc eco::inputs_of {inst} {
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $pins
}

# Whether a load pin's gate leads within DEPTH gates to the D of a register
# whose name matches PATTERN
proc eco::leads_to {inst pattern depth} {
  if {[[$inst getMaster] isSequential]} {
    return [string match $pattern [$inst getName]]
  }
  if {$depth == 0} { return 0 }
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    foreach iterm [[$out getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set next [$iterm getInst]
      if {[[$next getMaster] isSequential] && [[$iterm getMTerm] getName] ne "D"} continue
      if {[leads_to $next $pattern [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}

proc eco::apply {} {
  variable block

  # Registers of the RTL that the edits start from
  set ctrl1 [inst {u_regs.ctrl_value\[1\]$_DFFE_PN0P_}]
  set wdata2 [inst {u_regs.write_data\[2\]$_DFFE_PN0P_}]
  set full [inst {u_regs.read_address_full$_DFF_PN0_}]
  set rdata0 [inst {u_regs.s_axil_rdata\[0\]$_DFFE_PN0P_}]
  set rdata2 [inst {u_regs.s_axil_rdata\[2\]$_DFFE_PN0P_}]
  set rdata26 [inst {u_regs.s_axil_rdata\[26\]$_DFFE_PN0P_}]
  set lock_en_q [inst {u_dwell.lock_en_q$_DFF_PN0_}]
  set ctx_lock_en [inst {u_dwell.ctx_lock_en$_DFF_PN0_}]
  set use_init [inst {u_comp.use_init_q$_DFFE_PN0P_}]

  # ctrl_value[1]'s D is o21ai(A1 = ~data, A2 = ~write, B1 = nand2(~write, Q)):
  # its A2 is the CTRL write strobe, active low
  set o21 [d_driver $ctrl1 sg13g2_o21ai_*]
  set nwrite [net_of $o21 A2]
  set b1 [driver [net_of $o21 B1]]
  set b1_in [inputs_of [$b1 getInst]]
  if {[lsort [lmap n [dict values $b1_in] {$n getName}]] ne [lsort [list [$nwrite getName] [[net_of $ctrl1 Q] getName]]]} {
    error "eco: ctrl_value\[1\]'s hold term is not nand2(write strobe, Q)"
  }

  # ctrl_value[2]
  set here [centre $ctrl1]
  set mux [spare mux2 $here]
  set d2 [new_net eco_ctrl_value_2_d]
  set ctrl2 [register ctrl_value_2 [centre $mux] $d2 $ctrl1]
  move $mux X $d2
  move $mux A0 [tap [net_of $wdata2 Q] [centre $mux]]
  move $mux A1 [net_of $ctrl2 Q]
  move $mux S [tap $nwrite [centre $mux]]
  set ctrl2_q [net_of $ctrl2 Q]

  # CTRL select: the partner of ctrl_value[1] in its read term, an a22oi
  # or nand2 in read data[1]'s cone
  set select ""
  foreach iterm [[net_of $ctrl1 Q] getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {![leads_to $cell {u_regs.s_axil_rdata\\\[1\\\]*} 4]} continue
    set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1 A B B A} $pin]
    if {[string match "sg13g2_a22oi_*" [master $cell]] || [string match "sg13g2_nand2_*" [master $cell]]} {
      set select [net_of $cell $partner]
    }
  }
  if {$select eq ""} { error "eco: no CTRL select found in read data\[1\]'s cone" }
  say "CTRL select is [$select getName]"

  # read data[2] |= full & select & ctrl_value[2]
  set point [centre $rdata2]
  set full_q [tap [net_of $full Q] $point]
  set t [gate nand2 $point [list A [tap $select $point] B $ctrl2_q] eco_rdata_2_tn]
  set full_n [gate inv $point [list A $full_q] eco_rdata_full_n]
  set term [gate nor2 $point [list A $t B $full_n] eco_rdata_2_term]
  set term_n [gate inv $point [list A $term] eco_rdata_2_term_n]
  or_into_d $rdata2 $term_n $point rdata_2

  # read data[0] |= full & ID select; read data[26]'s D is full ? ID select : Q
  set point [centre $rdata0]
  set id_n [gate nand2 $point [list A [tap [net_of $full Q] $point] B [net_of $rdata26 D]] eco_rdata_0_id_n]
  or_into_d $rdata0 $id_n $point rdata_0

  # lock_hold_q and ctx_lock_hold
  set hold_q [register lock_hold_q [centre $lock_en_q] $ctrl2_q $lock_en_q]
  set ctx_hold [register ctx_lock_hold [centre $ctx_lock_en] [net_of $hold_q Q] $ctx_lock_en]
  set ctx_hold_q [net_of $ctx_hold Q]

  # Offset enable of u_comp: every doppler_est register's D cone holds the
  # enable E (a nor2) or its inverse (an inverter of E). E gets a gated copy.
  set bit9 [inst {u_comp.doppler_est\[9\]$_DFFE_PN0P_}]
  set d9 [d_driver $bit9 sg13g2_o21ai_*]
  set e_tree [net_of $d9 A2]
  set e_root [root $e_tree]
  lassign [split $e_root /] e_cell e_pin
  set e_driver [inst $e_cell]
  if {![string match "sg13g2_nor2_*" [master $e_driver]]} {
    error "eco: the offset enable's root $e_root is not a nor2"
  }
  set e [net_of $e_driver Y]
  say "offset enable is [$e getName], driven by $e_root"

  # The raw enable moves to a new net; E is driven by the gate
  #   E = a21oi(A1 = ctx_lock_hold, A2 = ~use_init_q, B1 = ~E_raw)
  set point [centre $e_driver]
  set e_raw [new_net eco_offset_enable_raw]
  move $e_driver Y $e_raw
  set e_raw_n [gate inv $point [list A $e_raw] eco_offset_enable_raw_n]
  set use_init_n [gate inv $point [list A [tap [net_of $use_init Q] $point]] eco_use_init_n]
  set aoi [spare aoi21 $point]
  move $aoi A1 $ctx_hold_q
  move $aoi A2 $use_init_n
  move $aoi B1 $e_raw_n
  move $aoi Y $e

  # Loads of E's and ~E's trees that do not lead to the offset keep the
  # ungated enable
  set e_inv ""
  foreach net [tree_nets $e] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[is_buffer $cell]} continue
      if {[string match "sg13g2_inv_*" [master $cell]] && $net eq $e} {
        set e_inv $cell
        continue
      }
      if {[leads_to $cell {u_comp.doppler_est*} 3]} continue
      say "[$cell getName]/[[$iterm getMTerm] getName] on [$net getName] keeps the ungated enable"
      move $cell [[$iterm getMTerm] getName] $e_raw
    }
  }
  if {$e_inv ne ""} {
    set en_inv_net [net_of $e_inv Y]
    foreach net [tree_nets $en_inv_net] {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        if {[is_buffer $cell]} continue
        if {[leads_to $cell {u_comp.doppler_est*} 3]} continue
        say "[$cell getName]/[[$iterm getMTerm] getName] on [$net getName] keeps the ungated inverse enable"
        move $cell [[$iterm getMTerm] getName] $e_raw_n
      }
    }
  }
  say "[dict size $::eco::touched] nets touched"
}

# Hold delay for the ECO's new paths: every register data or scan pin on a
# touched net whose hold slack (worst of the loaded corners, on the session's
# parasitics) is under MARGIN gets spare delay cells or buffers in front of
# it, one at a time, up to LIMIT each. The caller re-estimates parasitics
# through the command in ESTIMATE after each. The cells added are listed in
# ::eco::hold_plan as {instance pin count}, for eco::hold_replay.
namespace eval eco {
  variable hold_plan {}
}

proc eco::hold_delay {inst pin} {
  # A delay cell of a nearby group first, else a buffer
  if {[catch {spare dly [centre $inst] 250} buffer]} {
    set buffer [spare buf [centre $inst]]
  }
  set old [net_of $inst $pin]
  set out [new_net "eco_hold_[$buffer getName]"]
  move $buffer A $old
  move $buffer X $out
  move $inst $pin $out
  return $buffer
}

proc eco::hold_fix {margin limit estimate} {
  variable touched
  variable hold_plan
  set pins {}
  foreach name [dict keys $touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {D SCD}} continue
      lappend pins [list $inst $pin]
    }
  }
  foreach entry [lsort -unique $pins] {
    lassign $entry inst pin
    for {set added 0} {$added <= $limit} {incr added} {
      eval $estimate
      set slack [hold_slack "[$inst getName]/$pin"]
      if {$slack >= $margin} break
      if {$added == $limit} {
        say [format "hold at %s/%s is %.3f ns after %d cells" [$inst getName] $pin $slack $added]
        break
      }
      set buffer [hold_delay $inst $pin]
      say [format "hold at %s/%s was %.3f ns: %s added" [$inst getName] $pin $slack [$buffer getName]]
    }
    if {$added} {
      lappend hold_plan [list [$inst getName] $pin $added]
    }
  }
}

# The hold cells of a plan that eco::hold_fix made in another session, on
# the same edits: the same spares are taken, in the same order
proc eco::hold_replay {plan} {
  foreach entry $plan {
    lassign $entry name pin count
    for {set k 0} {$k < $count} {incr k} {
      set buffer [hold_delay [inst $name] $pin]
      say "hold at $name/$pin: [$buffer getName] added (plan)"
    }
  }
}

# Worst hold slack in ns at a pin over the session's corners (slow, fast)
proc eco::hold_slack {pin_name} {
  set worst 1e9
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -to [get_pins $pin_name] -corner $corner -path_delay min] 0]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}
