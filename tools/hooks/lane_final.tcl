# The router's own account of the worst late path of each register
report_failing_paths -format tsv -file $::report_dir/8_final_failing.tsv
