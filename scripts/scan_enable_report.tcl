# LIBRARIES AND LAYOUT
foreach lib $::env(SE_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(SE_LAYOUT)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
set ::RSU_MODE $::env(RSU_MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set spef [expr {[info exists ::env(SE_SPEF)] ? $::env(SE_SPEF) : ""}]
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  set parasitics $spef
} else {
  source $::env(RC_TCL)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ENABLE TREE
# The tree is walked from the port through buffers and inverters. Every other
# input it reaches is an enable pin, and its depth counts the buffers before it.
set block [ord::get_db_block]
set frontier [list [list [$block findNet scan_en] 0]]
set buffers 0
set depth 0
set widest 0
set enable_pins {}
while {[llength $frontier]} {
  lassign [lindex $frontier 0] net level
  set frontier [lrange $frontier 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [list [$output getNet] [expr {$level + 1}]]
        }
      }
    } else {
      lappend enable_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      set depth [expr {max($depth, $level)}]
    }
  }
  set widest [expr {max($widest, $fanout)}]
}

# SLACK AT THE ENABLE PINS
# A pin without a setup or a hold check counts as unchecked, and fails the report.
set worst_setup 1e30
set worst_hold 1e30
set setup_pin ""
set hold_pin ""
set unchecked {}
foreach name $enable_pins {
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]
      || abs($setup) > 1e20 || abs($hold) > 1e20} {
    lappend unchecked $name
    continue
  }
  if {$setup < $worst_setup} {
    set worst_setup $setup
    set setup_pin $name
  }
  if {$hold < $worst_hold} {
    set worst_hold $hold
    set hold_pin $name
  }
}

# RESULTS
set kinds {}
foreach name $enable_pins {
  set master [get_property [get_cells [file dirname $name]] ref_name]
  regsub {x.*} $master {} kind
  dict incr kinds $kind
}
set out [open $::env(SE_OUT) w]
puts $out "mode $::env(RSU_MODE)"
puts $out "corner $::env(CORNER)"
puts $out "parasitics $parasitics"
puts $out "buffers $buffers"
puts $out "depth $depth"
puts $out "largest_fanout $widest"
puts $out "enable_pins [llength $enable_pins]"
dict for {kind count} $kinds {
  puts $out "pins_on $kind $count"
}
puts $out "unchecked [llength $unchecked]"
if {[llength $enable_pins] > [llength $unchecked]} {
  puts $out [format "worst_setup_ps %.1f %s" $worst_setup $setup_pin]
  puts $out [format "worst_hold_ps %.1f %s" $worst_hold $hold_pin]
}
close $out

if {[llength $enable_pins] == 0} {
  error "scan_enable_report: scan_en reaches no enable pin"
}
if {[llength $unchecked]} {
  error "scan_enable_report: [llength $unchecked] of [llength $enable_pins] enable pins have no setup or hold check, first [lindex $unchecked 0]"
}
if {$worst_setup < 0 || $worst_hold < 0} {
  error "scan_enable_report: negative slack at the enable pins, setup $worst_setup at $setup_pin, hold $worst_hold at $hold_pin"
}
puts [format "scan_enable_report: %d enable pins, depth %d, %d buffers, largest fanout %d, setup %.1f ps, hold %.1f ps" \
  [llength $enable_pins] $depth $buffers $widest $worst_setup $worst_hold]
