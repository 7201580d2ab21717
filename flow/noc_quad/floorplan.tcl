# noc_quad floorplan

# Outline
# The synthesis at 833 ps gives 5,498 um2 of cells with 9,861 flops. The
# scan swap adds 0.073 um2 a flop (DFFHQNx1 to SDFHx1), 719 um2, the taps
# about 70 um2 and the eight reorder macros 8 x 8.36 x 33.6 = 2,247 um2, so
# 8,534 um2 in all. At 56% that needs a core of 15,240 um2, a square of
# 123.4 um. The die is 126.144 um a side (292 x 0.432 um, so that the M4 and
# M5 tracks and the site grid line up wherever the top places the block),
# and a 1.08 um margin leaves a core of 123.98 x 123.93 um (459 rows),
# 15,365 um2, at 55.6%.
set core_margin 1.08
set row_count [expr {int(($die_height - 2 * $core_margin) / 0.27)}]
set core_top [expr {$core_margin + $row_count * 0.27}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]
source $platform/openRoad/make_tracks.tcl

# Macro row
# The row sits under a band of 30 rows for the requester pin registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set slot [expr {[$core dx] / double($dbu) / 4}]
set macro_width 8.36
set macro_height 33.6
set channel 11.88
set band_rows 30
set macro_y [expr {$core_top - $band_rows * 0.27 - $macro_height}]
set macro_y [expr {$core_margin + floor(($macro_y - $core_margin) / 0.27) * 0.27}]

# Requester pins, north
# Port 0 is westmost, and each port's requests come ahead of its responses.
for {set port 0} {$port < 4} {incr port} {
  set from [expr {$core_left + $port * $slot}]
  place_pin_row [port_pins $port] north M5 [expr {$from + 0.5}] [expr {$from + $slot - 0.5}]
}

# Channel, configuration and test pins, south
# The clock pin is at the centre of the edge, where the top's trunk ends.
set middle [expr {$die_width / 2}]
set misc_width 14.0
set channel_width [expr {($die_width - $misc_width) / 4}]
for {set index 0} {$index < 4} {incr index} {
  set from [expr {$index * $channel_width + ($index >= 2 ? $misc_width : 0) + 0.5}]
  place_pin_row [channel_pins $index] south M5 $from [expr {$from + $channel_width - 1.0}]
}
set names [list cfg_valid cfg_write {*}[bus_bits cfg_addr 10 0] {*}[bus_bits cfg_wdata 32 0] \
  {*}[bus_bits cfg_rdata 32 0] cfg_busy]
place_pin_row $names south M5 [expr {$middle - $misc_width / 2 + 0.5}] [expr {$middle - 0.5}]
place_pin_row clk south M5 $middle $middle
set names [list rst_n scan_en {*}[bus_bits part_id 2 0] {*}[bus_bits scan_in 4 0] {*}[bus_bits scan_out 4 0]]
place_pin_row $names south M5 [expr {$middle + 0.5}] [expr {$middle + 4.0}]

# Cross links, east and west
# Both edges keep to the southern two thirds, below the macro row.
set link_top [expr {$macro_y - 2.0}]
set east [concat [link_pins 1 out] [link_pins 1 in] [link_pins 2 out]]
set west [concat [link_pins 3 in] [link_pins 3 out] [link_pins 2 in]]
place_pin_row $east east M4 [expr {$core_margin + 1.0}] $link_top
place_pin_row $west west M4 [expr {$core_margin + 1.0}] $link_top

# Reorder macros
# Each port's pair sits under its l2_ pins, below the band of pin registers.
# The low half is mirrored so that both pin edges face the logic channel
# between them; that channel carries the macro pins and the read data to
# the output registers, so it is wider than the 10 um it needs on M3 and M5.
foreach pair [macro_pairs] {
  lassign $pair label low high from to
  if {$low eq "NULL" || $high eq "NULL"} {
    utl::error FLW 30 "no reorder macro found behind the l2_rsp_flit pins of $label"
  }
  set centre [expr {($from + $to) / 2}]
  place_macro -macro_name [$low getName] -orientation MY \
    -location [list [expr {$centre - $channel / 2 - $macro_width}] $macro_y]
  place_macro -macro_name [$high getName] -orientation R0 \
    -location [list [expr {$centre + $channel / 2}] $macro_y]
}

# Taps and macro keep-outs
# Rows stop 1.5 um short of each macro, which also clears the narrow gaps
# between neighbouring pairs, and every row piece left beside a macro gets a
# tap at each end.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_tag \
  -endcap_master TAPCELL_ASAP7_75t_$primary_tag -halo_width_x 1.5 -halo_width_y 1.08
