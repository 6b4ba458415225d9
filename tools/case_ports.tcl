# test_mode and scan_en are held by case analysis in the flow's constraints, so laypnr's repair
# leaves their nets alone (RSZ-9702), but they switch in the other mode and sign-off holds them
# to the slew limit. -case_ports repairs them with the rest, with the flow's slew margin.
set margin 0
if {[info exists ::env(SLEW_MARGIN)] && $::env(SLEW_MARGIN) ne ""} {
  set margin $::env(SLEW_MARGIN)
}
repair_design -case_ports -slew_margin $margin
