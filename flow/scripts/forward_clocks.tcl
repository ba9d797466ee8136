# Forwarded clock delay, matched to each lane's data at the slow corner

# One corner only: with two loaded, the forwarded clocks' latency mixes them and the lane windows
# read wrong.
source [file join [file dirname [info script]] load.tcl]
read_slow_corner
read_db $build/4_1_cts.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_wire_parasitics
set_wire_rc -clock -layer M5
set_flow_dont_use

set block [ord::get_db_block]
set delay_cell BUFx2_ASAP7_75t_SL

proc lane_ports {lane} {
  set names [list "lane_valid\[$lane\]" "lane_sfm\[$lane\]"]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "lane_data\[[expr {32 * $lane + $bit}]\]"
  }
  return [get_ports $names]
}

# Worst setup and hold slack of a lane's pins against its forwarded clock. A later clock adds to
# the first and takes from the second.
proc lane_slacks {lane} {
  set setup [[lindex [find_timing_paths -to [lane_ports $lane] -path_delay max] 0] slack]
  set hold [[lindex [find_timing_paths -to [lane_ports $lane] -path_delay min] 0] slack]
  return [list [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}

# The delay cells go between the lane's clock buffer and its port buffer, beside the port buffer.
proc port_buffer_input {lane} {
  global block
  set net [[$block findBTerm "fwd_clk\[$lane\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "fwd_clk\[$lane\] has no port buffer"
}

# The data side of each lane's window runs on SLVT from the shared leaf to the pins: the registers,
# the inverters after their QN and the port buffers. Shorter delays leave less on-chip variation on
# the unshared paths, so the window narrows. The clock side gets SLVT delay cells between an LVT
# forwarded clock buffer and an LVT port buffer, so that the final trim can move it either way.
proc to_slvt {inst} {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL fast_name]} {
    $inst swapMaster [[ord::get_db] findMaster $fast_name]
  }
}

proc output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $inst} {
          lappend loads [$load getInst]
        }
      }
    }
  }
  return $loads
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^g_beam\\?\[\d\\?\]\.u_lane\.} [$inst getName]] || [string match *u_forward/* [$inst getName]]} {
    continue
  }
  to_slvt $inst
  incr swapped
  # QN's inverter and the port buffer behind it; the scan chain's next register stays as it is
  foreach load [output_loads $inst] {
    if {[string match INV* [[$load getMaster] getName]] || [string match BUF* [[$load getMaster] getName]]} {
      to_slvt $load
      incr swapped
      foreach next [output_loads $load] {
        if {[string match BUF* [[$next getMaster] getName]]} {
          to_slvt $next
          incr swapped
        }
      }
    }
  }
}
puts "$swapped lane cells on SLVT"

# A delay cell goes in while the two sides differ by more than one cell's delay, which is taken
# from the last cell put in (about 10 ps at the start).
estimate_parasitics -placement
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [lane_slacks $lane] setup hold
  puts [format "lane %d before: setup %.1f ps, hold %.1f ps" $lane $setup $hold]
  set step 10.0
  set added 0
  while {$hold - $setup > $step && $added < 12} {
    set input [port_buffer_input $lane]
    lassign [[$input getInst] getLocation] x y
    insert_buffer -buffer_cell $delay_cell -net [get_nets [[$input getNet] getName]] \
      -buffer_name "fwd_delay_${lane}_$added" -location [list [microns $x] [microns $y]]
    estimate_parasitics -placement
    lassign [lane_slacks $lane] new_setup new_hold
    set step [expr {max(4.0, $new_setup - $setup)}]
    set setup $new_setup
    set hold $new_hold
    incr added
  }
  puts [format "lane %d after %d delay cells: setup %.1f ps, hold %.1f ps" $lane $added $setup $hold]
}

detailed_placement
check_placement -verbose
write_db $build/4_2_forward.odb
