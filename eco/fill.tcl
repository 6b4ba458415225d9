# ECO FILL
# Fill goes back into the sites left free, and every new cell and fill cell joins the supplies.
source $::env(ECO_LOAD_TCL)
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set before [llength [$block getInsts]]
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose
puts "eco fill: [expr {[llength [$block getInsts]] - $before}] fill cells placed"
write_db $::env(ECO_OUTPUT)
