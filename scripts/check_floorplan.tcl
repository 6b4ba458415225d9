set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}
proc pass {text} {
  puts "pass $text"
}
proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL setting $name is not given"
    exit 1
  }
  return [string trim $::env($name)]
}

# TARGETS
set target_utilization 0.46
set utilization_tolerance 0.01
set target_aspect 1.1
set aspect_tolerance 0.01
set planned_die {0 0 2254.000 2053.600}
set planned_core {10.120 10.880 2243.880 2042.720}
set top_routing_layer met4
set least_halo 2.0
set planned_sides {
  west {rx_tdata* rx_tvalid rx_tready}
  east {cor_tdata* cor_tvalid cor_tready}
  north {car0_* car1_* car2_* car3_* tx_clk}
  south {hclk scan_clk hsel hwrite hready haddr* htrans* hsize* hwdata* hrdata* hreadyout hresp
         hresetn *_rst_n *_stop test_mode scan_en scan_in* scan_out*}
}

# FLOORPLAN TARGETS
# The values of each floorplan are typed in here, not read from its scripts, since the check
# holds those scripts' result to the plan.
set floorplan [need FLOORPLAN]
switch -- $floorplan {
  banded {
    set planned_macros {
      u_ref_mem0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 R180
      u_ref_mem1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 MX
      u_ref_mem2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 MX
      u_ref_mem3.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 MX
      u_rx_mem.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 MX
      u_gram_mem0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 R0
      u_gram_mem1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 R0
      u_gram_mem2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 R0
    }
    lappend planned_sides west rx_clk
    set planned_regions {rx_synchronizers 8 {}}
  }
  side_columns {
    set planned_macros {
      u_ref_mem0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 R180
      u_ref_mem1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 R180
      u_ref_mem2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 R180
      u_ref_mem3.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 R180
      u_rx_mem.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 R0
      u_gram_mem0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 MX
      u_gram_mem1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 MX
      u_gram_mem2.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 MX
    }
    set planned_columns {
      west {u_ref_mem0.u_macro u_ref_mem1.u_macro u_ref_mem2.u_macro u_ref_mem3.u_macro}
      east {u_rx_mem.u_macro u_gram_mem0.u_macro u_gram_mem1.u_macro u_gram_mem2.u_macro}
    }
    set edge_channel 40.0   ;# from the die-side core edge to each column
    set least_channel 50.0  ;# between macros, and between the columns
    lappend planned_sides south rx_clk
    set planned_regions {
      rx_synchronizers 8 {u_cor_reset.* u_est_reset.* u_cor_stop.u_stop_sync.* u_est_stop.u_stop_sync.*}
      reference_builder0 1 u_ref_builder0.*
      reference_builder1 1 u_ref_builder1.*
      reference_builder2 1 u_ref_builder2.*
      reference_builder3 1 u_ref_builder3.*
    }
  }
  default {
    puts "FAIL floorplan $floorplan has no planned values in this check"
    exit 1
  }
}

# SETTINGS
if {[need MAX_ROUTING_LAYER] eq $top_routing_layer} {
  pass "settings: top routing layer is $top_routing_layer"
} else {
  fail "settings: top routing layer is $::env(MAX_ROUTING_LAYER), planned $top_routing_layer"
}
if {abs([need FLOORPLAN_UTILIZATION] - $target_utilization) > 1e-6} {
  fail "settings: utilization is $::env(FLOORPLAN_UTILIZATION), planned $target_utilization"
}
if {abs([need FLOORPLAN_ASPECT_RATIO] - $target_aspect) > 1e-6} {
  fail "settings: aspect ratio is $::env(FLOORPLAN_ASPECT_RATIO), planned $target_aspect"
}
set halo [lindex [need MACRO_PLACE_HALO] 0]

# DESIGNS
foreach name {FLOORPLAN_DEF PLACED_DEF} {
  if {![file readable [need $name]]} {
    puts "FAIL $name: [need $name] cannot be read"
    exit 1
  }
}
foreach lef [concat [need TECH_LEF] [need SC_LEF] [need ADDITIONAL_LEFS]] {
  if {![file readable $lef]} {
    puts "FAIL LEF $lef cannot be read"
    exit 1
  }
  read_lef $lef
}

