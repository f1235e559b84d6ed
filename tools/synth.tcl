# Synthesis script for gatesyn. Run from tools.mk, which passes the inputs in the environment.

set top      $env(SYNTH_TOP)
set out_dir  $env(SYNTH_OUT)
file mkdir $out_dir

# LIBRARIES
# SS views of the flavours in use, the macro's view last, since the first file sets the units
read_liberty {*}$env(SYNTH_LIBS) $env(SYNTH_MACRO_LIB)
read_lef {*}$env(SYNTH_LEFS)

set stream [open $env(SYNTH_DONT_USE)]
set barred [split [string trim [read $stream]] "\n"]
close $stream
set_dont_use $barred

# SETTINGS
set_thread_count $env(SYNTH_THREADS)
set_design_rules -same_polarity

# Registers keep their names and are never joined or dropped as constant, so that the RTL check at
# sign-off pairs them one to one
set_register_policy keep
set_keep_registers

# The count run keeps the units apart so that every cell carries its unit's name
if {$env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy $env(SYNTH_KEEP)
}

# DESIGN
read_rtl -top $top {*}$env(SYNTH_RTL)
link_design

# CONSTRAINTS
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the estimate must not move
# inputs and outputs by the depth of the tree. A zero latency makes clocks ideal here.
set_clock_latency 0 [all_clocks]

# Buffer trees on wide fan-out nets are built here rather than left to layout, so that the
# reported slack includes them
set_layout_estimate -figures {pin_trees 16}

# BUILD
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_wns > $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
report_checks -path_count 20 -format end >> $out_dir/timing.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt

# UNITS AND ENDPOINTS
# Cells and worst slack by unit (the first level of the name), and worst slack by register or
# output with bit indexes and cell tag taken off. Only registers keep their unit in a flat netlist.
proc unit_of {name} {
    if {![regexp {^([^./]+)[./]} $name -> unit]} { return "(top)" }
    return $unit
}

proc register_of {name} {
    regsub {\$.*$} $name {} name
    regsub {(\[[0-9]+\])+$} $name {} name
    regsub -all {\[[0-9]+\]\.} $name {[*].} name
    return $name
}

# A kept register or an output that a tie cell drives has no path, so it is not counted as untimed
proc driven {pin} {
    expr {[llength [get_fanin -to $pin -startpoints_only]] > 0}
}

array set unit_cells {}
array set unit_area {}
foreach cell [get_cells *] {
    set unit [unit_of [get_full_name $cell]]
    if {![info exists unit_cells($unit)]} {
        set unit_cells($unit) 0
        set unit_area($unit) 0.0
    }
    incr unit_cells($unit)
    set unit_area($unit) [expr {$unit_area($unit) + [get_property $cell area]}]
}

array set unit_slack {}
array set endpoint_slack {}
set untimed {}
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    set name [get_full_name [$pin instance]]
    if {$slack >= 1e29} {
        if {[driven $pin]} { lappend untimed [get_full_name $pin] }
        continue
    }
    set unit [unit_of $name]
    set register [register_of $name]
    if {![info exists unit_slack($unit)] || $slack < $unit_slack($unit)} { set unit_slack($unit) $slack }
    if {![info exists endpoint_slack($register)] || $slack < $endpoint_slack($register)} { set endpoint_slack($register) $slack }
}
foreach port [all_outputs] {
    set slack [get_property $port slack_max]
    set name [register_of [get_full_name $port]]
    if {$slack >= 1e29} {
        if {[driven $port]} { lappend untimed [get_full_name $port] }
        continue
    }
    if {![info exists endpoint_slack($name)] || $slack < $endpoint_slack($name)} { set endpoint_slack($name) $slack }
}

set report [open $out_dir/units.rpt w]
puts $report [format "%-12s %8s %12s %12s" unit cells area_um2 worst_ps]
set total_cells 0
set total_area 0.0
foreach unit [lsort -dictionary [array names unit_cells]] {
    set slack [expr {[info exists unit_slack($unit)] ? [format %.1f $unit_slack($unit)] : "-"}]
    puts $report [format "%-12s %8d %12.1f %12s" $unit $unit_cells($unit) $unit_area($unit) $slack]
    incr total_cells $unit_cells($unit)
    set total_area [expr {$total_area + $unit_area($unit)}]
}
puts $report [format "%-12s %8d %12.1f %12.1f" total $total_cells $total_area [worst_slack]]
close $report

set report [open $out_dir/endpoints.rpt w]
foreach name [lsort -dictionary [array names endpoint_slack]] {
    puts $report [format "%-48s %10.1f" $name $endpoint_slack($name)]
}
close $report

# UNCONSTRAINED ENDPOINTS
set report [open $out_dir/untimed.rpt w]
foreach name $untimed { puts $report $name }
close $report
if {[llength $untimed]} {
    puts stderr "synth.tcl: [llength $untimed] endpoints are not timed, listed in $out_dir/untimed.rpt"
    exit 3
}
