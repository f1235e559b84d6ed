set_thread_count 4
read_db $::env(PNR_DIR)/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en net"
}

# FLOP SWAP
# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under
# its own name with the same connections. SI stays open until stitching.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set keep 0
  foreach pattern $::env(SCAN_KEEP) {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin for $master"
  }
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
global_connect

puts "scan flops $swapped"
puts "plain flops kept [llength $kept]"
foreach name [lsort $kept] {
  puts "  kept $name"
}
set other 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && [lsearch -exact $kept [$inst getName]] < 0} {
    puts "unswapped flop [$inst getName] ($master)"
    incr other
  }
}
if {$other} {
  error "$other flops have no scan twin"
}

write_db $::env(PNR_DIR)/scan.odb
write_def $::env(PNR_DIR)/scan.def
