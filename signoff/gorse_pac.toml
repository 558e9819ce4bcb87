# ----------------------------------------------------------------------
# gorse_pac.toml    Sign-off configuration of the Gorse-PAC block
# ----------------------------------------------------------------------

include  = "signoff/gorse_pac.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/gorse_pac/synth.v"
odb   = "build/gorse_pac/final.odb"
gds   = "build/gorse_pac/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gorse_pac_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gorse_pac_shift.sdc"]

# ----------------------------------------------------------------------
# Macros, simulated with overwrite models
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ----------------------------------------------------------------------
# Bench beside the top-level bench
# ----------------------------------------------------------------------

[[extra_bench]]
top       = "gorse_pac_push_tb"
files     = ["tb/gorse_pac_push_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+burst=1", "+burst=2", "+burst=3", "+burst=4", "+burst=5"]

# ----------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------

# The AHB reset is an hclk input of the AHB port, with its 50% budget
[[timing.port]]
name      = ["hresetn"]
modes     = ["func"]
input_pct = [0, 50]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ----------------------------------------------------------------------
# Inputs that the logic does not read
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "ahb_htrans[1] alone tells a transfer from IDLE or BUSY, and every transfer is taken as a single one"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register holds more than 16 writable bits, so the upper half of the write data is never stored"

[[allow]]
what   = "unread_input"
names  = ["cpl_data[33]", "cpl_data[34]", "cpl_data[35]", "cpl_data[36]", "cpl_data[37]", "cpl_data[38]", "cpl_data[39]", "cpl_data[40]", "cpl_data[41]", "cpl_data[42]", "cpl_data[43]", "cpl_data[44]", "cpl_data[45]", "cpl_data[46]", "cpl_data[47]"]
reason = "arrival time bits 17 to 31: the delay is formed modulo 2^17 from the low 17 bits of arrival and issue time"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["core_ready_reg", "u_ahb_bridge.acknowledge_reg", "u_ahb_bridge.idle_reg", "u_ahb_bridge.request_reg"]
reason = "four-phase request and acknowledge of the AHB bridge, its idle level and the core reset state, each through two flops"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_bridge_reset_sync.stage[*]_reg", "u_core_reset_sync.stage[*]_reg", "u_port_reset_sync.stage[*]_reg"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through two-flop synchronizers, one for the core and one for the east valid outputs"

# hresetn into the AHB half has no entry: the func constraints time it as
# an hclk input, recovery and removal included, so its one stage sees a
# synchronous release.
[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_bridge_reset_sync.stage[*]_reg"]
modes  = ["func"]
reason = "AHB reset into the core half of the bridge, released through a two-flop synchronizer in clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.hold_addr[*]_reg", "u_ahb_bridge.hold_wdata[*]_reg", "u_ahb_bridge.hold_write_reg"]
to     = ["reg_addr[*]_reg", "reg_wdata[*]_reg", "reg_write_reg"]
reason = "address, write data and direction are held while the request is open and taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.response_data[*]_reg", "u_ahb_bridge.response_error_reg"]
to     = ["ahb_hrdata[*]_reg", "u_ahb_bridge.ahb_state[*]_reg", "u_ahb_bridge.hreadyout_q_reg", "u_ahb_bridge.hresp_q_reg"]
reason = "read data and error are held while the acknowledge is open and taken once the synchronized acknowledge is seen"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
