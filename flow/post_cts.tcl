set block [ord::get_db_block]

# UNGATED BRANCHES BUILT ALONE
# The builder balances every branch against the gated tree by its count of levels, and counted
# each held delay cell as one level, so below them it padded the ungated branch with detours of
# its own (up to 2.1 ns for 94 sinks). Its cells there are taken out, the sinks (registers and the
# handshake return gates) go back onto the last held net, and that net gets a tree of its own,
# with nothing to balance against. The held cells above it set the branch's arrival.
proc ungated_sinks {net} {
  upvar 1 taken taken sinks sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkbuf|clkinv|buf|inv)_\d+$} $master] && ![$inst isDoNotTouch]} {
      lappend taken $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          ungated_sinks [$output getNet]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
}

set rebuilt {}
foreach root {u_cor_clock u_est_clock} {
  set delay [lmap inst [$block getInsts] { expr {[string match ${root}_free_delay* [$inst getName]] ? $inst : [continue]} }]
  if {[llength $delay] != 1} {
    error "ungated branch: found [llength $delay] delay cells of $root"
  }
  set net [[lindex $delay 0] findITerm X]
  set net [$net getNet]
  set taken {}
  set sinks {}
  ungated_sinks $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $taken {
    foreach iterm [$inst getITerms] {
      set inner [$iterm getNet]
      if {$inner ne "NULL" && $inner ne $net && [$iterm isOutputSignal]} {
        $iterm disconnect
        odb::dbNet_destroy $inner
      }
    }
    odb::dbInst_destroy $inst
  }
  puts "$root: ungated branch [$net getName], [llength $sinks] sinks, [llength $taken] builder cells taken out"
  lappend rebuilt [$net getName]
}
clock_tree_synthesis -clk_nets $rebuilt {*}$::env(CTS_ARGS)

# Port budgets count from the mean arrival at the registers, so the constraints are read again
# once the tree exists, and setup and hold are repaired against them.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

# The side columns' correction tree came out with its latest sinks 0.27 ns above its mean, behind
# a trunk that runs out to the middle of its sinks and back, so the router's own step evens it out
# before the repairs.
if {[info exists ::env(ARRANGEMENT_TCL)] && [info exists ::env(CLOCK_REPAIR_TCL)] && $::env(CLOCK_REPAIR_TCL) ne ""} {
  source $::env(CLOCK_REPAIR_TCL)
}

# The root gates and the tx_clk and hclk muxes were held only while the tree was built, and the
# repairs below may size them and buffer the scan_en and test_mode nets that end at them. The
# rx_clk mux, the heads and their delay cells stay as designed.
unset_dont_touch [get_cells {u_*_clock.u_mux.u_cell u_*_clock.u_gate.u_cell}]

# Nets of test_mode and scan_en are constant here but switch in the other mode, so they are
# repaired for slew as well, by the router's own step where the flow names one.
if {[info exists ::env(CASE_PORTS_TCL)] && $::env(CASE_PORTS_TCL) ne ""} {
  source $::env(CASE_PORTS_TCL)
}
source [file join [file dirname [info script]] test_nets.tcl]

source [file join [file dirname [info script]] hold_pads.tcl]
set before [hold_snapshot]
repair_timing_helper {*}[hold_repair_args]
hold_record cts func $before
set ::hold_stage cts
source [file join [file dirname [info script]] shift_hold.tcl]
detailed_placement
