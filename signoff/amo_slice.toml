include = ["signoff/amo_slice.limits.toml", "signoff/amo_slice_common.toml"]
design = "designs/amo_slice.json"

# base grade, clk 941 ps, on the layout built at 833 ps
[[mode]]
name = "func"
sdc = ["constraints/amo_slice/func.sdc"]
vars = { SPEED_GRADE = "base" }

[[mode]]
name = "shift"
sdc = ["constraints/amo_slice/shift.sdc"]
vars = { SPEED_GRADE = "base" }

# port budgets of this grade, derived in the slice's budget document
[[timing.port]]
name = ["rsp*"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.71]

[[timing.port]]
name = ["bk*"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.43]

# target of release 2.0 (design plan, Targets of release 2.0)
[[goal]]
figure = "power_mw"
max = 5.00
