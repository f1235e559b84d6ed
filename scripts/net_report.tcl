# LIBRARIES, LAYOUT AND CONSTRAINTS
foreach lib $::env(NET_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(NET_LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(NET_SPEF)

proc um {value} {
  format %.1f [expr {$value / 1000.0}]
}

set block [ord::get_db_block]

# NETS BY LOAD
# NET_LIST is a pattern of net names, listed heaviest first.
if {[info exists ::env(NET_LIST)] && $::env(NET_LIST) ne ""} {
  set listed {}
  foreach candidate [$block getNets] {
    if {![string match $::env(NET_LIST) [$candidate getName]]} {
      continue
    }
    set candidate_wire [$candidate getWire]
    lappend listed [list [$candidate getName] [expr {[llength [$candidate getITerms]] - 1}] \
      [um [expr {$candidate_wire eq "NULL" ? 0 : [$candidate_wire getLength]}]] \
      [get_property [get_nets [$candidate getName]] capacitance]]
  }
  foreach row [lsort -real -decreasing -index 3 $listed] {
    puts [format "list %-28s %3d loads %7s um %6.2f fF" {*}$row]
  }
}

# NET OF THE PIN
lassign [split $::env(NET_PIN) /] instance_name terminal_name
set instance [$block findInst $instance_name]
if {$instance eq "NULL"} {
  error "net_report: no instance $instance_name"
}
set net [[$instance findITerm $terminal_name] getNet]
set wire [$net getWire]
set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
set capacitance [get_property [get_nets [$net getName]] capacitance]
puts [format "net %s: %d pins, %s um of wire, %.2f fF at %s" [$net getName] [llength [$net getITerms]] \
  [um $length] $capacitance $::env(NET_CORNER)]

# PINS BY SLEW
set rows {}
foreach terminal [$net getITerms] {
  set cell [$terminal getInst]
  set pin_name "[$cell getName]/[[$terminal getMTerm] getName]"
  set slew [get_property [get_pins $pin_name] slew_max]
  set role [expr {[$terminal isOutputSignal] ? "driver" : "load"}]
  lassign [$cell getLocation] x y
  lappend rows [list $role $pin_name [[$cell getMaster] getName] [um $x] [um $y] $slew]
}
foreach row [lsort -real -decreasing -index 5 $rows] {
  puts [format "%-6s %-32s %-22s at %6s %6s um, slew %.1f ps" {*}$row]
}

# MACROS
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock]} {
    set box [$cell getBBox]
    puts [format "macro %s from %s %s to %s %s um" [$cell getName] [um [$box xMin]] [um [$box yMin]] \
      [um [$box xMax]] [um [$box yMax]]]
  }
}

# LOADS TAKEN OFF
# NET_DETACH names load cells to take off the net in this session only. Both
# readings use the placement estimate, since the extraction holds the wires to
# those pins.
if {[info exists ::env(NET_DETACH)] && $::env(NET_DETACH) ne ""} {
  source $::env(RC_TCL)
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set worst [lindex [lsort -real -decreasing -index 5 $rows] 0 1]
  foreach state {"as built" "without [join $::env(NET_DETACH) {, }]"} {
    if {$state ne "as built"} {
      foreach name $::env(NET_DETACH) {
        [[$block findInst $name] findITerm A] disconnect
      }
    }
    estimate_parasitics -placement
    puts [format "estimate %s: %s slew %.1f ps, %.2f fF" [subst $state] $worst \
      [get_property [get_pins $worst] slew_max] [get_property [get_nets [$net getName]] capacitance]]
  }
}
