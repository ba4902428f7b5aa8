source flow/kit.tcl
read_db $::env(LEAKAGE_ODB)
read_corners $::env(LEAKAGE_CORNER)
kit_settings
read_spef $::env(LEAKAGE_SPEF)

# the workload's activity as sign-off's power check wrote it, which sets each pin's state probability
namespace eval ::so {}
source $::env(LEAKAGE_ACTIVITY)
report_power -digits 6
