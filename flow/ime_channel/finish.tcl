set_block_layers

# FINAL DATABASE
# The database and the DEF are written before the extraction, which drops
# the router's patches from the session's wires.
write_db $out_dir/final.odb
write_def $out_dir/final.def

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_extraction $out_dir/final.spef
read_budgets_again
report_stage_timing final
report_corner_timing final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
