# Parasitics of the routed design, read at both corners
# The kit's extraction rules have one process corner, so both timing corners read the same file.

proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
