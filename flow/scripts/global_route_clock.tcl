# Clock-pin slew and register arrivals at one corner from global-route parasitics, for judging a
# change before detailed routing

source [file join [file dirname [info script]] load.tcl]
set corner $::env(REPORT_CORNER)
switch $corner {
  SS {
    set libraries $settings(SLOW_LIB_FILES)
  }
  FF {
    set libraries $settings(FAST_LIB_FILES)
  }
  TT {
    set libraries {}
    foreach file $settings(SLOW_LIB_FILES) {
      lappend libraries [string map {_SS_ _TT_} $file]
    }
  }
}
foreach file $libraries {
  read_liberty $file
}
read_db $build/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_parasitics

# The database keeps no routes, so they are made again as the stage made them
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing

set out [open $::env(REPORT_FILE) w]
proc line {text} {
  global out
  puts $text
  puts $out $text
}

# Slew at every clock input pin
set block [ord::get_db_block]
set slews {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew ne ""} {
      lappend slews [list $slew [get_full_name $pin]]
    }
  }
}
if {[llength $slews] == 0} {
  error "no clock pins with a slew"
}
set slews [lsort -real -decreasing -index 0 $slews]
foreach entry [lrange $slews 0 9] {
  line [format "  slew %6.1f ps  %s" {*}$entry]
}
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > 60.0} {
    incr over
  }
}
line [format "FIGURE clock_slew_%s_ps %.1f" $corner [lindex $slews 0 0]]
line [format "FIGURE clock_pins_over_60_ps_%s %d" $corner $over]

# Arrivals at the core_clk registers, from the input of the port buffer
set zero [get_property [get_pins core_clk_port_buffer/A] arrival_max_rise]
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lappend arrivals [list [expr {[get_property $pin arrival_max_rise] - $zero}] [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
line [format "  earliest %6.1f ps  %s" {*}[lindex $arrivals 0]]
line [format "  latest   %6.1f ps  %s" {*}[lindex $arrivals end]]
line [format "FIGURE register_spread_%s_ps %.1f" $corner \
  [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
for {set lane 0} {$lane < 8} {incr lane} {
  line [format "  fwd_clk\[%d\] %6.1f ps" $lane \
    [expr {[get_property [sta::find_pin [format {fwd_clk[%d]} $lane]] arrival_max_rise] - $zero}]]
}
close $out
