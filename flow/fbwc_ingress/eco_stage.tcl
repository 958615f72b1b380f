# ==========================================================================
# eco_stage.tcl : fbwc_ingress settings of the ECO stage (eco.tcl)
# ==========================================================================
# The wire stage's edits run in the first ECO stage, ahead of its repair,
# so that the routed level needs one route pass where it had four (run
# E33: repair, two wire passes and the repair again, 30 to 35 minutes
# each). The wire stage still follows the Vt stage, twice (5_5_wire,
# 5_6_wire), and each pass passes the database through when no net is
# over a limit.
set eco_wire_edits    1
# The clones' enable pins each get a buffer beside the gate (wire_edits.tcl).
set eco_enable_buffer BUFx2_ASAP7_75t_L
# As in the wire stage: the faster flavour, strong enough for half of a
# 120 um route.
set eco_wire_buffer   BUFx4_ASAP7_75t_L
