include = "signoff/llama_hou.limits.toml"
design = "design.json"
patience = 4

# another build folder: signoff run ... -D results=build/NAME/flow/results/asap7/llama_hou/base
[vars]
results = "build/flow/results/asap7/llama_hou/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["cfg.access_acknowledge", "cfg.status_error", "cfg.status_idle", "cfg.status_in_reset", "csr.access_request"]
reason = "the port's level request and acknowledge and the core's status bits, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_sync.first_stage"]
reason = "two-flop reset synchronizer of the core domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["reg_reset_sync.first_stage"]
reason = "two-flop reset synchronizer of the register domain"

[[crossing]]
scheme = "qualified"
from = ["csr.access_write", "csr.access_address", "csr.access_data"]
to = ["cfg.command_write", "cfg.command_address", "cfg.command_data"]
reason = "held stable by the handshake and captured when the synchronized request starts a command"

[[crossing]]
scheme = "qualified"
from = ["cfg.access_read_data"]
to = ["csr.core_read_data"]
reason = "held by the core until the synchronized acknowledge, and captured under core_done"

# memory port
[[allow]]
what = "constant_output"
names = ["mem_req_addr[0]", "mem_req_addr[1]", "mem_req_addr[2]", "mem_req_addr[3]", "mem_req_addr[4]"]
reason = "record addresses are 32-byte aligned, so bits 4 to 0 of mem_req_addr are always zero"

[[allow]]
what = "constant_output"
names = ["mem_req_tag[5]"]
reason = "the tag is the tracker entry number, six bits wide for the largest accepted size of 56 entries; at 32 entries (TRACKER_ENTRIES in hou_pkg) bit 5 is always zero"

[[allow]]
what = "unread_input"
names = [
  "mem_rsp_data[64]", "mem_rsp_data[65]", "mem_rsp_data[66]", "mem_rsp_data[67]", "mem_rsp_data[68]", "mem_rsp_data[69]", "mem_rsp_data[70]", "mem_rsp_data[71]",
  "mem_rsp_data[72]", "mem_rsp_data[73]", "mem_rsp_data[74]", "mem_rsp_data[75]", "mem_rsp_data[76]", "mem_rsp_data[77]", "mem_rsp_data[78]", "mem_rsp_data[79]",
  "mem_rsp_data[80]", "mem_rsp_data[81]", "mem_rsp_data[82]", "mem_rsp_data[83]", "mem_rsp_data[84]", "mem_rsp_data[85]", "mem_rsp_data[86]", "mem_rsp_data[87]",
  "mem_rsp_data[88]", "mem_rsp_data[89]", "mem_rsp_data[90]", "mem_rsp_data[91]", "mem_rsp_data[92]", "mem_rsp_data[93]", "mem_rsp_data[94]", "mem_rsp_data[95]",
  "mem_rsp_data[96]", "mem_rsp_data[97]", "mem_rsp_data[98]", "mem_rsp_data[99]", "mem_rsp_data[100]", "mem_rsp_data[101]", "mem_rsp_data[102]", "mem_rsp_data[103]",
  "mem_rsp_data[104]", "mem_rsp_data[105]", "mem_rsp_data[106]", "mem_rsp_data[107]", "mem_rsp_data[108]", "mem_rsp_data[109]", "mem_rsp_data[110]", "mem_rsp_data[111]",
  "mem_rsp_data[112]", "mem_rsp_data[113]", "mem_rsp_data[114]", "mem_rsp_data[115]", "mem_rsp_data[116]", "mem_rsp_data[117]", "mem_rsp_data[118]", "mem_rsp_data[119]",
  "mem_rsp_data[120]", "mem_rsp_data[121]", "mem_rsp_data[122]", "mem_rsp_data[123]", "mem_rsp_data[124]", "mem_rsp_data[125]", "mem_rsp_data[126]", "mem_rsp_data[127]",
  "mem_rsp_data[128]", "mem_rsp_data[129]", "mem_rsp_data[130]", "mem_rsp_data[131]", "mem_rsp_data[132]", "mem_rsp_data[133]", "mem_rsp_data[134]", "mem_rsp_data[135]",
  "mem_rsp_data[136]", "mem_rsp_data[137]", "mem_rsp_data[138]", "mem_rsp_data[139]", "mem_rsp_data[140]", "mem_rsp_data[141]", "mem_rsp_data[142]", "mem_rsp_data[143]",
  "mem_rsp_data[144]", "mem_rsp_data[145]", "mem_rsp_data[146]", "mem_rsp_data[147]", "mem_rsp_data[148]", "mem_rsp_data[149]", "mem_rsp_data[150]", "mem_rsp_data[151]",
  "mem_rsp_data[152]", "mem_rsp_data[153]", "mem_rsp_data[154]", "mem_rsp_data[155]", "mem_rsp_data[156]", "mem_rsp_data[157]", "mem_rsp_data[158]", "mem_rsp_data[159]",
  "mem_rsp_data[160]", "mem_rsp_data[161]", "mem_rsp_data[162]", "mem_rsp_data[163]", "mem_rsp_data[164]", "mem_rsp_data[165]", "mem_rsp_data[166]", "mem_rsp_data[167]",
  "mem_rsp_data[168]", "mem_rsp_data[169]", "mem_rsp_data[170]", "mem_rsp_data[171]", "mem_rsp_data[172]", "mem_rsp_data[173]", "mem_rsp_data[174]", "mem_rsp_data[175]",
  "mem_rsp_data[176]", "mem_rsp_data[177]", "mem_rsp_data[178]", "mem_rsp_data[179]", "mem_rsp_data[180]", "mem_rsp_data[181]", "mem_rsp_data[182]", "mem_rsp_data[183]",
  "mem_rsp_data[184]", "mem_rsp_data[185]", "mem_rsp_data[186]", "mem_rsp_data[187]", "mem_rsp_data[188]", "mem_rsp_data[189]", "mem_rsp_data[190]", "mem_rsp_data[191]",
  "mem_rsp_data[192]", "mem_rsp_data[193]", "mem_rsp_data[194]", "mem_rsp_data[195]", "mem_rsp_data[196]", "mem_rsp_data[197]", "mem_rsp_data[198]", "mem_rsp_data[199]",
  "mem_rsp_data[200]", "mem_rsp_data[201]", "mem_rsp_data[202]", "mem_rsp_data[203]", "mem_rsp_data[204]", "mem_rsp_data[205]", "mem_rsp_data[206]", "mem_rsp_data[207]",
  "mem_rsp_data[208]", "mem_rsp_data[209]", "mem_rsp_data[210]", "mem_rsp_data[211]", "mem_rsp_data[212]", "mem_rsp_data[213]", "mem_rsp_data[214]", "mem_rsp_data[215]",
  "mem_rsp_data[216]", "mem_rsp_data[217]", "mem_rsp_data[218]", "mem_rsp_data[219]", "mem_rsp_data[220]", "mem_rsp_data[221]", "mem_rsp_data[222]", "mem_rsp_data[223]",
  "mem_rsp_data[224]", "mem_rsp_data[225]", "mem_rsp_data[226]", "mem_rsp_data[227]", "mem_rsp_data[228]", "mem_rsp_data[229]", "mem_rsp_data[230]", "mem_rsp_data[231]",
  "mem_rsp_data[232]", "mem_rsp_data[233]", "mem_rsp_data[234]", "mem_rsp_data[235]", "mem_rsp_data[236]", "mem_rsp_data[237]", "mem_rsp_data[238]", "mem_rsp_data[239]",
  "mem_rsp_data[240]", "mem_rsp_data[241]", "mem_rsp_data[242]", "mem_rsp_data[243]", "mem_rsp_data[244]", "mem_rsp_data[245]", "mem_rsp_data[246]", "mem_rsp_data[247]",
  "mem_rsp_data[248]", "mem_rsp_data[249]", "mem_rsp_data[250]", "mem_rsp_data[251]", "mem_rsp_data[252]", "mem_rsp_data[253]", "mem_rsp_data[254]", "mem_rsp_data[255]",
]
reason = "record bytes 8 to 31 (mem_rsp_data[255:64]) carry nothing that this unit uses"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# Scan shift: every port is timed against the 100 MHz shift clock, with the
# scan ports' 4 ns budget and the same bound on the functional ports, which
# carry no traffic while scan_en is 1.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
