# Repairs the routed design in rounds of repair, routing and extraction, and keeps the rounds that gain
repair_routed_timing -rounds $routed_repair_rounds \
  -setup_margin $routed_repair_setup_margin -hold_margin $routed_repair_hold_margin \
  -extract_args [list -ext_model_file $routed_repair_rules] \
  -repair_args [list -skip_pin_swap] \
  -design_args [list -slew_margin $routed_repair_slew_margin] \
  -route_args [list -droute_end_iter $routed_repair_passes]
