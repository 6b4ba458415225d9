proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "handoff: $name is not set"
    exit 1
  }
  return [string trim $::env($name)]
}

# DESIGN
foreach lib [need VIEW_LIBS] {
  read_liberty $lib
}
foreach lef [need VIEW_LEFS] {
  read_lef $lef
}
read_def [need VIEW_DEF]
read_spef [need VIEW_SPEF]
set sdc [need VIEW_SDC]
set ::clock_tree_built 1
read_sdc $sdc

# CLOCK ARRIVAL AT THE PORT REGISTERS
# The port budgets count from the register nearest the mean clock arrival. Its early and late
# arrival at this corner, with the constraints' drivers and derates, turn them into plain figures.
set channel [open $sdc r]
set sdc_text [read $channel]
close $channel
set arrivals ""
foreach {match clock} [regexp -all -inline {at_mean_arrival\s+(\S+?)\]} $sdc_text] {
  set words [at_mean_arrival $clock]
  if {[lsearch $words -reference_pin] < 0} {
    puts "handoff: at_mean_arrival $clock gave no register"
    exit 1
  }
  set reference [lindex $words end]
  with_output_to_variable text [list report_arrival -digits 6 $reference]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    puts "handoff: no rising arrival of $clock at [get_full_name $reference]"
    exit 1
  }
  append arrivals "$clock [get_full_name $reference] $early $late\n"
}
set output [need VIEW_ARRIVALS]
set channel [open $output.new w]
puts -nonewline $channel $arrivals
close $channel
file rename -force $output.new $output
