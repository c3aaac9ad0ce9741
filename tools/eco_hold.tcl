# Hold repair on a routed level: the place-and-route tool's own round of
# repair, routing and extraction, which undoes a round that makes things
# worse. The level's eco.tcl loads the design and saves it. Only ends under
# the margin are padded.
repair_routed_timing -rounds 3 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $::env(ECO_RC_RULES)]
