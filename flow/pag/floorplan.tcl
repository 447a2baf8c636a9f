# Top-level banks, macros and pins

set block [ord::get_db_block]

# Place the banks by name, mirrored but never rotated
dict for {name place} $cfg(banks) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no bank instance $name"
  }
  place_fixed $inst {*}$place
}

# Put soft blockages over the channels that cfg(blocked_channels) names, so
# that only repair buffers go there. The placer otherwise fills them, and
# the north banks' buses enter through the horizontal one.
lassign [dict get $cfg(banks) u_bank0] west_x south_y
lassign [dict get $cfg(banks) u_bank3] east_x north_y
set bank_master [[$block findInst u_bank0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set channels {}
if {"vertical" in $cfg(blocked_channels)} {
  lappend channels [list [expr {$west_x + $bank_width}] $south_y $east_x [expr {$north_y + $bank_height}]]
}
if {"horizontal" in $cfg(blocked_channels)} {
  lappend channels [list $west_x [expr {$south_y + $bank_height}] [expr {$east_x + $bank_width}] $north_y]
}
foreach channel $channels {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $channel { dbu $value }]]
  $blockage setSoft
  puts [format "Soft blockage over the channel (%.3f %.3f %.3f %.3f)" {*}$channel]
}

# Place each lane's delay-line macros as two pairs with facing pin edges,
# lane 0 in the west half and lane 1 mirrored about the centre line. Their
# tops stay a halo below the banks, on rows and M4 tracks.
set macro_y_pitch 2.16
set bank_y [lindex [dict get $cfg(banks) u_bank0] 1]
set macro_height [microns [[[ord::get_db] findMaster fakeregfile_32x46] getHeight]]
set macro_width [microns [[[ord::get_db] findMaster fakeregfile_32x46] getWidth]]
set macro_y [snap [expr {$bank_y - 2 * $cfg(macro_halo_y) - $macro_height}] 0 $macro_y_pitch]
set pair_width [expr {2 * $macro_width + $cfg(regfile_channel)}]
set die_width [lindex $cfg(die_area) 2]
set regfiles [find_macros fakeregfile_32x46]
foreach lane {0 1} {
  set lane_macros {}
  foreach inst $regfiles {
    if {[string match "g_lane\\\[$lane\\\].*" [string map {\\ {}} [$inst getName]]]} {
      lappend lane_macros $inst
    }
  }
  if {[llength $lane_macros] != 4} {
    error "lane $lane has [llength $lane_macros] delay-line macros, not 4"
  }
  foreach {west east} $lane_macros index {0 1} {
    set x [expr {$cfg(regfile_x) + $index * ($pair_width + $cfg(regfile_gap))}]
    if {$lane == 1} {
      set x [expr {$die_width - $x - $pair_width}]
    }
    place_macro_pair $west $east [snap $x $core_x0 $site_width] $macro_y $cfg(regfile_channel)
  }
}

# Read the pin order
set order_file [open $cfg(pin_order)]
set edges {}
foreach line [split [read $order_file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "edge,*" $line]} {
    continue
  }
  lassign [split $line ,] edge index pin layer
  dict lappend edges $edge $pin
  dict set pin_layers $edge $layer
}
close $order_file

# Spread the south pins evenly over the edge, a whole number of M5 tracks apart
set south [dict get $edges south]
set m5_pitch 0.048
set south_step [expr {floor($die_width / [llength $south] / $m5_pitch) * $m5_pitch}]
set south_x [expr {($die_width - ([llength $south] - 1) * $south_step) / 2}]
place_south_pins $south [dict get $pin_layers south] $south_x $south_step
puts [format "Placed %d south pins from x = %.3f, %.3f um apart" [llength $south] $south_x $south_step]

# Stack the west pins from the south, beside the hub strip, on M4 tracks
set west [dict get $edges west]
set west_layer [dict get $pin_layers west]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $west_layer]]
set y_origin [microns [lindex [$grid getGridY] 0]]
set y_pitch [expr {[microns [lindex [$grid getGridY] 1]] - $y_origin}]
set y [expr {$y_origin + ceil(($core_y0 - $y_origin) / $y_pitch) * $y_pitch}]
set width [microns [[[ord::get_db_tech] findLayer $west_layer] getWidth]]
set length 0.192
foreach name $west {
  place_pin -pin_name $name -layer $west_layer -location [list [expr {$length / 2}] $y] -pin_size [list $length $width]
  set y [expr {$y + $cfg(west_pin_step)}]
}
puts [format "Placed %d west pins up to y = %.3f" [llength $west] [expr {$y - $cfg(west_pin_step)}]]
if {$y > $bank_y} {
  error "west pins reach y = $y, beside the banks"
}
