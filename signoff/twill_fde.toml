include = ["signoff/twill_fde.limits.toml", "signoff/twill_fde.feed.toml", "signoff/twill_fde.retimed.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/twill_fde/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/twill_fde/repair/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/twill_fde/repair/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/twill_fde.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/twill_fde.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; functional mode holds scan_en and test_mode low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizers"

# The specification budgets the symbol, output and ring ports in func. The entries below give the same SDC budgets
# in shift, where clk runs at 40 ns, and the scan ports' own 40% of their clock's period in both modes.
[[timing.port]]
name = ["sym_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port's driver and load, which the constraints assume as well
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_crossing.acknowledge", "u_ring.u_config_crossing.request", "u_ring.u_status_crossing.acknowledge", "u_ring.u_status_crossing.request"]
reason = "four-phase request and acknowledge of the configuration and status bundles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_crossing.bundle"]
to = ["u_ring.u_config_crossing.receive_data"]
reason = "the configuration bundle is held while the request is high and captured on the synchronized rising edge of the request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_status_crossing.bundle"]
to = ["u_ring.u_status_crossing.receive_data"]
reason = "the status bundle is held while the request is high and captured on the synchronized rising edge of the request"
