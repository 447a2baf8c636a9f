include = "signoff/pag_bank.limits.toml"
design = "designs/pag_bank.json"

[files]
synth = "build/pag_bank/synth.v"
odb = "build/pag_bank/final.odb"
gds = "build/pag_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pag_bank_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pag_bank_scan_shift.sdc"]

# hub boundary, the same in all four placements
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.035, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.035, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the hub's delay-line macro, for the top's testbench only
[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL with outputs tied low, and the chains are stitched after placement"
