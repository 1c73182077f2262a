repair_routed_timing -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $extraction_rules] \
  -repair_args {-skip_pin_swap} \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
detailed_route -check_only -output_drc $report_dir/route_drc.rpt
check_wiring
