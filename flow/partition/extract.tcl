source flow/partition/libraries.tcl

read_db $::env(QM_EXTRACT_ODB)

# slow corner on the maximum RC rules and fast on the minimum
# extraction drops the router's patches, so it runs in a session of its own that writes no database
source flow/extract_corners.tcl
write_corner_spefs $::env(QM_EXTRACT_SPEF)
