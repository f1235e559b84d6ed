set_thread_count 4
set macro_halo $::env(MACRO_HALO)
set design_db $::env(PNR_DIR)/placed.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/reports.tcl
estimate_parasitics -placement

# MACRO CLOCK GATES
# Each macro port is clocked through a gate of its own. The tree builder would
# put the gates on a tree of their own and clock the macros far ahead of the
# flops, so each gate's clock pin comes off the clock before the tree and is
# hung on the register tree afterwards. The gate keeps its macro pin.
set block [ord::get_db_block]
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "[$inst getName]/$pin is not driven by a clock gate"
    }
    set gate [$driver getInst]
    lappend macro_gates [list $gate $iterm]
    [$gate findITerm CLK] disconnect
  }
}
set macro_gate_names [lmap entry $macro_gates {[lindex $entry 0] getName}]
puts "macro clock gates: [llength $macro_gates] taken off the clock"

# TREES
proc build_trees {} {
  clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
    -max_skew $::env(CLOCK_MAX_SKEW) -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER)
}
build_trees

# CLOCK GATES AT THE LEAVES
# A gate with more flops than one leaf cluster gets its own subtree, and its
# clock pin then lies 60 to 100 ps ahead of its flops, which the skew budget
# counts. Each such gate is copied onto every leaf net below it, in place at
# the leaf buffer, and the original is removed. The tree is then built again,
# so each copy drives its cluster directly and is balanced like a leaf buffer.
set db [ord::get_db]
set small_gate [$db findMaster ICGx3_ASAP7_75t_L]
set large_gate [$db findMaster ICGx5_ASAP7_75t_L]

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets under a gate that drive something other than tree buffers
proc leaf_nets {net} {
  set loads [input_loads $net]
  foreach load $loads {
    if {![regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
      return [list $net]
    }
  }
  set leaves {}
  foreach load $loads {
    lappend leaves {*}[leaf_nets [[[$load getInst] findITerm Y] getNet]]
  }
  return $leaves
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $macro_gate_names} {
    lappend gates $inst
  }
}
set moved 0
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set leaves [leaf_nets $gated_net]
  if {[lindex $leaves 0] eq $gated_net} {
    continue
  }
  set name [$gate getName]
  set clock_net [[$gate findITerm CLK] getNet]
  set index 0
  foreach leaf $leaves {
    set driver [$leaf getFirstOutput]
    set feed [odb::dbNet_create $block ${name}_leaf_clk$index]
    $driver disconnect
    $driver connect $feed
    set master [expr {[llength [input_loads $leaf]] <= 12 ? $small_gate : $large_gate}]
    set copy [odb::dbInst_create $block $master ${name}_leaf$index]
    [$copy findITerm CLK] connect $feed
    [$copy findITerm GCLK] connect $leaf
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    lassign [[$driver getInst] getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  foreach load [input_loads $gated_net] {
    $load disconnect
    $load connect $clock_net
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated_net
  incr moved
  incr copies $index
}
puts "clock gates: $moved moved to the leaves as $copies copies"
build_trees

# MACRO GATES ON THE REGISTER TREE
# Each gate stands beside its macro's clock pin. Its clock pin goes to the
# ungated tree net whose arrival comes closest to the flops' mean less the
# advance and the gate's delay, among the 25 nearest.
estimate_parasitics -placement
set flop_arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  lappend flop_arrivals [get_property $pin arrival_max_rise]
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set target [expr {$flop_mean - $::env(MACRO_CLOCK_ADVANCE) - $::env(MACRO_GATE_DELAY)}]

# A net is ungated when only buffers lie between its driver and the port.
proc ungated {inst} {
  while {[regexp {^BUF} [[$inst getMaster] getName]]} {
    set input [$inst findITerm A]
    set upstream [[$input getNet] getFirstOutput]
    if {$upstream eq "NULL"} {
      return 1
    }
    set inst [$upstream getInst]
  }
  return 0
}

set tree_cells [list $::env(CLOCK_ROOT_BUFFER) {*}$::env(CLOCK_BUFFERS)]
set tree_nets {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $tree_cells [[$inst getMaster] getName]] < 0 || ![ungated $inst]} {
    continue
  }
  set output [$inst findITerm Y]
  set driver [get_pins -quiet [$inst getName]/Y]
  if {[llength $driver] && "core_clk" in [lmap clock [get_property $driver clocks] {get_name $clock}]} {
    lappend tree_nets [list [$output getNet] $output [get_property $driver arrival_max_rise]]
  }
}
puts [format "core_clk: %d ungated tree nets, flop mean %.1f, macro gate clock aimed at %.1f" \
  [llength $tree_nets] $flop_mean $target]

# The gate and its wires take more or less than the estimate, so each gate's
# clock pin is moved up to four times by the error at the macro's pin.
proc nearest_nets {tree_nets x y count} {
  set ranked {}
  foreach candidate $tree_nets {
    lassign $candidate net driver arrival
    lassign [$driver getAvgXY] found dx dy
    lappend ranked [list [expr {abs($dx - $x) + abs($dy - $y)}] $net $arrival]
  }
  return [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]
}

proc closest_arrival {candidates aim} {
  set best {}
  foreach candidate $candidates {
    if {$best eq "" || abs([lindex $candidate 2] - $aim) < abs([lindex $best 2] - $aim)} {
      set best $candidate
    }
  }
  return $best
}

set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set hung {}
foreach entry $macro_gates {
  lassign $entry gate macro_pin
  lassign [$macro_pin getAvgXY] found x y
  if {[[$macro_pin getMTerm] getName] eq "wclk"} {
    set y [expr {$y - $row_height}]
  }
  set candidates [nearest_nets $tree_nets $x $y 25]
  lassign [closest_arrival $candidates $target] distance net arrival
  [$gate findITerm CLK] connect $net
  $gate setLocation [expr {int($x - 2 * $macro_halo * $dbu - [[$gate getMaster] getWidth])}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
  set pin_name [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]
  lappend hung [list $gate $pin_name $candidates $arrival]
}

set macro_aim [expr {$flop_mean - $::env(MACRO_CLOCK_ADVANCE)}]
foreach pass {1 2 3 4} {
  estimate_parasitics -placement
  set moved {}
  foreach entry $hung {
    lassign $entry gate pin_name candidates arrival
    set error [expr {[get_property [get_pins $pin_name] arrival_max_rise] - $macro_aim}]
    lassign [closest_arrival $candidates [expr {$arrival - $error}]] distance net new_arrival
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne $net} {
      $clock_pin disconnect
      $clock_pin connect $net
    }
    puts [format "pass %d: %s %+.1f ps off, gate clock now %s at %.1f, %.1f um off" \
      $pass $pin_name $error [$net getName] $new_arrival [expr {$distance / double($dbu)}]]
    lappend moved [list $gate $pin_name $candidates $new_arrival]
  }
  set hung $moved
}
estimate_parasitics -placement
report_clock_sinks core_clk

# REPAIR AFTER THE TREE
# Port budgets now count from the mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_stage cts_built
# The clock-gate copies share their scan enable, which left one inverter
# driving 90 test-enable pins; a fanout bound makes repair split such nets.
set_max_fanout 24 [current_design]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
write_db $::env(PNR_DIR)/cts.odb
write_def $::env(PNR_DIR)/cts.def
