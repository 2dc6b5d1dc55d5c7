# Global route congestion of the top
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(REPORT_STAGE).rpt
write_guides $::env(REPORTS_DIR)/guides_$::env(REPORT_STAGE).txt
