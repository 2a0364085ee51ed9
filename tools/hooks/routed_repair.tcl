# Repairs on extracted wires, and routes and extracts again after each round.
repair_routed_timing -hold_margin $::hold_margin -route_args $::route_args \
  -extract_args [list -ext_model_file $::extraction_rules] -design_args [list -slew_margin $::slew_margin -case_ports]
