# Repair on extracted parasitics with the router's own loop of repair,
# incremental routing and extraction, which takes back rounds that lose.
# The host input paths have less room than setup at SS and hold at FF need
# together: on the same routed design, rounds that kept setup left them
# 8.6 ps short of hold at FF, and sign-off found 4.7 ps of hold and 20.3 ps
# of setup missing. A hold miss fails at any clock, so hold repair here may
# break setup, and the loop gets up to six rounds and the extra ones for a
# closing miss.
repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
  -more_rounds -rounds 6 -hold_args [list -allow_setup_violations] \
  -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
