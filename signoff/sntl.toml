include = "signoff/sntl.limits.toml"
# about 230,000 instances after routing, so every tool gets four times its usual time
patience = 4
design = "design.json"

# the flow's output folder; -D out=build/OTHER judges another build
[vars]
out = "build/sntl"

[files]
synth = "$out/synth.v"
odb = "$out/final.odb"
gds = "$out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_ring"]
reason = "lockup latch between the ring_clk flops and the clk flops of scan chain 0"

# the kit's models are missing for two of these and OR the write data in the others
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "resets are held inactive while the chains shift"

# port environment of every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# register ring, 40% of the ring period
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports, 40% of the core period while idle and of the shift period while shifting
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# functional ports keep their budgets in mode shift
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["sq_*", "dsr_*"]
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["cq_*"]
modes = ["shift"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]

# fields that the interface fixes at zero
[[allow]]
what = "constant_output"
names = [
    "rsp_data[0]", "rsp_data[2]", "rsp_data[3]", "rsp_data[7]", "rsp_data[8]", "rsp_data[9]", "rsp_data[10]", "rsp_data[11]",
    "rsp_data[12]", "rsp_data[13]", "rsp_data[14]", "rsp_data[15]", "rsp_data[20]", "rsp_data[21]", "rsp_data[22]", "rsp_data[23]",
    "rsp_data[24]", "rsp_data[25]", "rsp_data[26]", "rsp_data[27]", "rsp_data[28]", "rsp_data[29]", "rsp_data[30]", "rsp_data[31]",
    "rsp_data[64]", "rsp_data[65]", "rsp_data[66]", "rsp_data[67]", "rsp_data[68]", "rsp_data[69]", "rsp_data[70]", "rsp_data[71]",
    "rsp_data[72]", "rsp_data[73]", "rsp_data[74]", "rsp_data[75]", "rsp_data[76]", "rsp_data[77]", "rsp_data[78]", "rsp_data[79]",
    "rsp_data[112]", "rsp_data[113]", "rsp_data[114]", "rsp_data[115]", "rsp_data[116]", "rsp_data[117]", "rsp_data[118]", "rsp_data[119]",
    "rsp_data[120]", "rsp_data[121]", "rsp_data[122]", "rsp_data[123]", "rsp_data[124]", "rsp_data[125]", "rsp_data[126]", "rsp_data[127]",
    "rsp_data[144]", "rsp_data[145]", "rsp_data[146]", "rsp_data[147]", "rsp_data[148]", "rsp_data[149]", "rsp_data[150]", "rsp_data[151]",
    "rsp_data[152]", "rsp_data[153]", "rsp_data[154]", "rsp_data[155]", "rsp_data[156]", "rsp_data[157]", "rsp_data[158]", "rsp_data[159]",
    "rsp_data[192]", "rsp_data[193]", "rsp_data[194]", "rsp_data[195]", "rsp_data[196]", "rsp_data[197]", "rsp_data[198]", "rsp_data[199]",
    "rsp_data[200]", "rsp_data[201]", "rsp_data[202]", "rsp_data[203]", "rsp_data[204]", "rsp_data[205]", "rsp_data[206]", "rsp_data[207]",
    "rsp_data[208]", "rsp_data[209]", "rsp_data[210]", "rsp_data[211]", "rsp_data[212]", "rsp_data[213]", "rsp_data[214]", "rsp_data[215]",
    "rsp_data[216]", "rsp_data[217]", "rsp_data[218]", "rsp_data[219]", "rsp_data[220]", "rsp_data[221]", "rsp_data[222]", "rsp_data[223]",
    "rsp_data[224]", "rsp_data[225]", "rsp_data[226]", "rsp_data[227]", "rsp_data[228]", "rsp_data[229]", "rsp_data[230]", "rsp_data[231]",
    "rsp_data[232]", "rsp_data[233]", "rsp_data[234]", "rsp_data[235]", "rsp_data[236]", "rsp_data[237]", "rsp_data[238]", "rsp_data[239]",
    "rsp_data[240]", "rsp_data[241]", "rsp_data[242]", "rsp_data[243]", "rsp_data[244]", "rsp_data[245]", "rsp_data[246]", "rsp_data[247]",
    "rsp_data[248]", "rsp_data[249]", "rsp_data[250]", "rsp_data[251]", "rsp_data[252]", "rsp_data[253]", "rsp_data[254]", "rsp_data[255]",
    "sq_data[8]", "sq_data[9]", "sq_data[10]", "sq_data[11]", "sq_data[12]", "sq_data[13]", "sq_data[15]", "sq_data[64]",
    "sq_data[65]", "sq_data[66]", "sq_data[67]", "sq_data[68]", "sq_data[69]", "sq_data[70]", "sq_data[71]", "sq_data[72]",
    "sq_data[73]", "sq_data[74]", "sq_data[75]", "sq_data[76]", "sq_data[77]", "sq_data[78]", "sq_data[79]", "sq_data[80]",
    "sq_data[81]", "sq_data[82]", "sq_data[83]", "sq_data[84]", "sq_data[85]", "sq_data[86]", "sq_data[87]", "sq_data[88]",
    "sq_data[89]", "sq_data[90]", "sq_data[91]", "sq_data[92]", "sq_data[93]", "sq_data[94]", "sq_data[95]", "sq_data[96]",
    "sq_data[97]", "sq_data[98]", "sq_data[99]", "sq_data[100]", "sq_data[101]", "sq_data[102]", "sq_data[103]", "sq_data[104]",
    "sq_data[105]", "sq_data[106]", "sq_data[107]", "sq_data[108]", "sq_data[109]", "sq_data[110]", "sq_data[111]", "sq_data[112]",
    "sq_data[113]", "sq_data[114]", "sq_data[115]", "sq_data[116]", "sq_data[117]", "sq_data[118]", "sq_data[119]", "sq_data[120]",
    "sq_data[121]", "sq_data[122]", "sq_data[123]", "sq_data[124]", "sq_data[125]", "sq_data[126]", "sq_data[127]", "sq_data[128]",
    "sq_data[129]", "sq_data[130]", "sq_data[131]", "sq_data[132]", "sq_data[133]", "sq_data[134]", "sq_data[135]", "sq_data[136]",
    "sq_data[137]", "sq_data[138]", "sq_data[139]", "sq_data[140]", "sq_data[141]", "sq_data[142]", "sq_data[143]", "sq_data[144]",
    "sq_data[145]", "sq_data[146]", "sq_data[147]", "sq_data[148]", "sq_data[149]", "sq_data[150]", "sq_data[151]", "sq_data[152]",
    "sq_data[153]", "sq_data[154]", "sq_data[155]", "sq_data[156]", "sq_data[157]", "sq_data[158]", "sq_data[159]", "sq_data[160]",
    "sq_data[161]", "sq_data[162]", "sq_data[163]", "sq_data[164]", "sq_data[165]", "sq_data[166]", "sq_data[167]", "sq_data[168]",
    "sq_data[169]", "sq_data[170]", "sq_data[171]", "sq_data[172]", "sq_data[173]", "sq_data[174]", "sq_data[175]", "sq_data[176]",
    "sq_data[177]", "sq_data[178]", "sq_data[179]", "sq_data[180]", "sq_data[181]", "sq_data[182]", "sq_data[183]", "sq_data[184]",
    "sq_data[185]", "sq_data[186]", "sq_data[187]", "sq_data[188]", "sq_data[189]", "sq_data[190]", "sq_data[191]", "sq_data[288]",
    "sq_data[289]", "sq_data[290]", "sq_data[291]", "sq_data[292]", "sq_data[293]", "sq_data[294]", "sq_data[295]", "sq_data[296]",
    "sq_data[297]", "sq_data[298]", "sq_data[299]", "sq_data[300]", "sq_data[301]", "sq_data[302]", "sq_data[303]", "sq_data[304]",
    "sq_data[305]", "sq_data[306]", "sq_data[307]", "sq_data[308]", "sq_data[309]", "sq_data[310]", "sq_data[311]", "sq_data[312]",
    "sq_data[313]", "sq_data[314]", "sq_data[315]", "sq_data[318]", "sq_data[319]", "sq_data[400]", "sq_data[401]", "sq_data[402]",
    "sq_data[403]", "sq_data[404]", "sq_data[405]", "sq_data[406]", "sq_data[407]", "sq_data[408]", "sq_data[409]", "sq_data[410]",
    "sq_data[411]", "sq_data[412]", "sq_data[413]", "sq_data[415]", "sq_data[416]", "sq_data[417]", "sq_data[418]", "sq_data[419]",
    "sq_data[420]", "sq_data[421]", "sq_data[422]", "sq_data[423]", "sq_data[424]", "sq_data[425]", "sq_data[426]", "sq_data[427]",
    "sq_data[428]", "sq_data[429]", "sq_data[430]", "sq_data[431]", "sq_data[432]", "sq_data[433]", "sq_data[434]", "sq_data[435]",
    "sq_data[436]", "sq_data[437]", "sq_data[438]", "sq_data[439]", "sq_data[440]", "sq_data[441]", "sq_data[442]", "sq_data[443]",
    "sq_data[444]", "sq_data[445]", "sq_data[446]", "sq_data[447]", "sq_data[448]", "sq_data[449]", "sq_data[450]", "sq_data[451]",
    "sq_data[452]", "sq_data[453]", "sq_data[454]", "sq_data[455]", "sq_data[456]", "sq_data[457]", "sq_data[458]", "sq_data[459]",
    "sq_data[460]", "sq_data[461]", "sq_data[462]", "sq_data[463]", "sq_data[464]", "sq_data[465]", "sq_data[466]", "sq_data[467]",
    "sq_data[468]", "sq_data[469]", "sq_data[470]", "sq_data[471]", "sq_data[472]", "sq_data[473]", "sq_data[474]", "sq_data[475]",
    "sq_data[476]", "sq_data[477]", "sq_data[478]", "sq_data[479]", "sq_data[480]", "sq_data[481]", "sq_data[482]", "sq_data[483]",
    "sq_data[484]", "sq_data[485]", "sq_data[486]", "sq_data[487]", "sq_data[488]", "sq_data[489]", "sq_data[490]", "sq_data[491]",
    "sq_data[492]", "sq_data[493]", "sq_data[494]", "sq_data[495]", "sq_data[496]", "sq_data[497]", "sq_data[498]", "sq_data[499]",
    "sq_data[500]", "sq_data[501]", "sq_data[502]", "sq_data[503]", "sq_data[504]", "sq_data[505]", "sq_data[506]", "sq_data[507]",
    "sq_data[508]", "sq_data[509]", "sq_data[510]", "sq_data[511]",
]
reason = "reserved and zero fields of the response and of the submission entry (Interface, sections Responses and Submission entries)"

