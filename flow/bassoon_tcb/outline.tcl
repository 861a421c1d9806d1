# Top outline from the partition's abstract and the bank row
#
# The die is the wider of two rows: four partitions with their channels,
# and sixteen bank columns. Its height is then half its width, which
# leaves the band between the partition rows at least BAND_HEIGHT tall.
# The core is the whole die. Each partition row stands a short strip in
# from its die edge, and the strip holds the rows of the lane port
# buffers, a halo clear of the partitions.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partition [$db findMaster tcb_port]
set ram [$db findMaster fakeregfile_32x46]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set ram_width [expr {double([$ram getWidth]) / $dbu}]

# Width in steps of two sites, height in row pairs
set site [[$db findMaster $::env(TAP_CELL_NAME)] getSite]
set width_step [expr {2.0 * [$site getWidth] / $dbu}]
set height_step [expr {2.0 * [$site getHeight] / $dbu}]

set end $::env(DIE_END)
set partition_row [expr {4 * $partition_width + 3 * $::env(PARTITION_CHANNEL) + 2 * $end}]
set bank_width [expr {ceil((2 * $ram_width + $::env(BANK_CHANNEL)) / $width_step) * $width_step}]
set bank_row [expr {16 * $bank_width + 2 * $end}]
set die_width [expr {max($partition_row, $bank_row)}]
set die_width [expr {ceil($die_width / $width_step - 1e-6) * $width_step}]

# Port buffer strip at the north and south edges, in row pairs
set row_height [expr {double([$site getHeight]) / $dbu}]
set strip [expr {$::env(PORT_BUFFER_ROWS) * $row_height + $::env(MACRO_ROWS_HALO_Y)}]
set strip [expr {ceil($strip / $height_step - 1e-6) * $height_step}]

set die_height [expr {max(2 * ($partition_height + $strip) + $::env(BAND_HEIGHT), $die_width / 2)}]
set die_height [expr {ceil($die_height / $height_step - 1e-6) * $height_step}]
set band_height [expr {$die_height - 2 * ($partition_height + $strip)}]

puts [format "Outline: partition %.3f x %.3f um, partition row %.3f um, bank row %.3f um" \
  $partition_width $partition_height $partition_row $bank_row]
puts [format "Outline: die %.3f x %.3f um, port buffer strips %.3f um, band %.3f um" \
  $die_width $die_height $strip $band_height]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
