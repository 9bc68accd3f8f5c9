# After global route

source $::env(FLOW_DIR)/stage_report.tcl
report_stage "Global route"
report_clock_arrival "Global route"
report_worst_paths "Global route" 10
report_sram_figures "Global route, SRAM clocks"
