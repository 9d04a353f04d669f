include = "signoff/mmt.limits.toml"
design = "design.json"
patience = 3
# clk_axi is clk_core divided by two with rising edges aligned, and in shift mode the tester drives
# both from one source with aligned edges (integration notes, Clocks and phase, and Scan).
related_clocks = [["clk_axi", "clk_core"]]

# Revision B is the stage revb on revision A's final database (variant touchup), then its
# touch-up on sign-off's extraction of the stage's level (variant revb_touchup), which is the level
# signed off here. Its functional mode carries revision B's port budgets, and the shift mode is
# revision A's.
[vars]
variant = "revb_touchup"

[files]
synth = "build/flow/results/ihp-sg13g2/mmt/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/mmt/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/mmt/$variant/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/mmt/touchup/6_final.odb"
keep = ["clock_tree", "logic", "outline", "pins"]
except = ["tower_valid", "tower_ready", "tower_data*"]
reason = "revision B moves the tower stream's 34 pins from the west edge to the east half of the north edge; the other pins keep their shapes"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_moved"
max = 1500

[[mode]]
name = "func"
sdc = ["constraints/mmt_b_func.sdc"]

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
modes = ["func", "shift"]
reason = "each reset pin is synchronised in its own domain for assertion and release"

[[allow]]
what = "latch"
names = ["scan*_lockup*"]
reason = "lockup latches where a scan chain passes from one clock to the next, added by the flow's stitcher"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "hit_up_data[8]", "hit_up_data[9]", "hit_up_data[10]", "hit_up_data[11]", "hit_up_data[12]", "hit_up_data[13]", "hit_up_data[14]", "hit_up_data[15]", "hit_dn_data[8]", "hit_dn_data[9]", "hit_dn_data[10]", "hit_dn_data[11]", "hit_dn_data[12]", "hit_dn_data[13]", "hit_dn_data[14]", "hit_dn_data[15]"]
reason = "the AXI slave's addresses are word aligned and ignore bits 1:0 (interface, AXI4-Lite slave); bits 15:8 of a hit word are reserved and ignored (specification, word formats)"
