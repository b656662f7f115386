set ::slice_views 1
source constraints/amo_slice/flow.sdc