proc load {def} {
  set db [ord::get_db]
  foreach chip [list [$db getChip]] {
    if {$chip ne "NULL"} { odb::dbChip_destroy $chip }
  }
  read_def $def
  return [ord::get_db_block]
}

proc microns {block value} {
  expr {double($value) / [$block getDefUnits]}
}

proc area {block width height} {
  expr {[microns $block $width] * [microns $block $height]}
}

# OUTLINE
# Die and core are fixed since RTL freeze, so both designs must have exactly these.
proc outline {block box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [microns $block $value] }
}
foreach name {FLOORPLAN_DEF PLACED_DEF} {
  set block [load $::env($name)]
  foreach {kind box planned} [list die [$block getDieArea] $planned_die core [$block getCoreArea] $planned_core] {
    set built [outline $block $box]
    set text "$kind of [file tail $::env($name)] is $built um, planned [lmap value $planned { format %.3f $value }]"
    if {$built eq [lmap value $planned { format %.3f $value }]} { pass $text } else { fail $text }
  }
}

# UTILIZATION AND ASPECT AT THE FLOORPLAN
# Standard cells and macros over the core, before taps are added.
set block [load $::env(FLOORPLAN_DEF)]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area $block [[$inst getBBox] getDX] [[$inst getBBox] getDY]]}]
}
set utilization [expr {$used / [area $block [$core dx] [$core dy]]}]
set aspect [expr {double([$core dx]) / [$core dy]}]
set text "utilization [format %.2f [expr {100 * $utilization}]] % at the floorplan, planned [expr {100 * $target_utilization}] %"
if {abs($utilization - $target_utilization) <= $utilization_tolerance} { pass $text } else { fail $text }
set text "aspect [format %.3f $aspect] (core [format %.2f [microns $block [$core dx]]] x [format %.2f [microns $block [$core dy]]] um), planned $target_aspect"
if {abs($aspect - $target_aspect) <= $aspect_tolerance} { pass $text } else { fail $text }

# MACROS IN THE PLACED DESIGN
set block [load $::env(PLACED_DEF)]
set core [$block getCoreArea]
set found {}
foreach {name master orientation} $planned_macros {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "macro $name is missing"
    continue
  }
  lappend found $name
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ne $master} {
    fail "macro $name is a [[$inst getMaster] getName], planned $master"
  }
  if {[$inst getOrient] ne $orientation} {
    fail "macro $name is turned [$inst getOrient], planned $orientation"
  } else {
    pass "macro $name is turned $orientation"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }

  # Keep-out: a hard blockage over the macro and its halo, and no row within the halo
  set margin [expr {round($least_halo * [$block getDefUnits])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= [$box xMin] - $margin && [$area yMin] <= [$box yMin] - $margin
        && [$area xMax] >= [$box xMax] + $margin && [$area yMax] >= [$box yMax] + $margin} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "macro $name has no keep-out of $least_halo um"
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] + $margin && [$area xMax] > [$box xMin] - $margin
        && [$area yMin] < [$box yMax] + $margin && [$area yMax] > [$box yMin] - $margin} {
      fail "macro $name has the row [$row getName] within its halo"
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $found} {
    fail "macro [$inst getName] is not in the floorplan plan"
  }
}

