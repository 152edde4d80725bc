create_clock -name clk -period 10000 [get_ports clk]

# scan capture at 100 MHz: the memories are disabled and every scan mux selects its data input
set_case_analysis 1 [get_ports tst_mode]
set_case_analysis 0 [get_ports tst_scan_en]

source [file join [file dirname [info script]] common.sdc]
