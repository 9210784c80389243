# Repair on extracted routes
repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules]