# fields that the interface ignores
[[allow]]
what = "unread_input"
names = [
    "cq_data[32]", "cq_data[33]", "cq_data[34]", "cq_data[35]", "cq_data[36]", "cq_data[37]", "cq_data[38]", "cq_data[39]",
    "cq_data[40]", "cq_data[41]", "cq_data[42]", "cq_data[43]", "cq_data[44]", "cq_data[45]", "cq_data[46]", "cq_data[47]",
    "cq_data[48]", "cq_data[49]", "cq_data[50]", "cq_data[51]", "cq_data[52]", "cq_data[53]", "cq_data[54]", "cq_data[55]",
    "cq_data[56]", "cq_data[57]", "cq_data[58]", "cq_data[59]", "cq_data[60]", "cq_data[61]", "cq_data[62]", "cq_data[63]",
    "cq_data[64]", "cq_data[65]", "cq_data[66]", "cq_data[67]", "cq_data[68]", "cq_data[69]", "cq_data[70]", "cq_data[71]",
    "cq_data[72]", "cq_data[73]", "cq_data[74]", "cq_data[75]", "cq_data[76]", "cq_data[77]", "cq_data[78]", "cq_data[79]",
    "cq_data[80]", "cq_data[81]", "cq_data[82]", "cq_data[83]", "cq_data[84]", "cq_data[85]", "cq_data[86]", "cq_data[87]",
    "cq_data[88]", "cq_data[89]", "cq_data[90]", "cq_data[91]", "cq_data[92]", "cq_data[93]", "cq_data[94]", "cq_data[95]",
    "cq_data[112]", "req_data[96]", "req_data[97]", "req_data[98]", "req_data[99]", "req_data[100]", "req_data[101]", "req_data[102]",
    "req_data[103]", "req_data[104]", "req_data[105]", "req_data[106]", "req_data[107]", "req_data[108]", "req_data[109]", "req_data[110]",
    "req_data[111]", "req_data[112]", "req_data[113]", "req_data[114]", "req_data[115]", "req_data[116]", "req_data[117]", "req_data[118]",
    "req_data[119]", "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]",
    "req_data[127]",
]
reason = "dword 1, SQ head, SQ identifier and phase bit of a completion, and bytes 12 to 15 of a descriptor beat, which the interface ignores (Interface, sections Completions and credits and Requests)"

# ring register access between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.access_acknowledge", "u_ring_node.access_request"]
reason = "request and acknowledge of a ring register access, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_regs.core_in_reset"]
reason = "the core's reset state, reported to the ring node through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_error", "u_regs.access_read_data", "u_ring_node.access_write_data", "u_ring_node.access_address", "u_ring_node.access_write"]
reason = "request fields held stable from request to acknowledge, read data and error held from the acknowledge to the next acknowledged access through a core reset too, each taken only under the synchronized request or acknowledge"
