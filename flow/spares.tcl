set_thread_count 4
read_db $::env(PNR_DIR)/scan.odb
source $::env(PNR_DIR)/spares_geom.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]

# CELLS
# Every spare is fixed before placement, so the logic settles around it.
# Gate inputs are tied low, and flops join a clock tree and the scan chains.
# The tree builder stops at a flop that repair may not touch, so only gates
# and ties are marked.
set gates 0
set flops 0
foreach spare $spare_cells {
  lassign $spare name master_name kind cluster x y orient clock
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM

  foreach tie {lo hi} {
    set net_name spare_c${cluster}_$tie
    if {[$block findNet $net_name] eq "NULL"} {
      odb::dbNet_create $block $net_name
    }
  }
  set low [$block findNet spare_c${cluster}_lo]
  set high [$block findNet spare_c${cluster}_hi]

  switch $kind {
    tielo {
      [$inst findITerm L] connect $low
      $inst setDoNotTouch 1
    }
    tiehi {
      [$inst findITerm H] connect $high
      $inst setDoNotTouch 1
    }
    dff {
      [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $scan_en
      incr flops
    }
    default {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      $inst setDoNotTouch 1
      incr gates
    }
  }
}
foreach net [$block getNets] {
  if {[string match spare_c* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_connect

puts "spares: $gates gates and $flops flops in [llength [lsearch -all $spare_cells *tielo*]] clusters"
write_db $::env(PNR_DIR)/spares.odb
write_def $::env(PNR_DIR)/spares.def
