# Release 1.2: the bank interleave and the new block ID, as an ECO on the
# routed top of release 1.1 (design plan, Release 1.2 as an ECO). The RTL and
# bench are the patched copy that make eco-source writes.
include = "signoff/pincoya_amo.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pincoya_amo/func.sdc"]

[[mode]]
name = "slices_off"
sdc = ["constraints/pincoya_amo/slices_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pincoya_amo/shift.sdc"]

# The tester drives and watches the scan ports only in shift. In the functional
# modes they get a tenth of the period, for the chip's wiring to its test ports.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "slices_off"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# sleep acknowledge, an east-edge output from a clk register, at the load-store budget
[[timing.port]]
name = ["pwr_sleep_ack"]
modes = ["func", "slices_off"]
output_ns = [0.0, 0.470]

# segment table, with the project's own model of the kit macro
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# the hardened slice, from its own build
[[macro]]
name = "amo_slice"
lef = "build/amo_slice/views/amo_slice.lef"
gds = "build/amo_slice/final.gds"
lib = { slow = "build/amo_slice/views/amo_slice_slow.lib", typical = "build/amo_slice/views/amo_slice_typical.lib", fast = "build/amo_slice/views/amo_slice_fast.lib" }

# Feed points on the M9 straps under the bumps of the bump map, five along
# each strap under a pad, as the floorplan step checks and writes them.
[power]
sources.VDD = [
  ["M9", 20.9, 84.450], ["M9", 20.9, 87.450], ["M9", 20.9, 90.450], ["M9", 20.9, 93.450],
  ["M9", 20.9, 96.450], ["M9", 100.9, 84.450], ["M9", 100.9, 87.450], ["M9", 100.9, 90.450],
  ["M9", 100.9, 93.450], ["M9", 100.9, 96.450], ["M9", 180.9, 84.450], ["M9", 180.9, 87.450],
  ["M9", 180.9, 90.450], ["M9", 180.9, 93.450], ["M9", 180.9, 96.450], ["M9", 260.9, 84.450],
  ["M9", 260.9, 87.450], ["M9", 260.9, 90.450], ["M9", 260.9, 93.450], ["M9", 260.9, 96.450],
  ["M9", 340.9, 84.450], ["M9", 340.9, 87.450], ["M9", 340.9, 90.450], ["M9", 340.9, 93.450],
  ["M9", 340.9, 96.450]
]
sources.VDD_SW = [
  ["M9", 16.9, 6.900], ["M9", 16.9, 7.450], ["M9", 16.9, 10.450], ["M9", 16.9, 13.450],
  ["M9", 16.9, 16.450], ["M9", 24.9, 6.900], ["M9", 24.9, 7.450], ["M9", 24.9, 10.450],
  ["M9", 24.9, 13.450], ["M9", 24.9, 16.450], ["M9", 96.9, 6.900], ["M9", 96.9, 7.450],
  ["M9", 96.9, 10.450], ["M9", 96.9, 13.450], ["M9", 96.9, 16.450], ["M9", 104.9, 6.900],
  ["M9", 104.9, 7.450], ["M9", 104.9, 10.450], ["M9", 104.9, 13.450], ["M9", 104.9, 16.450],
  ["M9", 176.9, 6.900], ["M9", 176.9, 7.450], ["M9", 176.9, 10.450], ["M9", 176.9, 13.450],
  ["M9", 176.9, 16.450], ["M9", 184.9, 6.900], ["M9", 184.9, 7.450], ["M9", 184.9, 10.450],
  ["M9", 184.9, 13.450], ["M9", 184.9, 16.450], ["M9", 256.9, 6.900], ["M9", 256.9, 7.450],
  ["M9", 256.9, 10.450], ["M9", 256.9, 13.450], ["M9", 256.9, 16.450], ["M9", 264.9, 6.900],
  ["M9", 264.9, 7.450], ["M9", 264.9, 10.450], ["M9", 264.9, 13.450], ["M9", 264.9, 16.450],
  ["M9", 336.9, 6.900], ["M9", 336.9, 7.450], ["M9", 336.9, 10.450], ["M9", 336.9, 13.450],
  ["M9", 336.9, 16.450], ["M9", 344.9, 6.900], ["M9", 344.9, 7.450], ["M9", 344.9, 10.450],
  ["M9", 344.9, 13.450], ["M9", 344.9, 16.450], ["M9", 16.9, 44.450], ["M9", 16.9, 47.450],
  ["M9", 16.9, 50.450], ["M9", 16.9, 53.450], ["M9", 16.9, 56.450], ["M9", 24.9, 44.450],
  ["M9", 24.9, 47.450], ["M9", 24.9, 50.450], ["M9", 24.9, 53.450], ["M9", 24.9, 56.450],
  ["M9", 96.9, 44.450], ["M9", 96.9, 47.450], ["M9", 96.9, 50.450], ["M9", 96.9, 53.450],
  ["M9", 96.9, 56.450], ["M9", 104.9, 44.450], ["M9", 104.9, 47.450], ["M9", 104.9, 50.450],
  ["M9", 104.9, 53.450], ["M9", 104.9, 56.450], ["M9", 176.9, 44.450], ["M9", 176.9, 47.450],
  ["M9", 176.9, 50.450], ["M9", 176.9, 53.450], ["M9", 176.9, 56.450], ["M9", 184.9, 44.450],
  ["M9", 184.9, 47.450], ["M9", 184.9, 50.450], ["M9", 184.9, 53.450], ["M9", 184.9, 56.450],
  ["M9", 256.9, 44.450], ["M9", 256.9, 47.450], ["M9", 256.9, 50.450], ["M9", 256.9, 53.450],
  ["M9", 256.9, 56.450], ["M9", 264.9, 44.450], ["M9", 264.9, 47.450], ["M9", 264.9, 50.450],
  ["M9", 264.9, 53.450], ["M9", 264.9, 56.450], ["M9", 336.9, 44.450], ["M9", 336.9, 47.450],
  ["M9", 336.9, 50.450], ["M9", 336.9, 53.450], ["M9", 336.9, 56.450], ["M9", 344.9, 44.450],
  ["M9", 344.9, 47.450], ["M9", 344.9, 50.450], ["M9", 344.9, 53.450], ["M9", 344.9, 56.450],
  ["M9", 16.9, 124.450], ["M9", 16.9, 127.450], ["M9", 16.9, 130.450], ["M9", 16.9, 133.450],
  ["M9", 16.9, 136.450], ["M9", 24.9, 124.450], ["M9", 24.9, 127.450], ["M9", 24.9, 130.450],
  ["M9", 24.9, 133.450], ["M9", 24.9, 136.450], ["M9", 96.9, 124.450], ["M9", 96.9, 127.450],
  ["M9", 96.9, 130.450], ["M9", 96.9, 133.450], ["M9", 96.9, 136.450], ["M9", 104.9, 124.450],
  ["M9", 104.9, 127.450], ["M9", 104.9, 130.450], ["M9", 104.9, 133.450], ["M9", 104.9, 136.450],
  ["M9", 176.9, 124.450], ["M9", 176.9, 127.450], ["M9", 176.9, 130.450], ["M9", 176.9, 133.450],
  ["M9", 176.9, 136.450], ["M9", 184.9, 124.450], ["M9", 184.9, 127.450], ["M9", 184.9, 130.450],
  ["M9", 184.9, 133.450], ["M9", 184.9, 136.450], ["M9", 256.9, 124.450], ["M9", 256.9, 127.450],
  ["M9", 256.9, 130.450], ["M9", 256.9, 133.450], ["M9", 256.9, 136.450], ["M9", 264.9, 124.450],
  ["M9", 264.9, 127.450], ["M9", 264.9, 130.450], ["M9", 264.9, 133.450], ["M9", 264.9, 136.450],
  ["M9", 336.9, 124.450], ["M9", 336.9, 127.450], ["M9", 336.9, 130.450], ["M9", 336.9, 133.450],
  ["M9", 336.9, 136.450], ["M9", 344.9, 124.450], ["M9", 344.9, 127.450], ["M9", 344.9, 130.450],
  ["M9", 344.9, 133.450], ["M9", 344.9, 136.450], ["M9", 16.9, 164.450], ["M9", 16.9, 167.450],
  ["M9", 16.9, 170.450], ["M9", 16.9, 173.450], ["M9", 16.9, 174.000], ["M9", 24.9, 164.450],
  ["M9", 24.9, 167.450], ["M9", 24.9, 170.450], ["M9", 24.9, 173.450], ["M9", 24.9, 174.000],
  ["M9", 96.9, 164.450], ["M9", 96.9, 167.450], ["M9", 96.9, 170.450], ["M9", 96.9, 173.450],
  ["M9", 96.9, 174.000], ["M9", 104.9, 164.450], ["M9", 104.9, 167.450], ["M9", 104.9, 170.450],
  ["M9", 104.9, 173.450], ["M9", 104.9, 174.000], ["M9", 176.9, 164.450], ["M9", 176.9, 167.450],
  ["M9", 176.9, 170.450], ["M9", 176.9, 173.450], ["M9", 176.9, 174.000], ["M9", 184.9, 164.450],
  ["M9", 184.9, 167.450], ["M9", 184.9, 170.450], ["M9", 184.9, 173.450], ["M9", 184.9, 174.000],
  ["M9", 256.9, 164.450], ["M9", 256.9, 167.450], ["M9", 256.9, 170.450], ["M9", 256.9, 173.450],
  ["M9", 256.9, 174.000], ["M9", 264.9, 164.450], ["M9", 264.9, 167.450], ["M9", 264.9, 170.450],
  ["M9", 264.9, 173.450], ["M9", 264.9, 174.000], ["M9", 336.9, 164.450], ["M9", 336.9, 167.450],
  ["M9", 336.9, 170.450], ["M9", 336.9, 173.450], ["M9", 336.9, 174.000], ["M9", 344.9, 164.450],
  ["M9", 344.9, 167.450], ["M9", 344.9, 170.450], ["M9", 344.9, 173.450], ["M9", 344.9, 174.000]
]
sources.VSS = [
  ["M9", 56.9, 4.450], ["M9", 56.9, 7.450], ["M9", 56.9, 10.450], ["M9", 56.9, 13.450],
  ["M9", 56.9, 16.450], ["M9", 60.9, 4.450], ["M9", 60.9, 7.450], ["M9", 60.9, 10.450],
  ["M9", 60.9, 13.450], ["M9", 60.9, 16.450], ["M9", 64.9, 4.450], ["M9", 64.9, 7.450],
  ["M9", 64.9, 10.450], ["M9", 64.9, 13.450], ["M9", 64.9, 16.450], ["M9", 136.9, 4.450],
  ["M9", 136.9, 7.450], ["M9", 136.9, 10.450], ["M9", 136.9, 13.450], ["M9", 136.9, 16.450],
  ["M9", 140.9, 4.450], ["M9", 140.9, 7.450], ["M9", 140.9, 10.450], ["M9", 140.9, 13.450],
  ["M9", 140.9, 16.450], ["M9", 144.9, 4.450], ["M9", 144.9, 7.450], ["M9", 144.9, 10.450],
  ["M9", 144.9, 13.450], ["M9", 144.9, 16.450], ["M9", 216.9, 4.450], ["M9", 216.9, 7.450],
  ["M9", 216.9, 10.450], ["M9", 216.9, 13.450], ["M9", 216.9, 16.450], ["M9", 220.9, 4.450],
  ["M9", 220.9, 7.450], ["M9", 220.9, 10.450], ["M9", 220.9, 13.450], ["M9", 220.9, 16.450],
  ["M9", 224.9, 4.450], ["M9", 224.9, 7.450], ["M9", 224.9, 10.450], ["M9", 224.9, 13.450],
  ["M9", 224.9, 16.450], ["M9", 296.9, 4.450], ["M9", 296.9, 7.450], ["M9", 296.9, 10.450],
  ["M9", 296.9, 13.450], ["M9", 296.9, 16.450], ["M9", 300.9, 4.450], ["M9", 300.9, 7.450],
  ["M9", 300.9, 10.450], ["M9", 300.9, 13.450], ["M9", 300.9, 16.450], ["M9", 304.9, 4.450],
  ["M9", 304.9, 7.450], ["M9", 304.9, 10.450], ["M9", 304.9, 13.450], ["M9", 304.9, 16.450],
  ["M9", 56.9, 44.450], ["M9", 56.9, 47.450], ["M9", 56.9, 50.450], ["M9", 56.9, 53.450],
  ["M9", 56.9, 56.450], ["M9", 60.9, 44.450], ["M9", 60.9, 47.450], ["M9", 60.9, 50.450],
  ["M9", 60.9, 53.450], ["M9", 60.9, 56.450], ["M9", 64.9, 44.450], ["M9", 64.9, 47.450],
  ["M9", 64.9, 50.450], ["M9", 64.9, 53.450], ["M9", 64.9, 56.450], ["M9", 136.9, 44.450],
  ["M9", 136.9, 47.450], ["M9", 136.9, 50.450], ["M9", 136.9, 53.450], ["M9", 136.9, 56.450],
  ["M9", 140.9, 44.450], ["M9", 140.9, 47.450], ["M9", 140.9, 50.450], ["M9", 140.9, 53.450],
  ["M9", 140.9, 56.450], ["M9", 144.9, 44.450], ["M9", 144.9, 47.450], ["M9", 144.9, 50.450],
  ["M9", 144.9, 53.450], ["M9", 144.9, 56.450], ["M9", 216.9, 44.450], ["M9", 216.9, 47.450],
  ["M9", 216.9, 50.450], ["M9", 216.9, 53.450], ["M9", 216.9, 56.450], ["M9", 220.9, 44.450],
  ["M9", 220.9, 47.450], ["M9", 220.9, 50.450], ["M9", 220.9, 53.450], ["M9", 220.9, 56.450],
  ["M9", 224.9, 44.450], ["M9", 224.9, 47.450], ["M9", 224.9, 50.450], ["M9", 224.9, 53.450],
  ["M9", 224.9, 56.450], ["M9", 296.9, 44.450], ["M9", 296.9, 47.450], ["M9", 296.9, 50.450],
  ["M9", 296.9, 53.450], ["M9", 296.9, 56.450], ["M9", 300.9, 44.450], ["M9", 300.9, 47.450],
  ["M9", 300.9, 50.450], ["M9", 300.9, 53.450], ["M9", 300.9, 56.450], ["M9", 304.9, 44.450],
  ["M9", 304.9, 47.450], ["M9", 304.9, 50.450], ["M9", 304.9, 53.450], ["M9", 304.9, 56.450],
  ["M9", 56.9, 84.450], ["M9", 56.9, 87.450], ["M9", 56.9, 90.450], ["M9", 56.9, 93.450],
  ["M9", 56.9, 96.450], ["M9", 60.9, 84.450], ["M9", 60.9, 87.450], ["M9", 60.9, 90.450],
  ["M9", 60.9, 93.450], ["M9", 60.9, 96.450], ["M9", 64.9, 84.450], ["M9", 64.9, 87.450],
  ["M9", 64.9, 90.450], ["M9", 64.9, 93.450], ["M9", 64.9, 96.450], ["M9", 136.9, 84.450],
  ["M9", 136.9, 87.450], ["M9", 136.9, 90.450], ["M9", 136.9, 93.450], ["M9", 136.9, 96.450],
  ["M9", 140.9, 84.450], ["M9", 140.9, 87.450], ["M9", 140.9, 90.450], ["M9", 140.9, 93.450],
  ["M9", 140.9, 96.450], ["M9", 144.9, 84.450], ["M9", 144.9, 87.450], ["M9", 144.9, 90.450],
  ["M9", 144.9, 93.450], ["M9", 144.9, 96.450], ["M9", 216.9, 84.450], ["M9", 216.9, 87.450],
  ["M9", 216.9, 90.450], ["M9", 216.9, 93.450], ["M9", 216.9, 96.450], ["M9", 220.9, 84.450],
  ["M9", 220.9, 87.450], ["M9", 220.9, 90.450], ["M9", 220.9, 93.450], ["M9", 220.9, 96.450],
  ["M9", 224.9, 84.450], ["M9", 224.9, 87.450], ["M9", 224.9, 90.450], ["M9", 224.9, 93.450],
  ["M9", 224.9, 96.450], ["M9", 296.9, 84.450], ["M9", 296.9, 87.450], ["M9", 296.9, 90.450],
  ["M9", 296.9, 93.450], ["M9", 296.9, 96.450], ["M9", 300.9, 84.450], ["M9", 300.9, 87.450],
  ["M9", 300.9, 90.450], ["M9", 300.9, 93.450], ["M9", 300.9, 96.450], ["M9", 304.9, 84.450],
  ["M9", 304.9, 87.450], ["M9", 304.9, 90.450], ["M9", 304.9, 93.450], ["M9", 304.9, 96.450],
  ["M9", 56.9, 124.450], ["M9", 56.9, 127.450], ["M9", 56.9, 130.450], ["M9", 56.9, 133.450],
  ["M9", 56.9, 136.450], ["M9", 60.9, 124.450], ["M9", 60.9, 127.450], ["M9", 60.9, 130.450],
  ["M9", 60.9, 133.450], ["M9", 60.9, 136.450], ["M9", 64.9, 124.450], ["M9", 64.9, 127.450],
  ["M9", 64.9, 130.450], ["M9", 64.9, 133.450], ["M9", 64.9, 136.450], ["M9", 136.9, 124.450],
  ["M9", 136.9, 127.450], ["M9", 136.9, 130.450], ["M9", 136.9, 133.450], ["M9", 136.9, 136.450],
  ["M9", 140.9, 124.450], ["M9", 140.9, 127.450], ["M9", 140.9, 130.450], ["M9", 140.9, 133.450],
  ["M9", 140.9, 136.450], ["M9", 144.9, 124.450], ["M9", 144.9, 127.450], ["M9", 144.9, 130.450],
  ["M9", 144.9, 133.450], ["M9", 144.9, 136.450], ["M9", 216.9, 124.450], ["M9", 216.9, 127.450],
  ["M9", 216.9, 130.450], ["M9", 216.9, 133.450], ["M9", 216.9, 136.450], ["M9", 220.9, 124.450],
  ["M9", 220.9, 127.450], ["M9", 220.9, 130.450], ["M9", 220.9, 133.450], ["M9", 220.9, 136.450],
  ["M9", 224.9, 124.450], ["M9", 224.9, 127.450], ["M9", 224.9, 130.450], ["M9", 224.9, 133.450],
  ["M9", 224.9, 136.450], ["M9", 296.9, 124.450], ["M9", 296.9, 127.450], ["M9", 296.9, 130.450],
  ["M9", 296.9, 133.450], ["M9", 296.9, 136.450], ["M9", 300.9, 124.450], ["M9", 300.9, 127.450],
  ["M9", 300.9, 130.450], ["M9", 300.9, 133.450], ["M9", 300.9, 136.450], ["M9", 304.9, 124.450],
  ["M9", 304.9, 127.450], ["M9", 304.9, 130.450], ["M9", 304.9, 133.450], ["M9", 304.9, 136.450],
  ["M9", 56.9, 164.450], ["M9", 56.9, 167.450], ["M9", 56.9, 170.450], ["M9", 56.9, 173.450],
  ["M9", 56.9, 176.450], ["M9", 60.9, 164.450], ["M9", 60.9, 167.450], ["M9", 60.9, 170.450],
  ["M9", 60.9, 173.450], ["M9", 60.9, 176.450], ["M9", 64.9, 164.450], ["M9", 64.9, 167.450],
  ["M9", 64.9, 170.450], ["M9", 64.9, 173.450], ["M9", 64.9, 176.450], ["M9", 136.9, 164.450],
  ["M9", 136.9, 167.450], ["M9", 136.9, 170.450], ["M9", 136.9, 173.450], ["M9", 136.9, 176.450],
  ["M9", 140.9, 164.450], ["M9", 140.9, 167.450], ["M9", 140.9, 170.450], ["M9", 140.9, 173.450],
  ["M9", 140.9, 176.450], ["M9", 144.9, 164.450], ["M9", 144.9, 167.450], ["M9", 144.9, 170.450],
  ["M9", 144.9, 173.450], ["M9", 144.9, 176.450], ["M9", 216.9, 164.450], ["M9", 216.9, 167.450],
  ["M9", 216.9, 170.450], ["M9", 216.9, 173.450], ["M9", 216.9, 176.450], ["M9", 220.9, 164.450],
  ["M9", 220.9, 167.450], ["M9", 220.9, 170.450], ["M9", 220.9, 173.450], ["M9", 220.9, 176.450],
  ["M9", 224.9, 164.450], ["M9", 224.9, 167.450], ["M9", 224.9, 170.450], ["M9", 224.9, 173.450],
  ["M9", 224.9, 176.450], ["M9", 296.9, 164.450], ["M9", 296.9, 167.450], ["M9", 296.9, 170.450],
  ["M9", 296.9, 173.450], ["M9", 296.9, 176.450], ["M9", 300.9, 164.450], ["M9", 300.9, 167.450],
  ["M9", 300.9, 170.450], ["M9", 300.9, 173.450], ["M9", 300.9, 176.450], ["M9", 304.9, 164.450],
  ["M9", 304.9, 167.450], ["M9", 304.9, 170.450], ["M9", 304.9, 173.450], ["M9", 304.9, 176.450]
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flip-flops become scan flip-flops after the floorplan and its chains are stitched after the first placement"

# register port handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.command_request*", "u_reg_port.status_request*", "u_reg_port.command_busy*", "u_reg_port.command_ack*", "u_reg_port.status_ack*"]
reason = "four-phase request and acknowledge flags between rclk and clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.stage_word*", "u_reg_port.command_index*", "u_reg_port.command_write*", "u_reg_port.command_result*", "u_reg_port.status_snapshot*"]
reason = "staged entry, command, table read data and status snapshot, held stable while the synchronized request or acknowledge that takes them is up"

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["pwr_sleep_req"]
reason = "the chip's sleep request, an outside pin, through the power controller's synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rrst_n"]
modes = ["func", "slices_off"]
reason = "outside resets, asserted asynchronously and released through the two reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "rrst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift, where the tester holds both resets steady"

# The block's own testbench of the comparator and the reply buffer's full
# flag, on the patched reference package (run record Release 1.2)
[[extra_bench]]
top = "block_extra_tb"
files = ["build/eco/source/tb/amo_ref_pkg.sv", "tests/block_extra_tb.sv"]
inc = ["build/eco/source/tb"]
plusargs = ["+seed=1"]

# The ECO keeps the release's pins, outline, clock tree and placement. The one
# clock buffer that it resizes is the leaf that drives the SRAM's clock (design
# plan, Release 1.2 as an ECO).
[frozen]
start = "build/top/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["clkbuf_leaf_78_clk"]
reason = "the leaf buffer of the SRAM's clock goes from BUFx6f to BUFx8 for the clock slew at TT"

# targets of release 1.2 (design plan, Targets of release 1.2)
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 500

[[goal]]
figure = "bench_record_field_atomics_per_cycle"
min = 4.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.025

[[goal]]
figure = "setup_slack_slices_off_SS_ns"
min = 0.025

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.025

# targets of release 1.1, which stand
[[goal]]
figure = "power_mw"
max = 65.0

[[goal]]
figure = "cell_area_um2"
max = 6900
