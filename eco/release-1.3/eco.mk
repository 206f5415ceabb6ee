# Release 1.3 settings

# Build the change from spare cells on the routed design of release 1.2
ECO_STAGE := spares

# Each lane's word-dropped flag, its synchronized drop toggle and its seen copy
export SPARE_EVENTS := \
  u_regfile.lane_flags_q[12] g_lane[0].u_status_sync.stage_q[1][4] u_regfile.drop_seen_q[0] \
  u_regfile.lane_flags_q[13] g_lane[1].u_status_sync.stage_q[1][4] u_regfile.drop_seen_q[1] \
  u_regfile.lane_flags_q[14] g_lane[2].u_status_sync.stage_q[1][4] u_regfile.drop_seen_q[2] \
  u_regfile.lane_flags_q[15] g_lane[3].u_status_sync.stage_q[1][4] u_regfile.drop_seen_q[3]

# The gating register and the names of the new nets
export SPARE_ENABLE := u_lane_align.released_q
export SPARE_ENABLE_BRANCH := released_spare_branch
export SPARE_EVENT_INNER_NET := lane%d_drop_event_inner
export SPARE_EVENT_NET := lane%d_drop_event_gated

# Spare kinds of a group, and how far a spare may lie from the pins it joins
export SPARE_NAND_KIND := nand2x1
export SPARE_INV_KIND := invx2
export SPARE_BUFFER_KIND := bufx4
export SPARE_REACH_UM := 60

# Spares that the change wires in: four NAND2 and INVx2 pairs and the buffer
ECO_SPARES_USED := 9
