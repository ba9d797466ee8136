# The fan-in cones of an ECO's changed registers in the patched netlist, written as a list of cells,
# connections, leaves and sinks that eco.tcl builds into the start database
source $::env(FLOW_SETTINGS)
suppress_message ORD 2056
suppress_message STA 1212

read_lef $settings(TECH_LEF)
read_lef $settings(SC_LEF)
foreach lef $settings(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach file $settings(SLOW_LIB_FILES) {
  read_liberty $file
}
read_verilog $::env(ECO_NETLIST)
link_design bowfin_sfa
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ ""} $name]
}

# The ECO's changed pins, as patterns of instance and pin, and their count
source $::env(CHANGED_PINS)

# Register names of the start database's synthesized netlist, top level only, as OpenROAD prints them
set release_names {}
set channel [open $::env(RELEASE_NETLIST)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s+\w+_ASAP7_75t_\w+\s+\\?(\S+)\s+\($} $line -> name]} {
    dict set release_names $name 1
  }
}
close $channel
if {[dict size $release_names] < 40000} {
  error "read only [dict size $release_names] cells from $::env(RELEASE_NETLIST)"
}

proc sequential {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]
    || [string match DLL* $master] || [[$inst getMaster] isBlock]}]
}

# Cells of the kept wrappers (clock gates, synchronizers, reset stages) have the same names in
# both netlists, so a cone ends at them as at a register.
proc leaf {inst} {
  return [expr {[sequential $inst] || [string first / [plain [$inst getName]]] >= 0}]
}

set sinks {}
set new_registers {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  foreach {pattern pin} $changed_pins {
    if {[string match $pattern $name]} {
      lappend sinks [$inst findITerm $pin]
    }
  }
  if {[string match DFF* [[$inst getMaster] getName]] && [string first / $name] < 0
      && ![dict exists $release_names $name]} {
    lappend new_registers $inst
    lappend sinks [$inst findITerm D]
  }
}
if {[llength $sinks] != $expected_pins + [llength $new_registers]} {
  error "[llength $sinks] changed pins, expected $expected_pins and one for each of [llength $new_registers] new registers"
}

# Cones, back from each sink to leaves
set cells {}
set leaves {}
set work {}
foreach sink $sinks {
  lappend work [$sink getNet]
}
while {[llength $work] > 0} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      error "[$net getName] has no driver"
    }
    dict set leaves [$net getName] [list port [[lindex $ports 0] getName]]
    continue
  }
  set inst [$driver getInst]
  if {[leaf $inst]} {
    dict set leaves [$net getName] [list inst [plain [$inst getName]] [[$driver getMTerm] getName]]
    continue
  }
  if {[dict exists $cells [$inst getName]]} {
    continue
  }
  dict set cells [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend work [$iterm getNet]
    }
  }
}

# Written as Tcl commands: register, cell, pin, leaf, sink
set channel [open $::env(CONE_FILE) w]
puts $channel "# Cones from $::env(ECO_NETLIST), written by eco/scripts/cones.tcl"
foreach inst $new_registers {
  set clock [[$inst findITerm CLK] getNet]
  puts $channel [list register [plain [$inst getName]] [[$inst getMaster] getName] [$clock getName]]
}
dict for {name inst} $cells {
  puts $channel [list cell [plain $name] [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      puts $channel [list pin [plain $name] [[$iterm getMTerm] getName] [$net getName]]
    }
  }
}
dict for {net source} $leaves {
  puts $channel [list leaf $net {*}$source]
}
foreach sink $sinks {
  puts $channel [list sink [plain [[$sink getInst] getName]] [[$sink getMTerm] getName] [[$sink getNet] getName]]
}
close $channel
puts "cones: [llength $sinks] changed pins, [llength $new_registers] new registers, [dict size $cells] cells, [dict size $leaves] leaf nets"
