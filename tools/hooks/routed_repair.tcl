# Repairs on extracted wires, and routes and extracts again after each round, to the level's setup
# margin (the top's final layout met its own timing by 2.0 ps without it).
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin -route_args $::route_args \
  -extract_args [list -ext_model_file $::extraction_rules] -design_args [list -slew_margin $::slew_margin -case_ports]
