[files]
synth = "build/amo_slice/synth/synth.v"
def = "build/amo_slice/final.def"
gds = "build/amo_slice/final.gds"

# port budgets that both grades share, derived in the slice's budget document
[[timing.port]]
name = ["req*"]
input_ns = [0.025, 0.40]
output_ns = [0.0, 0.46]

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

# target of release 2.0 at both grades (design plan, Targets of release 2.0)
# Release 1.1's goal of 2,040 um2 gives way, because about 108 ps must come
# out of the slice's worst paths and spare cells go in. A point of the
# project's utilization band of 58 +- 2% is about 32 um2 of the 3,243 um2 core.
[[goal]]
figure = "cell_area_um2"
max = 2150

[[extra_bench]]
top = "slice_extra_tb"
files = ["tb/amo_ref_pkg.sv", "tests/slice_extra_tb.sv"]
plusargs = ["+seed=1"]
