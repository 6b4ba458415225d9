proc stop {message} {
  puts "floorplan probe: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return [string trim $::env($name)]
}

# INPUTS
foreach lef [setting PROBE_LEFS] {
  if {![file readable $lef]} {
    stop "LEF $lef cannot be read"
  }
  read_lef $lef
}
foreach name {PROBE_DEF PROBE_CHAINS} {
  if {![file readable [setting $name]]} {
    stop "$name [setting $name] cannot be read"
  }
}
read_def [setting PROBE_DEF]
set block [ord::get_db_block]
set out_dir [setting PROBE_DIR]
file mkdir $out_dir

# The chain report names instances without the escapes that the design keeps.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set flops [string map {\\ {}} [$inst getName]] $inst
  }
}
proc flop {name} {
  if {![dict exists $::flops $name]} {
    stop "$name of the chain report is no scan flop of the design"
  }
  dict get $::flops $name
}

set chains {}
set domains {}
set handle [open [setting PROBE_CHAINS]]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line bit position domain name
  dict lappend chains $bit $name
  dict set domains $bit $domain
}
close $handle

# CHOSEN FLOPS
# The estimator flop is one of its ungated branch where there is one, since only the head tells
# that branch from the correction domain's. Neither flop is the last of its chain, so that each
# has a successor on the chain.
proc head_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getMaster] getName]
    if {![regexp {__((clk)?(buf|inv)|clkdlybuf4s[0-9]+)_[0-9]+$} $master] || [string match *.u_head.* [$driver getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc chain_of {domain} {
  upvar 1 chains chains domains domains
  lmap bit [dict keys $chains] { expr {[dict get $domains $bit] eq $domain ? $bit : [continue]} }
}

set estimator ""
foreach bit [chain_of estimator] {
  set names [lrange [dict get $chains $bit] 0 end-1]
  foreach name $names {
    if {[head_of [flop $name]] eq "u_est_clock.u_head.u_cell"} {
      set estimator [list $bit $name]
      break
    }
  }
  if {$estimator ne ""} break
}
if {$estimator eq ""} {
  set bit [lindex [chain_of estimator] 0]
  set estimator [list $bit [lindex [dict get $chains $bit] 0]]
}
set bit [lindex [chain_of correction] 0]
set names [dict get $chains $bit]
set correction [list $bit [lindex $names [expr {[llength $names] / 2}]]]
lassign $estimator estimator_bit estimator_name
lassign $correction correction_bit correction_name
if {$estimator_bit eq "" || $correction_bit eq ""} {
  stop "the chain report has no estimator or no correction chain"
}

# SWAP
# The two flops trade their scan inputs, and their successors on the chains trade theirs, so
# both chains stay whole and keep their lengths.
proc successor {chains bit name} {
  set names [dict get $chains $bit]
  lindex $names [expr {[lsearch -exact $names $name] + 1}]
}
proc swap_inputs {first second} {
  set a [[flop $first] findITerm SCD]
  set b [[flop $second] findITerm SCD]
  set net_a [$a getNet]
  set net_b [$b getNet]
  $a disconnect
  $b disconnect
  $a connect $net_b
  $b connect $net_a
}
set estimator_next [successor $chains $estimator_bit $estimator_name]
set correction_next [successor $chains $correction_bit $correction_name]
swap_inputs $estimator_name $correction_name
swap_inputs $estimator_next $correction_next
write_def $out_dir/placed.def

# The chain report follows the swap, so that the domains are the only fault left.
set handle [open [setting PROBE_CHAINS]]
set text [read $handle]
close $handle
set report [open $out_dir/scan_chains.rpt w]
foreach line [split [string trimright $text \n] \n] {
  if {![regexp {^\s*(#|$)} $line]} {
    lassign $line bit position domain name
    if {$name eq $estimator_name} {
      set line "$bit $position $domain $correction_name"
    } elseif {$name eq $correction_name} {
      set line "$bit $position $domain $estimator_name"
    }
  }
  puts $report $line
}
close $report

set expected [open $out_dir/expected.txt w]
puts $expected "FAIL scan chain $correction_bit (correction): $estimator_name is clocked from u_est_clock, not u_cor_clock"
puts $expected "FAIL scan chain $estimator_bit (estimator): $correction_name is clocked from u_cor_clock, not u_est_clock"
close $expected
puts "floorplan probe: $estimator_name (chain $estimator_bit, clock from [head_of [flop $estimator_name]])\
  trades places with $correction_name (chain $correction_bit)"
