# Global placement made legal by a plain detailed placement, for CI's floorplan check
read_db $::env(ODB)
detailed_placement
check_placement
write_db $::env(OUT)
