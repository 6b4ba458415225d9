# HAND-OFF VIEWS OF ONE CORNER
# Run once per corner in a session of its own, since a timing model written with several corners
# loaded takes the slow clock-to-output at the fast corner too.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# The model's arcs start at the pins, so the driving cells of the block's constraints stay out.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set corner $::env(VIEW_CORNER)
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name wryneck_im2c_$corner $::env(VIEW_DIR)/wryneck_im2c_$corner.lib
if {$::env(VIEW_LEF_OUT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF_OUT)
}
exit
