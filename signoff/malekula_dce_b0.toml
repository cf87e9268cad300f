include = "signoff/malekula_dce.limits.toml"
design = "design.json"
patience = 4

# B0's build folder and A0's, from which B0 is made and whose SRAM views it shares; B0's functional constraints can be
# swapped for another revision's with -D func_sdc=FILE
[vars]
b0 = "build/b0"
flow = "build/flow"
func_sdc = "constraints/b0/func.sdc"

[files]
synth = "$flow/synth/malekula_dce.v"
odb = "$b0/final/malekula_dce.odb"
gds = "$b0/final/malekula_dce.gds"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/b0/shift.sdc"]

# B0's port budgets
[[timing.port]]
name = ["coord_*"]
modes = ["func"]
input_ns = [0.0, 6.67]
output_ns = [0.0, 6.67]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 6.67]

# The ECO starts from the routed A0 and changes only pins, buffers and sizes.
[frozen]
start = "$flow/final/malekula_dce.odb"
keep = ["ports", "clock_tree", "logic", "outline"]

# The layout is made with run-time copies of the SRAM LEFs that give every input pin a gate area for antenna repair.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_*/u_macro/clk0", "u_*/u_macro/clk1", "u_*/u_macro/csb0", "u_*/u_macro/csb1", "u_*/u_macro/web0",
        "u_*/u_macro/wmask0*", "u_*/u_macro/addr0*", "u_*/u_macro/addr1*", "u_*/u_macro/din0*"]
reason = "the SRAM Liberty limits every input to a 0.04 ns transition, which no kit cell meets; the SDC's 0.75 ns holds instead"

[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot", "axi_arid[3]", "axi_araddr[0]",
         "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]",
         "axi_araddr[7]", "axi_araddr[8]", "lite_bresp", "lite_rresp"]
reason = "fixed by the interface: one burst form of 41 beats of 8 bytes, plain data access, IDs 0 to 7, rows on 512-byte boundaries, and every register response OKAY"

[[allow]]
what = "unread_input"
names = ["axi_rid", "axi_rresp[0]", "lite_araddr[0]", "lite_araddr[1]", "lite_awaddr[0]", "lite_awaddr[1]"]
reason = "one burst is outstanding, so the read ID is not checked; bit 1 of a response tells OKAY from an error; registers are whole 32-bit words"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; in functional mode scan_en and test_mode are low"

[[coverage.exclude]]
module = "dce_scheduler"
text = ["else if (preload_second[v])"]
reason = "the interpolator takes a tile only after preload_done of the tile before it, so the second entry of the preload list is never filled"

[[coverage.exclude]]
module = "dce_reset_sync"
text = ["test_mode ? rst_in_n"]
reason = "test_mode is a scan input held low in operation, and gate simulation holds it at 0, so no functional run can raise it"
