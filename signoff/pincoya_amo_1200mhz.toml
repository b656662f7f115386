include = ["signoff/pincoya_amo_1200mhz.limits.toml", "signoff/pincoya_amo_common.toml"]
design = "designs/pincoya_amo_1200mhz.json"

# 1.2 GHz grade, clk 833 ps
[[mode]]
name = "func"
sdc = ["constraints/pincoya_amo/func.sdc"]
vars = { SPEED_GRADE = "1200mhz" }

[[mode]]
name = "slices_off"
sdc = ["constraints/pincoya_amo/slices_off.sdc"]
vars = { SPEED_GRADE = "1200mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/pincoya_amo/shift.sdc"]
vars = { SPEED_GRADE = "1200mhz" }

# sleep acknowledge, an east-edge output from a clk register, at the load-store budget
[[timing.port]]
name = ["pwr_sleep_ack"]
modes = ["func", "slices_off"]
output_ns = [0.0, 0.417]

# the hardened slice, from its own build and its run at this grade
[[macro]]
name = "amo_slice"
lef = "build/amo_slice/views/amo_slice.lef"
gds = "build/amo_slice/final.gds"
lib = { slow = "build/amo_slice/views/amo_slice_slow.lib", typical = "build/amo_slice/views/amo_slice_typical.lib", fast = "build/amo_slice/views/amo_slice_fast.lib" }
report = "build/signoff/amo_slice_1200mhz/report.json"

# targets of release 2.0 (design plan, Targets of release 2.0)
[[goal]]
figure = "power_mw"
max = 73.4
