# Repair and antenna repair after global routing

source $::env(RSD_FLOW_DIR)/grt_repair.tcl

# Repair with a 30% margin on the ratio. The stock repair, without margin, left
# nets that failed again once detailed routing lengthened them.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
