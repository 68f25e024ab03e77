# The sign-off's cut resistances and extraction rules. Extraction rewrites the wire encoding
# of every net, and detailed_route then reads those wires as millions of shorts and area
# errors, so a database is only extracted after it has been written or in a session of its own.
proc extract {spef} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
