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

proc copy_gates_to_leaves {} {
  global block small_gate large_gate macro_gate_names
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
  return $moved
}

# The first tree's leaf buffer under each gate now feeds only its copy. Left in,
# the second tree drives it as a sink, and 900 such buffers drew about 2 mW at
# 1.2 GHz, so the copy takes the buffer's input net and the buffer goes.
proc remove_copy_buffers {} {
  global block
  set removed 0
  foreach copy [$block getInsts] {
    if {![regexp {_leaf[0-9]+$} [$copy getName]] || ![string match ICG* [[$copy getMaster] getName]]} {
      continue
    }
    set clock_pin [$copy findITerm CLK]
    while {1} {
      set feed [$clock_pin getNet]
      set driver [$feed getFirstOutput]
      if {$driver eq "NULL" || [llength [input_loads $feed]] != 1} {
        break
      }
      set buffer [$driver getInst]
      if {![regexp {^BUF|^HB} [[$buffer getMaster] getName]]} {
        break
      }
      set upstream [[$buffer findITerm A] getNet]
      $clock_pin disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $feed
      $clock_pin connect $upstream
      incr removed
    }
  }
  puts "clock gates: $removed single-load buffers taken out in front of the copies"
}

copy_gates_to_leaves
remove_copy_buffers
build_trees

# The second tree can give a gate that drove its flops directly a subtree of
# its own: in the derivative of 1.7, 13 gates so placed were clocked 25 ps
# ahead of the rest and took the skew to 106 ps. Such gates are copied in the
# same way and the tree built again, at most twice.
for {set pass 0} {$pass < 2 && [copy_gates_to_leaves] > 0} {incr pass} {
  remove_copy_buffers
  build_trees
}

# MACRO GATES ON THE REGISTER TREE
# The two gates of a macro stand beside its clock pins and hang on a buffer of
# their own there. Hung straight on the nearest ungated tree net, 40 um away,
# a gate saw 65 ps of transition and took twice its delay. The buffer's input
# goes to the ungated tree net whose arrival comes closest to the flops' mean
# less the advance, the gate's delay and the buffer's, among the 25 nearest.
estimate_parasitics -placement
set flop_arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  lappend flop_arrivals [get_property $pin arrival_max_rise]
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set target [expr {$flop_mean - $::env(MACRO_CLOCK_ADVANCE) - $::env(MACRO_GATE_DELAY) - $::env(MACRO_BUFFER_DELAY)}]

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
puts [format "core_clk: %d ungated tree nets, flop mean %.1f, macro buffer input aimed at %.1f" \
  [llength $tree_nets] $flop_mean $target]

# The buffer, the gates and their wires take more or less than the estimate,
# so each buffer's input is moved up to four times by the error at the macro's pins.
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
foreach entry $macro_gates {
  lassign $entry gate macro_pin
  set macro [$macro_pin getInst]
  dict lappend macro_ports $macro $gate [[$macro_pin getMTerm] getName]
}

set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set macro_buffers {}
set index 0
dict for {macro ports} $macro_ports {
  lassign [[$macro findITerm rclk] getAvgXY] found x y
  set gate_x [expr {int($x - 2 * $macro_halo * $dbu)}]
  set row 0
  set load_pins {}
  foreach {gate pin_name} $ports {
    $gate setLocation [expr {$gate_x - [[$gate getMaster] getWidth]}] [expr {int($y - $row * $row_height)}]
    $gate setPlacementStatus PLACED
    lappend load_pins [$gate getName]/CLK
    incr row
  }
  set candidates [nearest_nets $tree_nets $x $y 25]
  lassign [closest_arrival $candidates $target] distance net arrival
  foreach {gate pin_name} $ports {
    [$gate findITerm CLK] connect $net
  }
  set location [list [expr {double($gate_x - [[[lindex $ports 0] getMaster] getWidth] - [$buffer_master getWidth]) / $dbu}] \
    [expr {double($y) / $dbu}]]
  set buffer [insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins $load_pins \
    -location $location -buffer_name macro_clkbuf_$index -net_name macro_clknet_$index]
  lappend macro_buffers [list [$block findInst [get_full_name $buffer]] [$macro getName] $candidates $arrival]
  incr index
}

# Each pass measures the error of the net in use and tries the net that
# should cancel it. The candidates' wires differ, so the estimate can swing,
# and the net with the smallest measured error is kept in the end.
set macro_aim [expr {$flop_mean - $::env(MACRO_CLOCK_ADVANCE)}]
proc macro_error {name aim} {
  set rclk [get_property [get_pins $name/rclk] arrival_max_rise]
  set wclk [get_property [get_pins $name/wclk] arrival_max_rise]
  return [expr {($rclk + $wclk) / 2 - $aim}]
}

proc hang_buffer {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
}

set measured {}
foreach pass {1 2 3 4} {
  estimate_parasitics -placement
  set moved {}
  foreach entry $macro_buffers {
    lassign $entry buffer name candidates arrival
    set error [macro_error $name $macro_aim]
    dict set measured $name [[[$buffer findITerm A] getNet] getName] $error
    lassign [closest_arrival $candidates [expr {$arrival - $error}]] distance net new_arrival
    hang_buffer $buffer $net
    puts [format "pass %d: %s %+.1f ps off, buffer input now %s at %.1f, %.1f um off" \
      $pass $name $error [$net getName] $new_arrival [expr {$distance / double($dbu)}]]
    lappend moved [list $buffer $name $candidates $new_arrival]
  }
  set macro_buffers $moved
}

# A macro's gates are the earliest sinks of its branch, about 37 ps ahead of
# the macro, so a macro clocked early puts its gates ahead of every other gate
# pin. In the derivative of 1.7 one macro kept at -19.5 ps took the skew over
# every pin to 83 ps. A net that clocks the macro early by more than
# MACRO_EARLY_LIMIT is kept only when no other was measured.
estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry buffer name
  dict set measured $name [[[$buffer findITerm A] getNet] getName] [macro_error $name $macro_aim]
  set best_net ""
  dict for {net error} [dict get $measured $name] {
    set early [expr {$error < -$::env(MACRO_EARLY_LIMIT)}]
    if {$best_net eq "" || $early < $best_early || ($early == $best_early && abs($error) < abs($best_error))} {
      set best_net $net
      set best_error $error
      set best_early $early
    }
  }
  hang_buffer $buffer [$block findNet $best_net]
  puts [format "kept: %s on %s, %+.1f ps off" $name $best_net $best_error]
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
