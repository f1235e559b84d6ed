# Leakage of the routed layout by threshold flavour at one corner, from the
# cells' Liberty leakage. Environment: LEAK_LIBS, MACRO_LIB, LEAK_LAYOUT,
# LEAK_CORNER, LEAK_OUT. Taps and fill are counted apart from logic.
foreach lib $::env(LEAK_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(LEAK_LAYOUT)

set groups {R L SL physical macro}
foreach group $groups {
  dict set count $group 0
  dict set leakage $group 0.0
}
foreach inst [get_cells *] {
  set ref [get_property $inst ref_name]
  if {[string match "TAPCELL*" $ref] || [string match "FILLER*" $ref] || [string match "DECAP*" $ref]} {
    set group physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $ref -> flavour]} {
    set group $flavour
  } else {
    set group macro
  }
  set power [sta::instance_power $inst [sta::cmd_corner]]
  dict incr count $group
  dict set leakage $group [expr {[dict get $leakage $group] + [lindex $power 2]}]
}
set logic_count [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
set logic_leakage [expr {[dict get $leakage R] + [dict get $leakage L] + [dict get $leakage SL]}]
if {$logic_count == 0 || $logic_leakage <= 0.0} {
  error "leakage_by_vt: no logic cells or no leakage in $::env(LEAK_LAYOUT)"
}
set out [open $::env(LEAK_OUT) w]
puts $out "layout $::env(LEAK_LAYOUT) corner $::env(LEAK_CORNER)"
puts $out [format "%-9s %8s %8s %12s %8s" group cells share leakage_uW share]
foreach group $groups {
  set cells [dict get $count $group]
  set watts [dict get $leakage $group]
  set cell_share [expr {$group in {R L SL} ? [format "%.2f%%" [expr {100.0 * $cells / $logic_count}]] : "-"}]
  set leak_share [expr {$group in {R L SL} ? [format "%.1f%%" [expr {100.0 * $watts / $logic_leakage}]] : "-"}]
  puts $out [format "%-9s %8d %8s %12.2f %8s" $group $cells $cell_share [expr {$watts * 1e6}] $leak_share]
}
puts $out [format "%-9s %8d %8s %12.2f" logic $logic_count 100% [expr {$logic_leakage * 1e6}]]
close $out
puts "leakage_by_vt: written to $::env(LEAK_OUT)"
