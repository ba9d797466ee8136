# Clock arrivals, port register spread and lane windows at one corner

# One corner a session, because the forwarded clocks' latency mixes corners when both are loaded
source [file join [file dirname [info script]] load.tcl]
set corner $::env(REPORT_CORNER)
foreach file $settings([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_parasitics
set_wire_rc -clock -layer M5
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
report_worst_slack -max

set out [open $::env(REPORT_FILE) w]
proc line {text} {
  global out
  puts $text
  puts $out $text
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# At an output port, the arrival at its driver's output, a few microns from the pin
proc port_arrival {name} {
  global block
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  error "$name has no driver"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Register and SRAM clock pins of each tree
set block [ord::get_db_block]
set core_sinks {}
set ahb_sinks {}
set sram_pins {}
set clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    # Keyed by the timer's name, which has no escapes
    set pin [get_pins "[$inst getName]/CLK"]
    set name [string map {\\ ""} [$inst getName]]
    dict set clock_pins $name $pin
    switch -glob -- [clock_source [[$inst findITerm CLK] getNet]] {
      u_core_clock_mux/* { dict set core_sinks $name [arrival $pin] }
      u_ahb_clock_mux/* { dict set ahb_sinks $name [arrival $pin] }
    }
  } elseif {[[$inst getMaster] isBlock]} {
    foreach name {wclk rclk} {
      dict set sram_pins "[$inst getName]/$name" [arrival [get_pins "[$inst getName]/$name"]]
    }
  }
}

line "corner $corner"
foreach {tree sinks} [list core_clk $core_sinks hclk $ahb_sinks] {
  set values [dict values $sinks]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  line [format "%-8s %5d registers, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $tree [llength $values] $low $high [mean $values] [expr {$high - $low}]]
}
set core_mean [mean [dict values $core_sinks]]

# Forwarded clocks at their pins, against the lane's own registers
line "lane  fwd_clk pin (ps)  lane registers (ps)"
for {set lane 0} {$lane < 8} {incr lane} {
  set registers {}
  dict for {name value} $core_sinks {
    if {[string match "g_beam?$lane?.u_lane.*" $name]} {
      lappend registers $value
    }
  }
  line [format "%4d  %16.1f  %.1f to %.1f" $lane [port_arrival "fwd_clk\[$lane\]"] \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
}

# SRAM clock pins against the mean of their own queue's registers
line "SRAM clock pin                             arrival (ps)  against queue registers (ps)"
dict for {pin value} $sram_pins {
  regexp {^(.*u_queue)} [string map {\\ ""} $pin] -> queue
  set registers {}
  dict for {name register} $core_sinks {
    if {[string first $queue $name] == 0} {
      lappend registers $register
    }
  }
  line [format "%-42s %12.1f  %+8.1f" $pin $value [expr {$value - [mean $registers]}]]
}

# Port registers on the west and south edges, against the mean arrival of all core_clk registers
set worst 0.0
set count 0
set ports [get_ports {in_data[*] in_valid[*] in_sof[*] desc_length[*] desc_dummy[*] desc_valid[*] anchor}]
set port_registers {}
foreach path_end [find_timing_paths -from $ports -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
  dict set port_registers [file dirname [get_full_name [$path_end pin]]] 1
}
foreach path_end [find_timing_paths -to [get_ports {in_ready[*] desc_ready[*]}] -path_delay max \
    -group_path_count 100 -endpoint_path_count 1] {
  # The path's pins run from the endpoint back to the clock port, so the launching register is the
  # first register met.
  foreach pin [[$path_end path] pins] {
    set cell [file dirname [get_full_name $pin]]
    if {[dict exists $core_sinks $cell]} {
      dict set port_registers $cell 1
      break
    }
  }
}
dict for {name unused} $port_registers {
  if {[dict exists $core_sinks $name]} {
    set offset [expr {[dict get $core_sinks $name] - $core_mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
    incr count
  }
}
line [format "port registers %d, worst offset from the mean %+.1f ps" $count $worst]

# Lane windows: each pin's data against its own forwarded clock, as the constraints check them
# The window is 35 ps less the 5 ps uncertainty on each side, so the latest data stand at 30 ps
# less the setup slack after the clock edge, and the earliest at 30 ps less the hold slack before it,
# with OCV and the common clock path taken as the timer takes them.
line "lane  setup slack (ps)  hold slack (ps)  latest data (ps)  earliest data (ps)"
for {set lane 0} {$lane < 8} {incr lane} {
  set names [list "lane_valid\[$lane\]" "lane_sfm\[$lane\]"]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "lane_data\[[expr {32 * $lane + $bit}]\]"
  }
  set setup 1e9
  set hold 1e9
  foreach name $names {
    # A path end lives only until the next search, so each is read at once
    set path_end [lindex [find_timing_paths -to [get_ports $name] -path_delay max] 0]
    set setup [expr {min($setup, [$path_end slack] * 1e12)}]
    set path_end [lindex [find_timing_paths -to [get_ports $name] -path_delay min] 0]
    set hold [expr {min($hold, [$path_end slack] * 1e12)}]
  }
  line [format "%4d  %16.1f  %15.1f  %+16.1f  %+18.1f" $lane $setup $hold [expr {30.0 - $setup}] \
    [expr {$hold - 30.0}]]
}

# Clock pin slew, highest of each tree
set slew 0.0
set slew_pin ""
dict for {name value} [dict merge $core_sinks $ahb_sinks] {
  set pin_slew [get_property [dict get $clock_pins $name] slew_max]
  if {$pin_slew > $slew} {
    set slew $pin_slew
    set slew_pin $name
  }
}
line [format "highest register clock pin slew %.1f ps at %s" $slew $slew_pin]
close $out
