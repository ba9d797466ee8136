# Forwarded clock trim on the routed design, then the final database, netlist and parasitics

# Each lane's clock path is centred in its data window at the slow corner from extracted
# parasitics, by choosing LVT or SLVT for each cell between the lane leaf and the fwd_clk pin.
# The forwarded clock stage leaves both flavors on that path, so the trim can move either way.
# The flavors share one layout, so the routing stays as it is. One corner only: with two loaded,
# the forwarded clocks' latency mixes them.
source [file join [file dirname [info script]] load.tcl]
read_slow_corner
read_db $build/6_1_fill.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_spef $build/6_1_fill.spef

set block [ord::get_db_block]

proc lane_port_names {lane} {
  set names [list "lane_valid\[$lane\]" "lane_sfm\[$lane\]"]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "lane_data\[[expr {32 * $lane + $bit}]\]"
  }
  return $names
}

proc lane_ports {lane} {
  return [get_ports [lane_port_names $lane]]
}

# A cell swap leaves the generated clocks' source latency as it was, so every delay is computed
# again before the slacks are read.
proc lane_slacks {lane} {
  sta::delays_invalid
  set ports [lane_ports $lane]
  set setup [[lindex [find_timing_paths -to $ports -path_delay max] 0] slack]
  set hold [[lindex [find_timing_paths -to $ports -path_delay min] 0] slack]
  return [list [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}

# Cells from the forwarded clock buffer to the pin, walking back from the port
proc clock_path_cells {lane} {
  global block
  set cells {}
  set net [[$block findBTerm "fwd_clk\[$lane\]"] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "fwd_clk\[$lane\] path ends without its forwarded clock buffer"
    }
    set cells [linsert $cells 0 $driver]
    if {[string match "*u_forward/u_buf" [$driver getName]]} {
      return $cells
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Through the timer's own edit, so that delays are recomputed
proc flavor {inst slvt} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_S?L$} $name [expr {$slvt ? "_ASAP7_75t_SL" : "_ASAP7_75t_L"}] name
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$name] 0]
}

# The data side gives two more choices: the lane's 34 inverters after the register outputs, and its
# 34 data port buffers, each group in one flavor.
proc data_path_groups {lane} {
  global block
  set inverters {}
  set buffers {}
  foreach name [lane_port_names $lane] {
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
        lappend buffers $buffer
        set inverter_net [[$buffer findITerm A] getNet]
        foreach driver [$inverter_net getITerms] {
          if {[$driver isOutputSignal] && [string match INV* [[[$driver getInst] getMaster] getName]]} {
            lappend inverters [$driver getInst]
          }
        }
      }
    }
  }
  return [list $inverters $buffers]
}

# Each flavor choice moves the lane by a few picoseconds and the moves add up, so one flip a choice
# gives the effect of every combination.
proc is_slvt {inst} {
  return [string match *_SL [[$inst getMaster] getName]]
}

proc flip {group} {
  foreach inst $group {
    flavor $inst [expr {![is_slvt $inst]}]
  }
}

# The forwarded clocks must reach their pins within 350 ps of the core_clk port buffer's input. A
# choice that centres a lane but takes its clock past the cap is not taken, and a lane that no
# choice brings under it takes its earliest clock. The cap keeps 4 ps for the sign-off extraction.
proc forwarded_arrival {lane} {
  sta::delays_invalid
  set pin [sta::find_pin [format {fwd_clk[%d]} $lane]]
  set zero [get_pins core_clk_port_buffer/A]
  return [expr {([get_property $pin arrival_max_rise] - [get_property $zero arrival_max_rise])}]
}
set forwarded_cap 346.0

for {set lane 0} {$lane < 8} {incr lane} {
  set groups {}
  foreach inst [clock_path_cells $lane] {
    lappend groups [list $inst]
  }
  foreach group [data_path_groups $lane] {
    if {[llength $group] > 0} {
      lappend groups $group
    }
  }
  lassign [lane_slacks $lane] setup hold
  set forwarded [forwarded_arrival $lane]
  puts [format "lane %d before: setup %.1f ps, hold %.1f ps, forwarded clock %.1f ps, %d choices" $lane \
    $setup $hold $forwarded [llength $groups]]

  set setup_moves {}
  set hold_moves {}
  set forwarded_moves {}
  foreach group $groups {
    flip $group
    lassign [lane_slacks $lane] flipped_setup flipped_hold
    set flipped_forwarded [forwarded_arrival $lane]
    flip $group
    lappend setup_moves [expr {$flipped_setup - $setup}]
    lappend hold_moves [expr {$flipped_hold - $hold}]
    lappend forwarded_moves [expr {$flipped_forwarded - $forwarded}]
  }

  set best_choice ""
  set best_score -1e9
  set earliest_choice 0
  set earliest $forwarded
  for {set choice 0} {$choice < (1 << [llength $groups])} {incr choice} {
    set predicted_setup $setup
    set predicted_hold $hold
    set predicted_forwarded $forwarded
    for {set bit 0} {$bit < [llength $groups]} {incr bit} {
      if {($choice >> $bit) & 1} {
        set predicted_setup [expr {$predicted_setup + [lindex $setup_moves $bit]}]
        set predicted_hold [expr {$predicted_hold + [lindex $hold_moves $bit]}]
        set predicted_forwarded [expr {$predicted_forwarded + [lindex $forwarded_moves $bit]}]
      }
    }
    if {$predicted_forwarded < $earliest} {
      set earliest $predicted_forwarded
      set earliest_choice $choice
    }
    if {$predicted_forwarded <= $forwarded_cap && min($predicted_setup, $predicted_hold) > $best_score} {
      set best_score [expr {min($predicted_setup, $predicted_hold)}]
      set best_choice $choice
    }
  }
  if {$best_choice eq ""} {
    set best_choice $earliest_choice
  }
  set bit 0
  foreach group $groups {
    if {($best_choice >> $bit) & 1} {
      flip $group
    }
    incr bit
  }
  lassign [lane_slacks $lane] setup hold
  puts [format "lane %d after: setup %.1f ps, hold %.1f ps (predicted %.1f), forwarded clock %.1f ps" \
    $lane $setup $hold $best_score [forwarded_arrival $lane]]
}

set final $build/final
file mkdir $final
write_db $final/bowfin_sfa.odb
write_def $final/bowfin_sfa.def
write_verilog $final/bowfin_sfa.v
file copy -force $build/6_1_fill.spef $final/bowfin_sfa.spef
