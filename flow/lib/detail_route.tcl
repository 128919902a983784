# ============================================================================
# detail_route.tcl  Detailed routing of the globally routed stage
# ============================================================================

source flow/lib/stage.tcl

load_stage 5_1_grt
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route \
    -output_drc $reports/5_2_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

set markers [detailed_route_num_drvs]
flow_figure router_violations $markers
write_db $out/5_2_route.odb
if {$markers > 0} {
    error "detailed routing left $markers violations, listed in $reports/5_2_route_drc.rpt"
}
