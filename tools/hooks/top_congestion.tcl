# The router's own account of the worst late path of each register, on the global routes
report_failing_paths -format tsv -file $::report_dir/4_congestion_failing.tsv
