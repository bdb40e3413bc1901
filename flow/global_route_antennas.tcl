# ANTENNAS AT GLOBAL ROUTE
# Nets within 30% of the antenna limit get their diodes here too. Without the margin, detailed routing of run 010
# found 93 and then 11 new violations and routed twice more, 15 minutes a round.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
