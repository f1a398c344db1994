# ----------------------------------------------------------------------------
# views_abstract.tcl  Abstract and netlists of the final database
# ----------------------------------------------------------------------------
set view $::env(VIEWS_DIR)/$::env(VIEWS_NAME)
read_db $::env(VIEWS_DB)

# Abstract
write_abstract_lef -bloat_occupied_layers $view.lef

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
write_verilog -remove_cells $physical_only $view.v
write_verilog -include_pwr_gnd ${view}_pg.v
