include = ["signoff/amo_slice_1200mhz.limits.toml", "signoff/amo_slice_common.toml"]
design = "designs/amo_slice_1200mhz.json"

# 1.2 GHz grade, clk 833 ps
[[mode]]
name = "func"
sdc = ["constraints/amo_slice/func.sdc"]
vars = { SPEED_GRADE = "1200mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/amo_slice/shift.sdc"]
vars = { SPEED_GRADE = "1200mhz" }

# port budgets of this grade, derived in the slice's budget document
[[timing.port]]
name = ["rsp*"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["bk*"]
input_ns = [0.0, 0.353]
output_ns = [0.0, 0.393]

# target of release 2.0 (design plan, Targets of release 2.0)
[[goal]]
figure = "power_mw"
max = 5.65
