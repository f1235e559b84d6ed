# Clock sinks of one clock: register and macro clock pins, and clock gates.
proc clock_sinks {clock} {
  set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == CLK"] {
    if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Late arrivals give the slow corner, early ones the fast corner.
proc report_clock_sinks {clock} {
  set late {}
  set early {}
  array set kind_late {flops {} gates {} macros {}}
  foreach pin [clock_sinks $clock] {
    set arrival [get_property $pin arrival_max_rise]
    lappend late $arrival
    lappend early [get_property $pin arrival_min_rise]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      lappend kind_late(gates) $arrival
    } elseif {[string match fakeregfile* $master]} {
      lappend kind_late(macros) $arrival
    } else {
      lappend kind_late(flops) $arrival
    }
  }
  if {![llength $late]} {
    puts "clock $clock: no sinks"
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  puts [format "clock %s: %d sinks, SS insertion mean %.1f max %.1f skew %.1f, FF skew %.1f" \
    $clock [llength $late] $mean [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
  foreach kind {flops gates macros} {
    if {[llength $kind_late($kind)]} {
      puts [format "  %s %d, SS %.1f to %.1f" $kind [llength $kind_late($kind)] \
        [tcl::mathfunc::min {*}$kind_late($kind)] [tcl::mathfunc::max {*}$kind_late($kind)]]
    }
  }
}

proc report_cells {} {
  set block [ord::get_db_block]
  set total 0
  set slvt 0
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && [$master getType] ne "BLOCK"} {
      incr physical
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr physical
      continue
    }
    incr total
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "cells %d (taps and fill %d), SLVT %d, %.1f%%" $total $physical $slvt [expr {100.0 * $slvt / $total}]]
}

proc report_stage {name} {
  set reports $::env(PNR_DIR)/reports
  file mkdir $reports
  report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${name}_setup.rpt
  report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${name}_hold.rpt
  puts "$name setup, slow corner:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  puts "$name hold, fast corner:"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach clock {core_clk ring_clk} {
    report_clock_sinks $clock
  }
  report_cells
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
