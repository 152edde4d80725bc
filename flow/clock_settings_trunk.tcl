# the trunk's two spans and the feeds' ribs: a non-default rule on M6 and M7
# at 0.160 um, the first width of the kit's width table above the minimum,
# with 0.072 um spacing; every clock net above the leaves routes on M6 and M7
set clock_rule_name clock_wide
set clock_rule_layers {M6 M7}
set clock_rule_width 0.160
set clock_rule_spacing 0.072
set clock_route_layers M6-M7

# the estimate of every clock net above the leaves (kohm/um, fF/um). The
# kit's extraction rules give the 0.160 um wire its minimum-width resistance,
# and run 9's tree, balanced at the width-scaled 2.51 ohm/um, read 116 ps of
# skew extracted against 61.5 ps estimated. At 6.6 ohm/um the estimate of
# run 9's tree meets its extracted latest arrival. The capacitance
# is the kit's minimum-width figure for M6 (0.176) plus the plate capacitance
# of the added 0.128 um to M5 and M7, about 0.07
set clock_wire_resistance 6.6e-3
set clock_wire_capacitance 0.245

# typical views, for the clock-pin slew that sign-off holds at the typical corner
set typical_libs {}
foreach vt {LVT RVT SLVT} {
    lappend typical_libs \
        $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
        $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
lappend typical_libs $platform_dir/lib/NLDM/fakeram7_256x256.lib

# trunk: a root at the clk pin drives the first span on the wide wire; one
# repeater at the free column nearest the trunk's middle drives the second
# span, so the far bank is two cells from the pin; a feed for each half of
# each free column hangs on the span that passes it
set trunk_root_cell BUFx24_ASAP7_75t_SL
set trunk_cell BUFx24_ASAP7_75t_SL
set feed_cell BUFx16f_ASAP7_75t_L
# a feed's delay chain balances the near columns against the far ones
set delay_cell BUFx4_ASAP7_75t_L
set feed_balance_rounds 4
# a column wider than this is split across into feeds of its own (um), and a
# half column with more sinks than feed_sinks into bands along it
set feed_width 60.0
set feed_sinks 80

# cluster buffers on the feed's rib: a compact group of sinks each (gate and
# leaf buffer inputs, macro clock pins), sized from slow to fast to meet one target
set cluster_cell BUFx12f_ASAP7_75t_L
set cluster_sinks 8
set cluster_span 30.0
set cluster_cells {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cluster_target_percentile 98
# a cluster's chain: one delay cell for each step it is early by (ps)
set cluster_chain_step 24.0
set cluster_chain_limit 4
set cluster_balance_rounds 8
# a cell is resized when its pins are off the target by more than this (ps)
set cluster_window 4.0

# leaf cells: every flop hangs from exactly one leaf cell, a clock gate or a
# leaf buffer; each drives only flops within leaf_span (half-perimeter, um),
# so gates whose flops spread wider are cloned by location
set leaf_flops 16
set leaf_span 20.0
set gate_cell ICGx5_ASAP7_75t_L
set leaf_buffer_cell BUFx4f_ASAP7_75t_L
# sizes that a leaf cell may take to meet the flop target, slow to fast; each
# keeps its flops' clock pins under the slew bar with a leaf of leaf_flops
set leaf_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
    ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set leaf_buffer_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L}
# flops' mean arrival after the tree's sinks at the slow corner (ps): the
# lead of the gate and macro clock pins
set leaf_lead 44.0
set macro_lead_extra 6.0
# one round only: each later round moved the clusters' loads and widened
# the flops' spread
set leaf_balance_rounds 1
set leaf_window 4.0

# no sizing step may take a clock pin's slew over this at the slow corner
# (ps); the typical corner's slew is about 0.69 of it, against sign-off's 60 ps
set clock_slew_limit 80.0
