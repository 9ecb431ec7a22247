# ===========================================================================
# abstract.tcl  Slice LEF and one Liberty view for a corner
# ===========================================================================

set corner $::env(SLICE_VIEW_CORNER)
set libraries [dict get {
  slow    WC_NLDM_LIB_FILES
  typical TC_NLDM_LIB_FILES
  fast    BC_NLDM_LIB_FILES
} $corner]

# Only this corner's cells are loaded, so the view gets their delays alone.
read_db $::env(SLICE_VIEW_DB)
foreach file [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc $::env(SLICE_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLICE_VIEW_SPEF)

# The view holds the block's own insertion delay, not the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name umq_slice_$corner $::env(SLICE_VIEWS)/umq_slice_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/umq_slice.lef
}
