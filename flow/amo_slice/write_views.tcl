set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The top adds its own trunk as source latency, so the view carries only the
# slice's tree.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name amo_slice_$corner $out/amo_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/amo_slice.lef
}
report_clock_latency -digits 1
