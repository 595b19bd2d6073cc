# hold repair by class
# The stage's own repair held every endpoint to HOLD_SLACK_MARGIN; the far
# scan hops and the functional paths get their larger margins here, with
# global-route parasitics, and the new buffers are legalized and routed.
source [file join [file dirname [info script]] hold_repair.tcl]
::repair_hold_classes
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# timing at global route
# Read once as the flow sees it, and once with scan held off as in the
# functional mode of sign-off. The case analysis is taken off again before
# the stage writes its SDC.
report_worst_slack -max
report_worst_slack -min

set scan_ports [get_ports {scan_mode scan_en scan_in[*]}]
set_case_analysis 0 $scan_ports
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -from [get_ports rst_n] -to [get_ports tl_ready] -format end
report_checks -path_delay max -scenes slow -to [get_pins -hierarchical u_ring/g_unit*u_round/state*/D]
report_checks -path_delay max -scenes slow -to [get_pins u_ghash/*/D]
unset_case_analysis $scan_ports
