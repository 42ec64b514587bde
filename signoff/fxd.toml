# Funen-FXD base design: sign-off configuration
include = "signoff/fxd.limits.toml"
design = "design.json"
# A flat block of about 85,000 instances: every tool's time-out is multiplied by three
patience = 3

# The final database is the timing ECO's (flow variant eco); -D stage=base reads the flow's routed database before
# the timing ECO, whose extraction the ECO repairs on
[vars]
stage = "eco"

[files]
synth = "build/flow/results/asap7/fxd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/fxd/$stage/6_final.odb"
gds = "build/flow/results/asap7/fxd/$stage/6_final.gds"

# SRAM macros: the kit's views, with models of our own where the kit has none
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/fxd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fxd_shift.sdc"]

# Register-port handshake: request and acknowledge through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_front.req"]
reason = "register-port request, synchronized into clk_core by u_csr_core.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_core.ack"]
reason = "register-port acknowledge, synchronized into clk_csr by u_csr_front.u_ack_sync"

# Register-port access and read data, held stable across the handshake
[[crossing]]
scheme = "qualified"
from = ["u_csr_front.req_we", "u_csr_front.req_addr", "u_csr_front.req_wdata"]
reason = "held from before the request rises until the acknowledge falls, and captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_core.ack_rdata"]
reason = "held from before the acknowledge rises until the next access, and captured on the synchronized acknowledge"

# Reset pins, synchronized in every domain that uses them
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_csr_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through fxd_reset_sync in its own domain and rst_csr_n also into clk_core"

# Scan chains stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after synthesis and the chains are stitched by location after global placement"

# Power over the sustained traffic of the workload run, leaving out reset and table loading
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Reject-event bits that the specification holds at zero: bits 47:40 are zero, bit 39 is the top bit of a MsgType
# character below 0x80, and bits 31:30 are the top bits of a reason code, all of which are below 16
[[allow]]
what = "constant_output"
names = ["rej_event[30]", "rej_event[31]", "rej_event[39]", "rej_event[40]", "rej_event[41]", "rej_event[42]",
         "rej_event[43]", "rej_event[44]", "rej_event[45]", "rej_event[46]", "rej_event[47]"]
reason = "the reject event's layout in the specification holds these bits at zero"
