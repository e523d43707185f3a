# Antenna repair after global routing
# Nets within 30% of an antenna limit get their diodes now. Every repair after
# detailed routing reruns the router's first passes, so few are left for it.
repair_antennas -ratio_margin 30
check_placement
check_antennas
