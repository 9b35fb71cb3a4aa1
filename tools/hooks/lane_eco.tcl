# Repair on extracted parasitics with the router's own loop of repair,
# incremental routing and extraction, which takes back rounds that lose
repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
