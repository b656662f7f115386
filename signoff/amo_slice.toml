include = "signoff/amo_slice.limits.toml"
design = "designs/amo_slice.json"

[files]
synth = "build/amo_slice/synth/synth.v"
def = "build/amo_slice/final.def"
gds = "build/amo_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amo_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amo_slice/shift.sdc"]

# port budgets, derived in the slice's budget document
[[timing.port]]
name = ["req*"]
input_ns = [0.025, 0.40]
output_ns = [0.0, 0.46]

[[timing.port]]
name = ["rsp*"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.71]

[[timing.port]]
name = ["bk*"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.43]

[[timing.port]]
name = ["rst_n", "scan_en"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.46]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops become scan flip-flops after the floorplan, and the chains are stitched after the first placement"

# targets of release 1.1 (design plan, Targets of release 1.1)
[[goal]]
figure = "power_mw"
max = 5.00

[[goal]]
figure = "cell_area_um2"
max = 2040

[[extra_bench]]
top = "slice_extra_tb"
files = ["tb/amo_ref_pkg.sv", "tests/slice_extra_tb.sv"]
plusargs = ["+seed=1"]
