# CLOCK ROOTS
# Walks back from a clock pin through buffers, inverters and clock gates to
# the port. Nets already seen are remembered, since thousands share them.
proc clock_root {net} {
  global root_of
  set path {}
  while {1} {
    set key [$net getName]
    if {[info exists root_of($key)]} {
      set root $root_of($key)
      break
    }
    lappend path $key
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  foreach key $path {
    set root_of($key) $root
  }
  return $root
}

# SERPENTINE ORDER
# Bands of rows across the group, alternating direction, north to south, so
# each chain starts near its scan input and ends near its scan output.
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {-int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# CONSTANT DRIVERS
# Synthesis ties the scan outputs low, through a buffer for each port. A
# driver whose cone ends in tie cells alone is removed with the port's net.
proc constant_cone {net} {
  set cone {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      lappend cone $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set below [constant_cone [[$inst findITerm A] getNet]]
      if {$below eq ""} {
        return ""
      }
      lappend cone $inst {*}$below
    } else {
      return ""
    }
  }
  return $cone
}

proc drive_scan_out {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  set cone [constant_cone $old]
  $bterm disconnect
  $bterm connect $net
  foreach inst $cone {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
        incr loads [llength [[$iterm getNet] getBTerms]]
      }
    }
    if {$loads == 0} {
      set output_nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend output_nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach dead $output_nets {
        if {[llength [$dead getITerms]] == 0 && [llength [$dead getBTerms]] == 0} {
          odb::dbNet_destroy $dead
        }
      }
    }
  }
}

proc stitch {block chain flops} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${chain}_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }
  drive_scan_out $block "scan_out\[$chain\]" $previous
}

# GROUPS BY CLOCK
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $root {
    core_clk {lappend core_flops $inst}
    ring_clk {lappend ring_flops $inst}
    default {error "scan flop [$inst getName] has clock root '$root'"}
  }
}

# CORE CHAINS
# Flops are cut into strips of equal count from west to east, one per chain.
set chains $::env(SCAN_CORE_CHAINS)
set band [expr {5 * $dbu}]
set by_x {}
foreach inst $core_flops {
  lappend by_x [list [lindex [$inst getLocation] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set total [llength $by_x]
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip {}
  foreach item [lrange $by_x $first $last] {
    lappend strip [lindex $item 1]
  }
  stitch $block $chain [serpentine $strip $band]
  lappend report "chain $chain core_clk [llength $strip] flops"
}

# RING CHAIN
stitch $block $::env(SCAN_RING_CHAIN) [serpentine $ring_flops $band]
lappend report "chain $::env(SCAN_RING_CHAIN) ring_clk [llength $ring_flops] flops"

foreach line $report {
  puts $line
}
