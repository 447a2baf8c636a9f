include = "signoff/pag.limits.toml"
design = "design.json"
related_clocks = [["clk", "clk_axi"]]

[vars]
bank_views = "build/pag_bank/views"

[files]
synth = "build/pag/synth.v"
odb = "build/pag/final.odb"
gds = "build/pag/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pag_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pag_scan_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "pag_bank"
lef = "$bank_views/pag_bank.lef"
gds = "build/pag_bank/final.gds"
lib = { slow = "$bank_views/pag_bank_ss.lib", typical = "$bank_views/pag_bank_tt.lib", fast = "$bank_views/pag_bank_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL with outputs tied low, and the chains are stitched after placement"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "the banks' scan inputs are wired from the scan_in ports as in the RTL; in func mode scan_en is held low, every scan flop in a bank takes its functional input, and the bank's RTL leaves scan_in unread (its sign-off proves the netlist equal to it with scan_en at 0), so the SDC makes setup from these ports to those pins false there; scan_shift times the chains"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"