# Macros clear of each other
foreach first $found {
  foreach second [lrange $found [expr {[lsearch $found $first] + 1}] end] {
    set a [[$block findInst $first] getBBox]
    set b [[$block findInst $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros $first and $second overlap"
    }
  }
}

# Manufacturing grid
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach name $found {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}

# Banded rows: flush west ends and the channel widths of both rows
proc gaps {block core names} {
  set edges [list [$core xMin]]
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    lappend edges [$box xMin] [$box xMax]
  }
  lappend edges [$core xMax]
  lmap {left right} $edges { microns $block [expr {$right - $left}] }
}
if {$floorplan eq "banded"} {
  foreach name {u_rx_mem.u_macro u_gram_mem0.u_macro} {
    if {$name in $found && [[[$block findInst $name] getBBox] xMin] != [$core xMin]} {
      fail "macro $name is not flush with the west edge of the core"
    }
  }
  set carrier {u_ref_mem0.u_macro u_ref_mem1.u_macro u_ref_mem2.u_macro u_ref_mem3.u_macro}
  set gram {u_gram_mem0.u_macro u_gram_mem1.u_macro u_gram_mem2.u_macro}
  if {[llength [lmap name [concat $carrier $gram] { expr {$name in $found ? $name : [continue]} }]] == 7} {
    set widths [gaps $block $core $carrier]
    set text "carrier-memory row channels [lmap width $widths { format %.2f $width }] um, planned 30 or more outside and 60 inside"
    if {[lindex $widths 0] >= 30 - 0.5 && [lindex $widths end] >= 30 - 0.5
        && [llength [lmap width [lrange $widths 1 end-1] { expr {abs($width - 60) <= 0.5 ? [continue] : $width }}]] == 0} {
      pass $text
    } else {
      fail $text
    }
    set widths [lrange [gaps $block $core $gram] 1 end-1]
    set text "Gram row gaps [lmap width $widths { format %.2f $width }] um, planned 60"
    if {[llength [lmap width $widths { expr {abs($width - 60) <= 0.5 ? [continue] : $width }}]] == 0} {
      pass $text
    } else {
      fail $text
    }
  }

  # Soft blockages over the channels of both macro rows
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
  }
  set text "$soft soft blockages over the channels, planned 7"
  if {$soft >= 7} { pass $text } else { fail $text }
}

# Side columns: the channels at the die edges, the channels within each column from the bottom up
# with their soft blockages, and the space between the columns
proc soft_covers {block x0 y0 x1 y1} {
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      return 1
    }
  }
  return 0
}
if {$floorplan eq "side_columns"} {
  set spans {}
  foreach {side names} $planned_columns {
    if {[llength [lmap name $names { expr {$name in $found ? $name : [continue]} }]] < [llength $names]} continue
    set boxes [lmap name $names { [$block findInst $name] getBBox }]
    set edges [lmap box $boxes { microns $block [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}] }]
    set text "$side column lies [lmap edge $edges { format %.2f $edge }] um from the core edge, planned $edge_channel"
    if {[llength [lmap edge $edges { expr {abs($edge - $edge_channel) <= 0.5 ? [continue] : $edge }}]] == 0} {
      pass $text
    } else {
      fail $text
    }

    set bottom [microns $block [expr {[[lindex $boxes 0] yMin] - [$core yMin]}]]
    set text "$side column stands [format %.2f $bottom] um above the south core edge, planned $edge_channel"
    if {abs($bottom - $edge_channel) <= 0.5} { pass $text } else { fail $text }

    set widths {}
    set covered 0
    foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
      lappend widths [microns $block [expr {[$upper yMin] - [$lower yMax]}]]
      incr covered [soft_covers $block [expr {max([$lower xMin], [$upper xMin])}] [$lower yMax] \
        [expr {min([$lower xMax], [$upper xMax])}] [$upper yMin]]
    }
    set text "$side column channels [lmap width $widths { format %.2f $width }] um from the bottom, planned $least_channel or more"
    if {[llength [lmap width $widths { expr {$width >= $least_channel - 0.5 ? [continue] : $width }}]] == 0} {
      pass $text
    } else {
      fail $text
    }
    set text "$side column has $covered of [llength $widths] channels under soft blockages"
    if {$covered == [llength $widths]} { pass $text } else { fail $text }
    dict set spans $side [list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]]
  }
  if {[dict size $spans] == 2} {
    set width [microns $block [expr {[lindex [dict get $spans east] 0] - [lindex [dict get $spans west] 1]}]]
    set text "columns [format %.2f $width] um apart, planned $least_channel or more"
    if {$width >= $least_channel} { pass $text } else { fail $text }
  }
}

