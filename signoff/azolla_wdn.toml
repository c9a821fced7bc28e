include = ["signoff/azolla_wdn.limits.toml", "signoff/modes-$modes.toml"]
name = "azolla_wdn"
design = "design.json"
patience = 3

# modes-all times both modes at SS, TT and FF; the landing checks time
# each mode in a run of its own at SS and FF (-D modes=func, -D modes=shift)
[vars]
modes = "all"

[files]
synth = "build/synth/azolla_wdn.v"
def = "build/final/azolla_wdn.def"
gds = "build/final/azolla_wdn.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and are stitched after global placement"

# ring bank to the core shadow
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request", "u_config_cdc.ring_reset_marker", "u_config_cdc.status_acknowledge"]
reason = "four-phase handshake levels of the configuration and status transfers"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.acknowledge", "u_config_cdc.core_config_valid", "u_config_cdc.status_request"]
reason = "four-phase handshake levels returning to the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.transfer_data"]
reason = "bank held stable while the request is high; captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.status_data", "u_config_cdc.status_baseline"]
reason = "status snapshot and its first-snapshot flag, loaded together and held stable while the status request is high; read on the synchronized request"

# reset pins into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage"]
reason = "asynchronous core reset, sampled as data by the three-flop core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage"]
reason = "asynchronous ring reset, sampled as data by the three-flop ring reset synchronizer"
