# Bank macros and pins

# Align macros to rows and to the M4 tracks that their pins lie on, both
# counted from the die origin
set macro_y_pitch 2.16

# Place the key macros at the north-east corner
set rams [find_macros fakeram7_64x256]
set ram_y [snap [expr {$core_y1 - 46.8}] 0 $macro_y_pitch]
set west_edge [place_macro_pair_from_east {*}$rams $core_x1 $ram_y $cfg(ram_channel)]

# Place register-file pairs westwards, back to back
set regfiles [find_macros fakeregfile_128x64]
set regfile_y [snap [expr {$core_y1 - 33.6}] 0 $macro_y_pitch]
for {set index [expr {[llength $regfiles] - 2}]} {$index >= 0} {incr index -2} {
  set pair [lrange $regfiles $index [expr {$index + 1}]]
  set west_edge [place_macro_pair_from_east {*}$pair $west_edge $regfile_y $cfg(regfile_channel)]
}

# Order pins west to east: shared controls, table, lane 0, lane 1
set pins [expand_ports {
  rst_n scan_en scan_in* scan_out* req_epoch rsp_ready rsp_swept clk
  req_tb_op* req_tb_set* req_tb_key* rsp_dr_valid rsp_dr_key* rsp_dr_sum* rsp_dr_count*
  req_cm0_valid req_cm0_row* req_cm0_index* req_cm0_bytes* req_cm0_packets* rsp_cm0_bytes*
  req_ex0_valid req_ex0_set* req_ex0_key* req_ex0_bytes* req_ex0_packets* rsp_ex0_answer*
  req_cm1_valid req_cm1_merged req_cm1_row* req_cm1_index* req_cm1_bytes* req_cm1_packets* rsp_cm1_bytes*
  req_ex1_valid req_ex1_merged req_ex1_set* req_ex1_key* req_ex1_bytes* req_ex1_packets* rsp_ex1_answer*
}]

# Cluster them at the east end of the south edge
set pins_x [expr {$core_x1 - 1.0 - [llength $pins] * $cfg(pin_step)}]
place_south_pins $pins $cfg(pin_layer) $pins_x $cfg(pin_step)
puts [format "Placed %d pins from x = %.3f" [llength $pins] $pins_x]
