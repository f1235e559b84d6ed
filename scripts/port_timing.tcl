# LIBRARIES AND LAYOUT
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)

# CONSTRAINTS
# Port delays, drivers and clock uncertainty are left out of the hand-off
# constraints, so that each port is timed from an ideal edge at its clock port,
# as the timing model is. Each port then gets a zero delay on its own clock.
set sdc [open $::env(TIMING_SDC)]
set text [string map [list "\\\n" ""] [read $sdc]]
close $sdc
set kept {}
set port_clocks {}
set references {}
set port_delay {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$}
foreach line [split $text "\n"] {
  if {[regexp $port_delay $line -> direction clock port]} {
    dict set port_clocks $port $clock $direction
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      dict set references $clock $pin 1
    }
    continue
  }
  if {[regexp {^(set_driving_cell|set_clock_uncertainty) } $line]} {
    continue
  }
  lappend kept $line
}
set bare_sdc [file rootname $::env(TIMING_LATENCY)]_bare.sdc
set bare [open $bare_sdc w]
puts $bare [join $kept "\n"]
close $bare
read_sdc $bare_sdc

dict for {port clocks} $port_clocks {
  dict for {clock direction} $clocks {
    set_${direction}_delay 0 -add_delay -clock [get_clocks $clock] [get_ports $port]
  }
}

# REFERENCE LATENCY
set latency [open $::env(TIMING_LATENCY) w]
puts $latency "clock,reference_pin,early_ps,late_ps"
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late [get_property [get_pins $pin] arrival_max_rise]
    puts $latency [format "%s,%s,%.2f,%.2f" $clock $pin $early $late]
  }
}
close $latency

if {$::env(TIMING_ARCS) eq ""} {
  exit
}

# PORT ARCS
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}

proc through_macro {path_end} {
  foreach point [$path_end points] {
    set pin [$point pin]
    if {![get_property $pin is_port] && [get_property [get_cells -of_objects $pin] ref_name] in $::macros} {
      return 1
    }
  }
  return 0
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

set arcs [open $::env(TIMING_ARCS) w]
puts $arcs "port,clock,kind,edge,value_ps,estimate,exception"
dict for {port clocks} $port_clocks {
  dict for {clock direction} $clocks {
    set rise_time [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
    foreach edge {rise fall} {
      foreach {kind delay_type} {setup max hold min late max early min} {
        if {($direction eq "input") != ($kind in {setup hold})} {
          continue
        }
        if {$direction eq "input" && [dict size $clocks] > 1} {
          # A port timed against several clocks is taken by launch clock. Its worst path to one clock can
          # start on the other, as a crossing bounded by an exception, which would hide its own arc.
          set path_end [lindex [find_timing_paths -from [get_clocks $clock] -${edge}_through [get_ports $port] \
                                  -to [get_clocks $clock] -path_delay $delay_type -group_path_count 1] 0]
        } elseif {$direction eq "input"} {
          set path_end [lindex [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] \
                                  -path_delay $delay_type -group_path_count 1] 0]
        } else {
          set path_end [lindex [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] \
                                  -path_delay $delay_type -group_path_count 1] 0]
        }
        if {$path_end eq "" || [$path_end is_unconstrained]} {
          continue
        }
        # Setup and hold are the margins at the capturing edge, clock-to-output the arrival after the launching edge
        set target [$path_end target_clk_time]
        switch $kind {
          setup { set value [expr {$target - [$path_end slack]}] }
          hold { set value [expr {-[$path_end slack] - $target}] }
          default { set value [expr {[$path_end data_arrival_time] - $rise_time}] }
        }
        set flags [list [through_macro $path_end] [$path_end is_path_delay]]
        puts $arcs [join [list $port $clock $kind $edge [ps $value] {*}$flags] ,]
      }
    }
  }
}
close $arcs

# WORST PATH OF EACH CLOCK
set worst [open $::env(TIMING_CLOCKS) w]
puts $worst "clock,endpoint,period_ps,estimate"
foreach clock [all_clocks] {
  set ends [find_timing_paths -to $clock -path_delay max -group_path_count 20 -endpoint_path_count 1]
  set ends [lmap path_end $ends { if {[$path_end is_path_delay]} continue; set path_end }]
  if {![llength $ends]} {
    continue
  }
  set path_end [lindex $ends 0]
  set need [expr {[$path_end target_clk_time] - [$path_end slack]}]
  puts $worst [join [list [get_name $clock] [get_full_name [$path_end pin]] [ps $need] [through_macro $path_end]] ,]
}
close $worst
