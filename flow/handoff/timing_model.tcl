set corner $::env(HANDOFF_CORNER)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# No source latency is set, unlike in the slice's views, because the whole
# tree of the top lies inside its model.
write_timing_model -library_name pincoya_amo_$corner $::env(HANDOFF_OUT)/pincoya_amo_$corner.lib
report_clock_latency -digits 1
