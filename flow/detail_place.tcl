read_db build/srif/scan_stitch.odb
source flow/kit.tcl

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

write_db build/srif/detail_place.odb
