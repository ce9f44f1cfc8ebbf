# ----------------------------------------------------------------------------
# clock.tcl  Clock tree synthesis and post-tree repair
# ----------------------------------------------------------------------------
source flow/setup.tcl
load_stage 3_place
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# ============================================================================
# Clock tree
# ============================================================================
# The kit's fanout limit of 8 binds the tree too, so leaf clusters stay at
# eight sinks and the trunk is buffered every 100 um.
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -distance_between_buffers 100
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement

# ============================================================================
# Constraints on the built tree
# ============================================================================
# Port delays count from the mean arrival at the registers, which exists
# only now, so the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 0.03
detailed_placement
global_connect
check_placement -verbose

tee -quiet -file $reports/cts_skew.rpt {report_clock_skew}
set timing $reports/cts_timing.rpt
tee -quiet -file $timing {report_worst_slack -max}
tee -quiet -append -file $timing {report_tns -max}
tee -quiet -append -file $timing {report_worst_slack -min}
tee -quiet -append -file $timing {report_tns -min}
tee -quiet -append -file $timing {report_checks -path_delay max -scenes slow -group_path_count 5}
tee -quiet -file $reports/cts_area.rpt {report_design_area}

save_stage 4_cts
