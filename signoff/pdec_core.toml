include = "signoff/pdec_core.limits.toml"
design = "designs/pdec_core.json"

[files]
synth = "build/flow/pdec_core/results/asap7/pdec_core/base/1_2_yosys.v"
odb = "build/flow/pdec_core/results/asap7/pdec_core/eco/6_final.odb"
gds = "build/flow/pdec_core/results/asap7/pdec_core/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdec_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdec_core.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after floorplan and global placement"

# inputs that the partition never reads
[[allow]]
what = "unread_input"
names = ["scan_mode",
         "tbl_rd_data[10]", "tbl_rd_data[11]", "tbl_rd_data[12]", "tbl_rd_data[13]", "tbl_rd_data[14]", "tbl_rd_data[15]",
         "tbl_rd_data[26]", "tbl_rd_data[27]", "tbl_rd_data[28]", "tbl_rd_data[29]", "tbl_rd_data[30]", "tbl_rd_data[31]",
         "tbl_rd_data[42]", "tbl_rd_data[43]", "tbl_rd_data[44]", "tbl_rd_data[45]", "tbl_rd_data[46]", "tbl_rd_data[47]",
         "tbl_rd_data[58]", "tbl_rd_data[59]", "tbl_rd_data[60]", "tbl_rd_data[61]", "tbl_rd_data[62]", "tbl_rd_data[63]"]
reason = "each table word holds four 16-bit entry fields of which bits 9:0 carry an index, and scan_mode is declared for the boundary's scan ports only, since the clamps that it opens are in the top"

# partition budgets (Physical design, Partition budgets); the scan ports first, since the first entry that matches binds
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
