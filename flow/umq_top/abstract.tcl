# =============================================================================
# abstract.tcl  Top LEF and one Liberty view for a corner
# =============================================================================

set corner $::env(TOP_VIEW_CORNER)
set libraries [dict get {
  slow    WC_NLDM_LIB_FILES
  typical TC_NLDM_LIB_FILES
  fast    BC_NLDM_LIB_FILES
} $corner]

# Only this corner's cells and slice view are loaded, so the view gets
# their delays alone.
read_db $::env(TOP_VIEW_DB)
foreach file [concat $::env($libraries) $::env(TOP_VIEW_SLICE_LIB)] {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_VIEW_SPEF)

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name umq_top_$corner $::env(TOP_VIEWS)/umq_top_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/umq_top.lef
}
