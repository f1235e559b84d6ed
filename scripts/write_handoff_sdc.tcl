# CORNERS
define_corners {*}$::env(SDC_CORNERS)
foreach corner $::env(SDC_CORNERS) {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(MACRO_LIB)
}

# LAYOUT
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)

# CONSTRAINTS
# With every corner loaded, the mean arrival picks the register that is
# nearest the mean at all of them, so one reference pin serves each corner.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(SDC_OUT).raw

# STANDALONE COPY
# Comments go, each line is kept once (the register file's derate comes once a
# corner), and the driving cell loses its library so that it binds at any corner.
set raw [open $::env(SDC_OUT).raw]
set lines [split [string map [list "\\\n" "\x01"] [read $raw]] "\n"]
close $raw
set seen {}
set out [open $::env(SDC_OUT) w]
puts $out "# rsu, $::env(SDC_MODE) mode, port delays against the routed layout's clock tree"
foreach line $lines {
  if {$line eq "" || [string match "#*" $line] || [dict exists $seen $line]} {
    continue
  }
  dict set seen $line 1
  regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
  puts $out [string map [list "\x01" "\\\n"] $line]
}
close $out
file delete $::env(SDC_OUT).raw
