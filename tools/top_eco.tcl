# Hold repair on the routed top: the place-and-route tool's own round of
# repair, routing and extraction, which undoes a round that makes things
# worse. flow/top/eco.tcl loads the design and saves it. Only ends under
# the margin are padded.
repair_routed_timing -rounds 3 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $::env(TOP_RC_RULES)]
