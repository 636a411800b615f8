# Timing repair on the routed design with the router's own command, which
# extracts, repairs, routes again and keeps only the rounds that gained.
set eco_extract [list -ext_model_file $::env(RCX_RULES)]
repair_routed_timing -rounds $::env(ECO_ROUNDS) -more_rounds -all_gains \
    -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args $eco_extract
