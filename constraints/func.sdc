create_clock -name clk -period 943 [get_ports clk]

# functional paths only: the memories stay enabled and every scan mux selects its data input
set_case_analysis 0 [get_ports tst_mode]
set_case_analysis 0 [get_ports tst_scan_en]

source [file join [file dirname [info script]] common.sdc]
