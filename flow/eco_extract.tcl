# Extraction of a routed database for the ECO stage, in a session of its
# own. extract_parasitics re-encodes the database's wires in memory: on run
# 10's routed database it dropped the router's min-area patches on M2 (RECT,
# 114,381 in the DEF before, 258 after) and wrote each via stack as one
# VIA12 VIA23 path (23,923 after, none before). A database written after it
# fails sign-off's routing, DRC and LVS checks, so the ECO session never
# extracts its own database; it reads the SPEF that this session writes.
source [file join [file dirname [info script]] settings.tcl]

set extract_db $::env(EXTRACT_DB)
set extract_spef $::env(EXTRACT_SPEF)
read_db $extract_db
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $extract_spef
