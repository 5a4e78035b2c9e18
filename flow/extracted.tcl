# ============================================================================
# extracted.tcl    Routed level loaded with its extracted parasitics
# ============================================================================

# Extraction drops the router's patches from the database, so it runs in a
# session of its own, and this session reads the database as it was routed
proc read_extracted {database spef} {
  global level
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef \
    openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
  file delete -force $level.totCap

  read_db $database
  uplevel #0 {source flow/load.tcl}
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
