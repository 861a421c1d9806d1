# Faults for the abstract check, applied once the partition's DEF and its
# abstract are read: the abstract 0.216 um wider, and in the layout
# cfg_in_ready made an input, a second shape of lane_frame_2 on M4 at the
# west edge, and scan_out[3] under another name
set dbu [$block getDbUnitsPerMicron]
$master setWidth [expr {[$master getWidth] + round(0.216 * $dbu)}]
[$block findBTerm cfg_in_ready] setIoType INPUT
set bpin [lindex [[$block findBTerm lane_frame_2] getBPins] 0]
odb::dbBox_create $bpin [[$db getTech] findLayer M4] 0 [expr {10 * $dbu}] [expr {$dbu / 10}] [expr {11 * $dbu}]
[$block findBTerm {scan_out[3]}] rename scan_out_3
