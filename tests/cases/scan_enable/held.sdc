# Shift-mode constraints with scan_en held by case analysis, which leaves every enable pin unchecked
set ::RSU_MODE shift
source [file join [file dirname [info script]] .. .. .. constraints rsu.sdc]
set_case_analysis 1 [get_ports scan_en]
