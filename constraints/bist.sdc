create_clock -name clk -period 943 [get_ports clk]

# memory BIST runs at speed on the functional paths, so the scan controls stay inactive as in func
set_case_analysis 0 [get_ports tst_mode]
set_case_analysis 0 [get_ports tst_scan_en]

source [file join [file dirname [info script]] common.sdc]
