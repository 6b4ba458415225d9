foreach name {VIEW_LEFS VIEW_DEF VIEW_RULES VIEW_SPEF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "handoff: $name is not set"
    exit 1
  }
}

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# The slow corner takes the kit's maximum rules and the fast one its minimum rules, as sign-off does.
define_process_corner -ext_model_index 0 corner
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF).new
file rename -force $::env(VIEW_SPEF).new $::env(VIEW_SPEF)
