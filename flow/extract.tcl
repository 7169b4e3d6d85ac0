# Extraction of the routed design, written as one SPEF for each corner, and read back into the corners
# of the session. Extraction drops the router's patches from the database, so it runs only after the
# database is written.
proc extract_corners {prefix corners} {
  foreach {layer ohms} $::extraction_cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $prefix.nominal.spef
  foreach {corner scale} $::extraction_capacitance_scale {
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $prefix.nominal.spef > $prefix.$corner.spef
    if {$corner in $corners} {
      read_spef -corner $corner $prefix.$corner.spef
    }
  }
  file delete $prefix.nominal.spef
}
