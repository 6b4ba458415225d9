# Rows are cut around each macro and its halo, and taps go every 14 um so no cell is over 15 um from one.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo
