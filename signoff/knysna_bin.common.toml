# MACROS
# The kit's model of the register file has the wrong ports, so the project's own stands in.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["capture", "shift"]
reason = "in test mode each pin drives its domain reset directly, as the tester controls it"

# REGISTER PORT HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request$*"]
reason = "four-phase request, a level held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_regs.acknowledge$*"]
reason = "four-phase acknowledge, a level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_hold.holding$*"]
reason = "the gclk domain reset, held for 32 gclk cycles so that cfg_clk always samples it"

# reset_hold joins its input to the hold, so that the reset asserts on the first
# edge, and the synchronized gclk reset reaches the cfg side's synchronizer through
# that term. It carries only the domain reset there.
[[crossing]]
scheme = "reset"
from = ["u_gclk_reset_sync.u_second"]
modes = ["func"]
reason = "the gclk domain's synchronized reset, sampled by the cfg side's two-flop synchronizer of that reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.request_write*", "u_cfg_port.request_addr*", "u_cfg_port.request_wdata*"]
reason = "held from the request until the acknowledge, and sampled only when the synchronized request is taken"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.response_rdata*", "u_config_regs.response_error*"]
reason = "held while the acknowledge is high, and sampled only when the synchronized acknowledge arrives"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "tri_data[191]", "tri_data[192]", "tri_data[193]", "tri_data[194]", "tri_data[195]", "tri_data[196]", "tri_data[197]", "tri_data[198]",
  "tri_data[199]", "tri_data[200]", "tri_data[201]", "tri_data[202]", "tri_data[203]", "tri_data[204]", "tri_data[205]", "tri_data[206]",
  "tri_data[207]", "tri_data[208]", "tri_data[209]", "tri_data[210]", "tri_data[211]", "tri_data[212]", "tri_data[213]", "tri_data[214]",
  "tri_data[215]", "tri_data[216]", "tri_data[217]", "tri_data[218]", "tri_data[219]", "tri_data[220]", "tri_data[221]", "tri_data[222]",
  "tri_data[223]", "tri_data[224]", "tri_data[225]", "tri_data[226]", "tri_data[227]", "tri_data[228]", "tri_data[229]", "tri_data[230]",
  "tri_data[231]", "tri_data[232]", "tri_data[233]", "tri_data[234]", "tri_data[235]", "tri_data[236]", "tri_data[237]", "tri_data[238]",
  "tri_data[239]", "tri_data[240]", "tri_data[241]", "tri_data[242]", "tri_data[243]", "tri_data[244]", "tri_data[245]", "tri_data[246]",
  "tri_data[247]", "tri_data[248]", "tri_data[249]", "tri_data[250]", "tri_data[251]", "tri_data[252]", "tri_data[253]", "tri_data[254]",
  "tri_data[255]"
]
reason = "reserved bits of the triangle word, which the specification leaves unread"
