# Functional constraints with a clock-path slew limit that no tree meets

set base_sdc [file join [file dirname [file normalize [info script]]] ../../constraints/dcoh_func.sdc]
if {[info exists ::env(CASE_BASE_SDC)]} { set base_sdc $::env(CASE_BASE_SDC) }
source $base_sdc

# Limit every clock path to 10 ps
set_max_transition -clock_path 10 [all_clocks]
