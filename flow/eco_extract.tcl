# Parasitics of the routed layout

# Extract in a session of its own
# Extraction rewrites every net's wires in the database, and the detailed router then reads markers
# everywhere. The ECO reads the parasitics from this file and keeps its own wires untouched.
read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
puts "ECO: parasitics written to $::env(ECO_EXTRACT_SPEF)"