# PINS
set die [$block getDieArea]
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -integer -index 1 [lmap {key value} $distances { list $key $value }]] 0 0]
  set planned ""
  foreach {candidate patterns} $planned_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set planned $candidate }
    }
  }
  if {$planned eq ""} {
    fail "port $name has no planned side"
  } elseif {$side ne $planned} {
    fail "port $name is on the $side side, planned $planned"
  } else {
    dict incr sides $side
  }
  dict set position $name [list $x $y]
}
dict for {side count} $sides {
  pass "$count ports on the $side side as planned"
}

# The receive clock enters at the height of the carrier-memory row in the banded floorplan and at
# the south centre in the side columns, tx_clk at the north centre in both.
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
lassign [dict get $position rx_clk] x y
if {$floorplan eq "banded"} {
  set carrier [[$block findInst u_ref_mem0.u_macro] getBBox]
  if {$y >= [$carrier yMin] && $y <= [$carrier yMax]} {
    pass "rx_clk enters beside the carrier-memory row"
  } else {
    fail "rx_clk enters at y = [format %.1f [microns $block $y]] um, outside the carrier-memory row"
  }
} elseif {abs($x - $centre) <= 0.02 * [$die dx]} {
  pass "rx_clk enters at the south centre"
} else {
  fail "rx_clk enters at x = [format %.1f [microns $block $x]] um, away from the centre"
}
lassign [dict get $position tx_clk] x y
if {abs($x - $centre) <= 0.02 * [$die dx]} {
  pass "tx_clk enters at the north centre"
} else {
  fail "tx_clk enters at x = [format %.1f [microns $block $x]] um, away from the centre"
}

# Each clock root sits beside its clock pin. The rx_clk domains of a release 2.0 layout share one
# mux, below which each has its root gate and its head.
if {[$block findInst u_cor_clock.u_head.u_cell] ne "NULL"} {
  set clock_cells {
    u_rx_clock_mux.u_cell rx_clk
    u_cor_clock.u_gate.u_cell rx_clk u_cor_clock.u_head.u_cell rx_clk
    u_est_clock.u_gate.u_cell rx_clk u_est_clock.u_head.u_cell rx_clk
  }
} else {
  set clock_cells {
    u_cor_clock.u_mux.u_cell rx_clk u_cor_clock.u_gate.u_cell rx_clk
    u_est_clock.u_mux.u_cell rx_clk u_est_clock.u_gate.u_cell rx_clk
  }
}
lappend clock_cells u_ref_clock.u_mux.u_cell tx_clk u_ref_clock.u_gate.u_cell tx_clk
lappend clock_cells u_ctl_clock.u_mux.u_cell hclk u_ctl_clock.u_gate.u_cell hclk
foreach {cell pin} $clock_cells {
  lassign [dict get $position $pin] x y
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    fail "clock root $cell is missing"
    continue
  }
  set box [$inst getBBox]
  set distance [microns $block [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]]
  set text "clock root $cell lies [format %.0f $distance] um from $pin, planned within 60 um"
  if {$distance <= 60} { pass $text } else { fail $text }
}

# Placement regions hold their registers, and where the plan names their units, every cell of them
foreach {name least units} $planned_regions {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    fail "region $name is missing"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set members {}
  set outside 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set members [$inst getName] 1
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMin] || [$cell yMin] < [$box yMin] || [$cell xMax] > [$box xMax] || [$cell yMax] > [$box yMax]} {
        incr outside
      }
    }
  }
  set text "region $name holds [dict size $members] instances, $outside outside it, planned $least or more"
  set left 0
  if {[llength $units]} {
    foreach inst [$block getInsts] {
      set cell [$inst getName]
      if {![dict exists $members $cell] && [llength [lmap unit $units { expr {[string match $unit $cell] ? 1 : [continue]} }]]} {
        incr left
      }
    }
    append text ", with $left cells of [join $units {, }] left out"
  }
  if {[dict size $members] >= $least && !$outside && !$left} { pass $text } else { fail $text }
}

