create_clock -name clk -period 10000 [get_ports clk]

# scan shift at 100 MHz: the memories are disabled, the scan muxes select the chains and the clock gates are forced open
set_case_analysis 1 [get_ports tst_mode]
set_case_analysis 1 [get_ports tst_scan_en]

source [file join [file dirname [info script]] common.sdc]
