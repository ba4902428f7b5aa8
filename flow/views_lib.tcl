source flow/kit.tcl
set corner $::env(VIEW_CORNER)
read_db $::env(BUILD_DIR)/6_final.odb
read_corners [list $corner]
kit_settings
read_spef $::env(BUILD_DIR)/6_final.spef

# One corner a session, because with several loaded the fast view takes the slow
# clock-to-output. The driving cells are left out, since write_timing_model would
# count each input's driver into every arc of the model.
rename ::set_driving_cell ""
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_timing_model -scene $corner -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
    $::env(BUILD_DIR)/views/$::env(DESIGN)_$corner.lib
