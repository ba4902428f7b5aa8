source flow/kit.tcl
source flow/gate_liberty.tcl
set mode $::env(VIEW_MODE)
set source $::env(BUILD_DIR)/$::env(VIEW_SOURCE)
read_db $source.odb
read_corners {ss tt ff}
kit_settings
foreach corner {ss tt ff} {
    read_spef -corner $corner $source.spef
}

# All three corners are loaded, so that each clock's port budgets count from one register,
# the one nearest the mean clock arrival at every corner, and the written file names it.
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN).$mode.sdc
write_sdc -no_timestamp $::env(BUILD_DIR)/views/$::env(DESIGN).$mode.sdc
