# ECO REPAIR
# Rounds of repair on the extracted routing at SS and FF together; each
# round routes the changed nets again and extracts afresh, and a round that
# loses a met check is taken back.
repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

# Markers that the rounds' routing left are mended in place where possible.
finish_route
