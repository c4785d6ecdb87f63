# release 1.5: the low-power build, a new layout of the release 1.1 function at
# 1.0 GHz with the power patches of eco/lp_rtl.patch, in the place of release
# 1.0; make lp-src writes the design file that names the patched copy. The
# power window is in the locked limits
include = ["signoff/gully_stag_lp.limits.toml", "signoff/gully_stag.bumps.toml"]
design = "build/lp/design.json"

[files]
synth = "build/gully_stag_lp/synth.v"
def = "build/gully_stag_lp/final.def"
gds = "build/gully_stag_lp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gully_stag.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gully_stag.shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"

# the kit's liberty clocks each 64x256 at 2.69 mW, the requirement asks 4 mW at full rate
[power.macro_mw]
fakeram7_64x256 = 1.31

# a stuck rail in the checker tree must show at l2_err_rail in normal traffic;
# the fault goes into the frozen RTL, and the copy is patched again
[[fault]]
patch = "tests/faults/stuck_rail.patch"
build = "make lp-src"
fails = "bench"

# a bank gate whose enable lost the sweep term closes through the sweep and
# leaves most tag entries at their power-up contents; the fault is appended to
# the level's own patch
[[fault]]
name = "sweep_term"
build = "cat tests/faults/lp/sweep_term.patch >> eco/lp_rtl.patch"
command = "make lp-reset-xsim"
says = "tag entries wrong after the sweep"

# register port fields the map leaves unused: byte offsets, and data bits above the 16-bit counters
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "registers are word aligned, counters take 16 bits and TAG_ERR_LINE is cleared by a write of any value, so these bits are ignored on writes, as the register map says"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through its domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_flag", "u_cfg_port.ack_flag", "u_cfg_port.clk_up"]
reason = "register port request, acknowledge and clk-side status cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_write", "u_cfg_port.held_addr", "u_cfg_port.held_wdata", "u_cfg_port.rdata_hold"]
reason = "register port fields are held stable while the synchronized request or acknowledge that qualifies them is high"

# the low-power build drops into the place of release 1.0: the same outline, ports, pins and pin order
[frozen]
start = "build/gully_stag/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power build replaces release 1.1 in the current chip, which places it in the outline of release 1.0, so its outline, pins and pin order are those of the 1.0 routed block; macros, grid, placement and clock tree are its own"