# SUPPLY PINS
# Every power pin must be on VDD and every ground pin on VSS, the cells that placement added too.
set open 0
set example ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr open
      if {$example eq ""} {
        set example "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    }
  }
}
set text "[llength [$block getInsts]] instances with every power pin on VDD and every ground pin on VSS"
if {$open} {
  fail "$open supply pins are off their supply, such as $example"
} else {
  pass $text
}

# SCAN CHAINS
# The chains are traced in the placed design from each scan_in port to its scan_out port, through
# any buffer that repair put on the way, and compared with the chain report of the stitching step.
set planned_chains {
  0 control u_ctl_clock
  1 reference u_ref_clock
  2 correction u_cor_clock
  3 correction u_cor_clock
  4 correction u_cor_clock
  5 estimator u_est_clock
  6 estimator u_est_clock
  7 estimator u_est_clock
}
set synchronizer_pattern {*.stage\[[01]\]*}
set enable_fanout 32

proc plain {name} {
  string map {\\ {}} $name
}

proc is_buffer {inst} {
  regexp {__((clk)?(buf|inv|bufinv|bufbuf)|dlygate4sd[0-9]|clkdlybuf4s[0-9]+|dlymetal6s[0-9]s)_[0-9]+$} [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL" && [$master findMTerm Q] ne "NULL"}
}

# Scan inputs and scan_out ports that a net reaches through buffers and through the port gates,
# which AND the chain with a net of the scan_en tree.
proc scan_loads {net enable_nets} {
  set loads {}
  set front [list $net]
  while {[llength $front]} {
    set front [lassign $front net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [output_of $inst]
      if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
        lappend loads [list flop $inst]
      } elseif {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      } elseif {[is_buffer $inst]} {
        lappend front [$output getNet]
      } elseif {[regexp {__and2_[0-9]+$} [[$inst getMaster] getName]]} {
        set others [lmap it [$inst getITerms] { expr {[$it isInputSignal] && $it ne $iterm ? [$it getNet] : [continue]} }]
        if {[llength $others] == 1 && [dict exists $enable_nets [lindex $others 0]]} {
          lappend front [$output getNet]
        }
      }
    }
  }
  return $loads
}

# A flop's clock is traced back through clock gates and buffers to the first root cell of a domain,
# which gives its wrapper. The trace never passes the root gate or head of an rx_clk domain, so
# it never reaches the mux that both rx_clk domains share.
proc clock_root {inst root_cells} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "no clock root" }
    set name [plain [$driver getName]]
    if {[dict exists $root_cells $name]} { return [dict get $root_cells $name] }
    if {[$driver findITerm CLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      set net [lindex [lmap it [$driver getITerms] { expr {[$it isInputSignal] ? [$it getNet] : [continue]} }] 0]
    } else {
      return "$name, which is no domain root"
    }
  }
  return "no clock root"
}

