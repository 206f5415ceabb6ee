# Hold repair at global route

# Repair only the endpoints under the margin
# Without -hold_missed_only the repair also pads about 1,200 endpoints that
# already meet HOLD_SLACK_MARGIN, and the routed design met hold without those
# cells (run record Hold repair trimmed).
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
