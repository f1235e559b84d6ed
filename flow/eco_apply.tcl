# PIN SETS
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# PATCH
source $::env(ECO_PATCH)

# CHANGED NETS
# The nets whose pins changed must be the ones the patch check listed, or the
# patch and the database disagree.
set listed {}
set summary [open $::env(ECO_SUMMARY)]
foreach line [split [read $summary] "\n"] {
  set words [split $line]
  if {[lindex $words 0] eq "net"} {
    lappend listed [lindex $words 1]
  }
}
close $summary

set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    lappend changed $name
  }
}
if {[lsort $changed] ne [lsort $listed]} {
  error "eco: changed nets [lsort $changed] differ from the patch summary's [lsort $listed]"
}
