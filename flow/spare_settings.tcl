# spare cells for a metal-only ECO (doc/eco.rst): one cluster at each point
# of a grid of about 34 by 25 um over the standard-cell columns; kinds
# after the synthesised netlist's most used logic, RVT like most of it; AO22
# with a spare inverter serves as the multiplexer, which the kit lacks; the
# HB cells are delay cells for a hold fix
set spare_gates {
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    INVx1_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
    AO21x1_ASAP7_75t_R 1
    OA211x2_ASAP7_75t_R 1
    XOR2x2_ASAP7_75t_R 1
    XNOR2x2_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 1
    BUFx2_ASAP7_75t_R 1
    BUFx4f_ASAP7_75t_R 1
    HB2xp67_ASAP7_75t_R 1
    HB4xp67_ASAP7_75t_R 1
}
# the scan flop of the design's registers
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_R
# every row site, so every register, within spare_reach um (Manhattan) of a
# cluster's centre: a span of 34 um (the spines are 28.5 um, the west strip
# 30.7) and grid rows 24.9 um apart leave at most 17 + 12.5 um
set spare_pitch_x 34.0
set spare_pitch_y 26.0
set spare_reach 30.0
# a cluster spans this many rows; it keeps this far from the trunk's line
# and this far inside its rows' ends (um)
set spare_rows 4
set spare_trunk_clearance 4.0
set spare_margin 2.5
# percent of the core's area
set spare_area_limit 0.5
