# LIBRARIES AND LAYOUT
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)

set layout $::env(CLOCK_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
  }
  read_def $layout
}

# CLOCK-PATH SLEW LIMITS
# The limits are caught as the constraints set them, since the timer has no
# query for them afterwards.
set clock_slew_limits {}
rename set_max_transition clock_report_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  if {[lsearch -exact $args -clock_path] >= 0} {
    set words [lsearch -all -inline -not -regexp $args {^-}]
    set value [lindex $words 0]
    foreach clock [get_clocks [concat {*}[lrange $words 1 end]]] {
      dict set clock_slew_limits [get_name $clock] $value
    }
  }
  uplevel 1 [list clock_report_set_max_transition {*}$args]
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
set ::RSU_MODE $::env(RSU_MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  set parasitics $spef
} else {
  source $::env(RC_TCL)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# SINKS
# Register clock pins, clock gate inputs and macro clock pins reached by the
# clock's rising edge. A sink reached only by the falling edge is listed as
# inverted and still counted.
set clock $::env(CLOCK_NAME)
set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(MACRO)"] \
  -filter "name == rclk || name == wclk"]
set candidates $macro_pins
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] ne $::env(MACRO)} {
    lappend candidates $pin
  }
}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend candidates [get_pins -of_objects $gate -filter "name == CLK"]
}

set sinks {}
set inverted 0
foreach pin $candidates {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found [regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]
  if {!$found} {
    set found [regexp "\\($clock \\^\\) r ---:--- f (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]
    if {$found} {
      incr inverted
    }
  }
  if {!$found} {
    continue
  }
  set master [get_property [get_property $pin instance] ref_name]
  if {$master eq $::env(MACRO)} {
    set kind macro
  } elseif {[string match ICG* $master]} {
    set kind gate
  } else {
    set kind flop
  }
  lappend sinks [list [get_full_name $pin] $kind $early $late]
}


# RESULTS
set out [open $::env(CLOCK_OUT) w]
puts $out "mode $::env(RSU_MODE)"
puts $out "corner $::env(CORNER)"
puts $out "layout $layout"
puts $out "parasitics $parasitics"
puts $out "macro_pins [llength $macro_pins]"
puts $out "inverted $inverted"
foreach sink $sinks {
  puts $out "sink [join $sink]"
}

# CLOCK TREE SLEW
# The tree is walked from each limited clock's port through buffers, inverters
# and clock gates down to the register and macro clock pins, and every pin met
# on the way is read.
proc clock_tree_pins {port} {
  set pins {}
  set seen {}
  set frontier [get_nets -of_objects [get_ports $port]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -of_objects $net] {
      lappend pins $pin
      if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
        continue
      }
      set cell [get_property $pin instance]
      if {[get_property $cell ref_name] eq $::env(MACRO)} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {[llength $next]} {
          lappend pins $output
          lappend frontier $next
        }
      }
    }
  }
  return [lsort -unique $pins]
}

if {[dict size $clock_slew_limits] == 0} {
  puts $out "slew_limit none"
} else {
  dict for {name limit} $clock_slew_limits {
    puts $out "slew_limit $name $limit"
    set sources [get_property [get_clocks $name] sources]
    foreach source $sources {
      foreach pin [clock_tree_pins [get_full_name $source]] {
        set slew [get_property $pin slew_max]
        puts $out "slew [get_full_name $pin] $name [format %.1f $slew] $limit"
      }
    }
  }
}
close $out
puts "clock_report: [llength $sinks] sinks of $clock at $::env(CORNER) in $::env(RSU_MODE) mode"
