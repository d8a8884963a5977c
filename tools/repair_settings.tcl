# ==============================================================================
# repair_settings.tcl : laypnr's price of speed for repair
# ==============================================================================
# Sourced by flow/common/post_cts.tcl ahead of repair behind the clock tree.
# There the port paths miss by some 6 % of the period, beyond which laypnr pays
# little area for speed (RSZ-9962). The core has room, so area is cheap. The
# setting is kept in the database for the repairs at global routing.
set_opt_config -area_per_period 10
