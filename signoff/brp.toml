# Lambent-BRP sign-off configuration
include = "signoff/brp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/brp/1_synth.v"
odb = "build/brp/final.odb"
gds = "build/brp/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/brp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/brp_shift.sdc"]

# SRAM macros with the project's own behavioural models
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# write-data bits that no register field takes, and the byte lanes of a word address
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[6]", "pwdata[7]", "pwdata[14]", "pwdata[15]", "pwdata[22]", "pwdata[23]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word-aligned and these write-data bits fall in reserved fields, which writes ignore (interface, Registers)"

# resets, each into its own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func"]
reason = "asynchronous core reset, whose falling and rising edges both pass a two-flop synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_preset_sync.stage"]
modes = ["func"]
reason = "asynchronous APB reset, whose falling and rising edges both pass a two-flop synchronizer in pclk"

[[crossing]]
scheme = "reset"
from = ["u_cdc.reset", "u_regs.reset"]
modes = ["func"]
reason = "each domain's synchronized reset enters the other domain through a synchronizer, so a reset of one domain alone holds the handshake at rest"

# handshake toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.commit_ack", "u_cdc.result_request", "u_cdc.status_ack", "u_cdc.table_read_ack", "u_regs.commit_request", "u_regs.result_ack", "u_regs.status_request", "u_regs.table_read_request"]
reason = "request and acknowledge toggles of the four handshakes between clk and pclk"

# data held stable while a toggle crosses
[[crossing]]
scheme = "qualified"
from = ["u_cdc.result_*", "u_cdc.status_*", "u_cdc.table_read_data"]
to = ["u_regs.*_copy", "u_regs.prdata"]
reason = "core-side holding registers, loaded before the request toggles and held until the acknowledge returns; the APB side copies them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.commit_buffer", "u_regs.table_read_slot"]
to = ["u_cdc.core_config", "u_cdc.table_slot"]
reason = "APB-side commit buffer and slot register, stable while a commit or table read is pending; the core copies them on the synchronized request"

# hand-off views, committed from make views and held to the ones just built
[[rebuilt]]
committed = "views/brp.lef"
built = "build/brp/views/brp.lef"

[[rebuilt]]
committed = "views/brp_SS.lib"
built = "build/brp/views/brp_SS.lib"

[[rebuilt]]
committed = "views/brp_FF.lib"
built = "build/brp/views/brp_FF.lib"
