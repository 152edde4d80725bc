create_clock -name clk -period 10000 [get_ports clk]

# scan capture at 100 MHz: the memories are disabled
set_case_analysis 1 [get_ports tst_mode]
# tst_scan_en has no case analysis here: it falls after the last shift edge
# and must settle at the scan flops' SE pins and the clock gates' SE pins
# before the capture edge, a path that shift, which holds the SE pins at 1,
# does not time. Left free, both inputs of every scan mux are timed at the
# test clock and every clock gate passes edges.

source [file join [file dirname [info script]] common.sdc]
