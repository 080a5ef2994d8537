# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc port_names { patterns } {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Clocks in the middle of the south edge, on M5 tracks
set middle [expr { $die_width / 2.0 }]
set track [expr { 0.012 + round(($middle - 0.012) / 0.048) * 0.048 }]
place_pin -pin_name core_clk -layer M5 -location [list [expr { $track - 0.96 }] 0.12] -pin_size {0.024 0.24}
place_pin -pin_name apb_clk -layer M5 -location [list [expr { $track + 0.96 }] 0.12] -pin_size {0.024 0.24}

# Resets beside the clocks
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr { $middle - 8 }] [expr { $middle + 8 }]] \
  -pin_names [port_names {core_rst_n apb_rst_n}]

# APB on the west half of the south edge
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" 10 [expr { $middle - 10 }]] \
  -pin_names [port_names {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr apb_irq}]

# Scan and test controls on the east half of the south edge
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr { $middle + 10 }] [expr { $die_width - 10 }]] \
  -pin_names [port_names {scan_* test_mode}]

# Decoder streams on the west edge
set_io_pin_constraint -region [format "left:%.3f-%.3f" 10 [expr { $die_height - 10 }]] \
  -pin_names [port_names {pix_in_* side_in_*}]

# Scaler output on the east edge, below the keep-out
set keepout 25.0
set_io_pin_constraint -region [format "right:%.3f-%.3f" 10 [expr { $die_height - $keepout - 10 }]] \
  -pin_names [port_names pix_out_*]