if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
  set report [need SCAN_CHAIN_REPORT]
  set reported {}
  if {![file readable $report]} {
    fail "scan chains: the chain report $report cannot be read"
  } else {
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*(#|$)} $line]} continue
      lassign $line bit position domain name
      dict lappend reported $bit $name
    }
    close $handle
  }

  # scan_en reaches every scan enable through buffers, each driving a bounded fanout
  set enable_net [[$block findBTerm scan_en] getNet]
  set tree [list $enable_net]
  set enable_nets [dict create $enable_net 1]
  set worst 0
  set direct 0
  set reached {}
  for {set index 0} {$index < [llength $tree]} {incr index} {
    set net [lindex $tree $index]
    set loads [lmap it [$net getITerms] { expr {[$it isInputSignal] ? $it : [continue]} }]
    set worst [expr {max($worst, [llength $loads])}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend tree [[output_of $inst] getNet]
        dict set enable_nets [[output_of $inst] getNet] 1
      } else {
        if {$net eq $enable_net} { incr direct }
        dict set reached [plain [$inst getName]]/[[$iterm getMTerm] getName] 1
      }
    }
  }
  set missing 0
  foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce ne "NULL" && ![dict exists $reached [plain [$inst getName]]/SCE]} { incr missing }
  }
  set text "scan_en: [expr {[llength $tree] - 1}] buffers, fanout at most $worst, $direct loads on the port net, $missing enables not reached"
  if {!$direct && !$missing && $worst <= $enable_fanout && [llength $tree] > 1} {
    pass $text
  } else {
    fail "$text (planned a buffer tree of fanout $enable_fanout at most)"
  }

  # Chains from port to port
  source [file join [file dirname [info script]] clock_common.tcl]
  set root_cells {}
  foreach root [lsort -unique [lmap {bit domain root} $planned_chains { set root }]] {
    if {[catch {domain_roots $root} pins]} {
      fail "scan chains: $pins"
      continue
    }
    foreach pin $pins {
      dict set root_cells [plain [get_full_name [get_cells -of_objects $pin]]] $root
    }
  }
  set chained {}
  set lengths {}
  foreach {bit domain root} $planned_chains {
    set in_port [$block findBTerm "scan_in\[$bit\]"]
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
      fail "scan chain $bit: scan_in\[$bit\] drives nothing"
      continue
    }
    set names {}
    set net [$in_port getNet]
    set end ""
    while {1} {
      set loads [scan_loads $net $enable_nets]
      if {[llength $loads] != 1} {
        set end "[llength $loads] scan loads after [expr {[llength $names] ? [lindex $names end] : "scan_in\[$bit\]"}]"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$bit\]"} { set end "it reaches $object" }
        break
      }
      set name [plain [$object getName]]
      if {[dict exists $chained $name]} {
        set end "$name is reached twice"
        break
      }
      dict set chained $name $bit
      lappend names $name
      set flop_root [clock_root $object $root_cells]
      if {$flop_root ne $root} {
        fail "scan chain $bit ($domain): $name is clocked from $flop_root, not $root"
      }
      if {[string match $synchronizer_pattern $name]} {
        fail "scan chain $bit: synchronizer stage $name is on the chain"
      }
      set net [[$object findITerm Q] getNet]
    }
    if {$end ne ""} {
      fail "scan chain $bit ($domain) is broken: $end"
      continue
    }
    dict lappend lengths $domain [llength $names]
    if {![dict exists $reported $bit]} {
      fail "scan chain $bit is missing from the chain report"
    } elseif {[dict get $reported $bit] ne $names} {
      fail "scan chain $bit: the chain report differs from the placed design"
    } else {
      pass "scan chain $bit: $domain, [llength $names] flops from scan_in\[$bit\] to scan_out\[$bit\], as reported"
    }
  }

  # Chains per domain, balanced within it
  foreach domain {control reference correction estimator} {
    set planned [llength [lsearch -all [lmap {bit name root} $planned_chains { set name }] $domain]]
    set found [expr {[dict exists $lengths $domain] ? [dict get $lengths $domain] : {}}]
    set text "scan chains: $domain has [llength $found] of $planned planned, lengths [join $found {, }]"
    if {[llength $found] == $planned && [tcl::mathfunc::max 0 {*}$found] - [tcl::mathfunc::min {*}$found 0x7fffffff] <= 1} {
      pass $text
    } else {
      fail $text
    }
  }

  # Every flop but the synchronizer stages is a scan flop on a chain
  set flops 0
  set synchronizers 0
  set off {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL" || [$master isBlock]} continue
    incr flops
    set name [plain [$inst getName]]
    if {[string match $synchronizer_pattern $name]} {
      incr synchronizers
      if {[is_scan_flop $inst]} {
        fail "scan: synchronizer stage $name is a scan flop"
      }
    } elseif {![dict exists $chained $name]} {
      lappend off $name
    }
  }
  set text "scan: $flops flops, [dict size $chained] on chains, $synchronizers synchronizer stages off them"
  if {![llength $off]} {
    pass $text
  } else {
    fail "$text, [llength $off] others off them (first [lindex $off 0])"
  }

} else {
  puts "note scan chains are not inserted in this flow, so they are not checked"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
