include = "signoff/mmt.limits.toml"
design = "design.json"
patience = 3

# The level is signed off after the repair on the routed database (variant eco); the repair
# reads the extraction of the routed database of variant base.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/mmt/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mmt/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/mmt/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mmt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmt_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n", "rst_ro_n"]
modes = ["func"]
reason = "each reset pin is synchronised in its own domain for assertion and release"

[[allow]]
what = "latch"
names = ["scan*_lockup*"]
reason = "lockup latches where a scan chain passes from one clock to the next, added by the flow's stitcher"
