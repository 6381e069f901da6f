include = "signoff/srs_toa.limits.toml"
design = "eco/speed_grade/design.json"

# aclk is divided from clk outside the block, and every path between them is a single-cycle
# synchronous path that both modes time.
related_clocks = [["aclk", "clk"]]

# the equivalence reference is the synthesis from which the layout descends
[files]
synth = "build/spares/synth/srs_toa.v"
def = "build/spares/pnr/6_final.def"
gds = "build/spares/pnr/6_final.gds"

# Release 1.5 is the 1.4 block laid out again from the same synthesis with spare cells, as a drop-in
# for 1.4, so only the outline and the ports, their pins and their order are kept from the 1.0
# routed layout.
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "re-implementation of release 1.4 with spare cells for metal-only fixes, a drop-in for its abstract"

[[mode]]
name = "func"
sdc = ["constraints/srs_toa_speed_grade_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srs_toa_shift.sdc"]

# Ports that the locked limits leave open: clocks, resets and scan in functional operation, and
# every port while shifting. The scan ports get 40% of the shift period. The shift rows are the
# least that the sign-off asks, and the shift SDC keeps the functional budgets on the other ports.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by clock leaf after the clock tree"

[power]
workload = "test=workload"

# The abstract must equal the 1.0 one. The timing models are those of the new layout, with
# committed copies of their own.
[[rebuilt]]
committed = "views/srs_toa.lef"
built = "build/spares/views/srs_toa.lef"

[[rebuilt]]
committed = "views/spares/srs_toa_*.lib"
built = "build/spares/views/srs_toa_*.lib"

# the spare list is a view for the metal fix, written when the clusters are inserted
[[rebuilt]]
committed = "views/spares/srs_toa_spares.txt"
built = "build/spares/views/srs_toa_spares.txt"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through reset_sync in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "the reset synchronizers are left off the scan chains, so shifting keeps their structure"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "bit 0 of a response is 0 in both OKAY and SLVERR"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the byte offset of a 32-bit register address, and data bits above the widest register field (bit 25)"

# targets of release 1.5, those of 1.4, beside the locked limits, whose periods are the longest allowed
[[goal]]
figure = "period_ns"
max = 0.909

[[goal]]
figure = "period_aclk_ns"
max = 1.818

[[goal]]
figure = "cell_area_um2"
max = 8600

[[goal]]
figure = "power_mw"
max = 42.0

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The decode faults of release 1.1 edit the patched copy of 1.1. The 1.4 bench reads the 1.3
# copy, so each patch is applied there.
[[fault]]
name = "hole_0x004_okay"
build = "sed 's|build/bus_error/|build/sram_gating/|' tests/faults/hole_0x004_okay.patch | patch -p1 -s"
fails = "bench"

[[fault]]
name = "ue_write_alias"
build = "sed 's|build/bus_error/|build/sram_gating/|' tests/faults/ue_write_alias.patch | patch -p1 -s"
fails = "bench"

[[fault]]
name = "recip_slverr"
build = "sed 's|build/bus_error/|build/sram_gating/|' tests/faults/recip_slverr.patch | patch -p1 -s"
fails = "bench"

[[fault]]
name = "bresp_from_read_address"
build = "sed 's|build/bus_error/|build/sram_gating/|' tests/faults/bresp_from_read_address.patch | patch -p1 -s"
fails = "bench"

# The chains are stitched after the clock tree, where the sign-off traces none, so the project's
# chain check runs on the 1.5 clock-tree and final databases and must catch these. Each damages the
# sign-off's copy of one database.
[[fault]]
name = "chain_one_longer"
build = "make spares_fault_chain_one_longer FAULT_STAGE=4_cts"
command = "make -s spares_chains"
says = "chain lengths are not balanced"
needs = ["build/spares/pnr/4_cts.odb", "build/spares/pnr/6_final.odb", "build/spares/synth/srs_toa.v"]

[[fault]]
name = "missing_lockup"
build = "make spares_fault_missing_lockup FAULT_STAGE=6_final"
command = "make -s spares_chains"
says = "without a lockup latch"
needs = ["build/spares/pnr/4_cts.odb", "build/spares/pnr/6_final.odb", "build/spares/synth/srs_toa.v"]

# A gate enable stuck at 1 clocks an idle macro with its chip enable low, which the locked bench
# cannot see, so the project's gating check of the bench runs must catch it.
[[fault]]
name = "sram_gate_stuck_open"
patch = "tests/faults/sram_gate_stuck_open.patch"
command = "make -s spares_sim"
says = "macro clock edge without chip enable: u_sram h=0 n=2"

# The spare check compares the 1.5 clock-tree and final databases with the committed spare list and
# bounds the distance of every register to a cluster of its own clock, so it must catch these. Each
# damages the sign-off's copy of the final database.
[[fault]]
name = "spare_cluster_missing"
build = "make spares_fault_spare_cluster_missing FAULT_STAGE=6_final"
command = "make -s spares_spares"
says = "cluster 7 missing"
needs = ["build/spares/pnr/4_cts.odb", "build/spares/pnr/6_final.odb", "build/spares/synth/srs_toa.v"]

[[fault]]
name = "spare_input_on_net"
build = "make spares_fault_spare_input_on_net FAULT_STAGE=6_final"
command = "make -s spares_spares"
says = "spare_0_nand2_0/A is on"
needs = ["build/spares/pnr/4_cts.odb", "build/spares/pnr/6_final.odb", "build/spares/synth/srs_toa.v"]

[[fault]]
name = "axi_register_south"
build = "make spares_fault_axi_register_south FAULT_STAGE=6_final"
command = "make -s spares_spares"
says = "from the nearest aclk cluster"
needs = ["build/spares/pnr/4_cts.odb", "build/spares/pnr/6_final.odb", "build/spares/synth/srs_toa.v"]

# The unconstrained endpoints of the final database in each mode, with the spare clock gates held
# shut as the sign-off's timer takes them, must be exactly the scan inputs that spare flops feed,
# so the project's check of them must catch a register input left untimed. This damages the
# sign-off's copy of the final database.
[[fault]]
name = "endpoint_unconstrained"
build = "make spares_fault_endpoint_unconstrained FAULT_STAGE=6_final"
command = "make -s spares_unconstrained"
says = "is not a scan input that a spare flop feeds"
needs = ["build/spares/pnr/6_final.odb", "build/spares/synth/srs_toa.v"]
