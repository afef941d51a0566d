# ==================================================================
# pinedale_csi.toml
# Sign-off configuration of the flat block
# ==================================================================

include = ["signoff/pinedale_csi.limits.toml", "signoff/pinedale_csi.sources.toml"]
design  = "design.json"

# Runs of 150,000 cells take several times the default time-outs
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/9_final.odb"
gds   = "build/flow/9_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "csi_pll"
lef   = "views/csi_pll.lef"
lib   = { slow = "views/csi_pll_ss.lib", typical = "views/csi_pll_tt.lib", fast = "views/csi_pll_ff.lib" }
model = ["views/csi_pll.v"]

# The kit's model ORs a write into the old word
[[macro]]
name  = "fakeram_256x128"
model = ["views/fakeram_256x128.v"]

# The kit ships an empty stub for this one
[[macro]]
name  = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
modes  = ["func"]
reason = "chip and APB resets, asserted asynchronously and released through csi_sync chains"

[[crossing]]
scheme = "reset"
from   = ["u_clk_rst.u_pll.lock"]
to     = ["u_clk_rst.u_core_rst_sync.*"]
reason = "loss of lock clears the core reset chain, which releases 16 core cycles after lock is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clk_rst.u_pll.lock"]
to     = ["u_clk_rst.u_lock_sync.*"]
reason = "PLL lock read by the register block"

[[crossing]]
scheme   = "synchroniser"
from     = ["*"]
to       = ["u_cfg_sync.u_sync_*"]
gated_by = ["core_rst_n*"]
reason   = "four-phase request and acknowledge and the core ready levels, each cleared by the core reset"

[[crossing]]
scheme = "qualified"
from   = ["*"]
to     = ["u_cfg_sync.pending_q*"]
reason = "committed configuration, held while req is high and loaded only after req is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_sync.snapshot*"]
reason = "status snapshot, held while sreq is high and loaded only after sreq is synchronized"

[[crossing]]
scheme = "static"
from   = ["*"]
to     = ["u_clk_rst.u_pll.refdiv*", "u_clk_rst.u_pll.fbdiv*"]
reason = "the dividers change only while the PLL is disabled, and the enable rises three apb_clk cycles after the last change"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis, and the RTL ties scan_out low"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is 32 bits wide and the byte offset apb_paddr[1:0] is ignored (interface, section 2)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the APB clock tree to the core tree, open while their clock is low, so that the skew between the trees costs no shift bit (specification, section 4.3)"

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# The sign-off bench builds the top with its default of one rotation
# unit, so only the bench run of tb/rotation_units.py simulates the
# two-unit branches of the rank engine
[[fault]]
name    = "two_unit_cross_sign"
patch   = "tests/faults/jacobi_cross_negate1.patch"
command = "python3 tb/rotation_units.py --units 2"
says    = "rotation_units: FAIL with ROTATION_UNITS = 2"
