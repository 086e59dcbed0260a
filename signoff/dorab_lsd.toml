include = "signoff/dorab_lsd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/dorab_lsd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dorab_lsd.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
reason = "reset pins, asynchronous at the block, each sampled by a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request", "u_config_cdc.acknowledge", "u_config_cdc.reload"]
reason = "four-phase commit handshake and the reload level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.held", "u_config_cdc.held_tag"]
reason = "held settings are copied through a clock gate enabled from the synchronized request, up to four clk periods after the offer; a new offer changes them only while both handshakes are idle and a ring reset can reload them one ring_clk period after an offer, so with clk at least five times as fast as ring_clk the main domain has copied an offer before a ring_clk edge can change it"
