# ----------------------------------------------------------------------------
# views_abstract.tcl  Abstract and netlists of the final database
# ----------------------------------------------------------------------------
set views_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)

# Abstract
write_abstract_lef -bloat_occupied_layers $views_dir/tiering_engine.lef

# Physical-only cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}

# Netlists
write_verilog -remove_cells $physical_only $views_dir/tiering_engine.v
write_verilog -include_pwr_gnd $views_dir/tiering_engine_pg.v
