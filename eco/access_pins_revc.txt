# Pins without access point that the incremental route of revision C named (DRT-1231), written by
# scripts/eco_route_rounds.sh in run e2 (runs/e2_revisions_cd.rst) and taken from the first round.
u_delay_line0.recent_data\[65\]$_DFF_P_/SE
u_precoder/imaginary_cross\[40\]$_DFF_P_/SE
