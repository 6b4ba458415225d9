# Every supply must be one piece before placement, or the run stops here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
