create_clock -name clk -period 10000 [get_ports clk]

# scan shift at 100 MHz: the memories are disabled
set_case_analysis 1 [get_ports tst_mode]
# every scan mux selects its chain. The enable is held at the scan flops' SE
# pins, not at tst_scan_en: that port also drives the clock gates' SE, and a
# gate whose SE is a constant 1 passes no rising clock edge in the timer, so
# the gated registers' shift paths would go untimed
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "direction == input && name == SE"]

source [file join [file dirname [info script]] common.sdc]
