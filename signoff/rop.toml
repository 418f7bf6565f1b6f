include = "signoff/rop.limits.toml"
design = "design.json"
patience = 4

[vars]
# The build folder, which -D build=FOLDER can change to judge another copy
# of the flow's results
build = "build"

[files]
synth = "$build/rop/1_synth.v"
odb = "$build/rop/6_final.odb"
gds = "$build/rop/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rop.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop.shift.sdc"]

# PORTS
# The scan outputs are driven by functional flops in functional use, where
# the outside reads nothing from them, so they keep only a bound there.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.200]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the register port takes byte addresses of 32-bit registers, so the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["setup_data[240]", "setup_data[241]", "setup_data[242]", "setup_data[243]",
         "setup_data[244]", "setup_data[245]", "setup_data[246]", "setup_data[247]",
         "setup_data[248]", "setup_data[249]", "setup_data[250]", "setup_data[251]",
         "setup_data[252]", "setup_data[253]", "setup_data[254]", "setup_data[255]"]
reason = "no field of any setup packet lies above bit 239, so the intake registers only bits 239 to 0"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["tex_miss_data[26]", "tex_miss_data[27]", "tex_miss_data[28]", "tex_miss_data[29]",
         "tex_miss_data[30]", "tex_miss_data[31]", "tex_miss_data[32]", "tex_miss_data[33]",
         "tex_miss_data[34]", "tex_miss_data[35]", "tex_miss_data[36]", "tex_miss_data[37]",
         "tex_miss_data[38]", "tex_miss_data[39]", "tex_miss_data[40]", "tex_miss_data[41]",
         "tex_miss_data[42]", "tex_miss_data[43]", "tex_miss_data[44]", "tex_miss_data[45]",
         "tex_miss_data[46]", "tex_miss_data[47]", "tex_miss_data[48]", "tex_miss_data[49]",
         "tex_miss_data[50]", "tex_miss_data[51]", "tex_miss_data[52]", "tex_miss_data[53]",
         "tex_miss_data[54]", "tex_miss_data[55]", "tex_miss_data[56]", "tex_miss_data[57]",
         "tex_miss_data[58]", "tex_miss_data[59]"]
reason = "a miss request carries the line address in bits 25 to 0 and the request number in bits 63 to 60, and bits 59 to 26 are zero"

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "pixel_pair"
lef = "$build/pixel_pair/pixel_pair.lef"
gds = "$build/pixel_pair/6_final.gds"
lib = { slow = "$build/pixel_pair/pixel_pair_SS.lib", typical = "$build/pixel_pair/pixel_pair_TT.lib", fast = "$build/pixel_pair/pixel_pair_FF.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.req_level", "u_registers.core_ack"]
gated_by = ["u_reset.rst_register_n"]
reason = "four-phase request and acknowledge levels between reg_clk and clk, whose two clk stages take the synchronous clear u_reset.rst_register_n, a clk register of the core reset tree that changes only in a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_registers.*"]
reason = "address, write flag, write data and read data are held stable while the synchronized request or acknowledge qualifies them"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the placed database"
