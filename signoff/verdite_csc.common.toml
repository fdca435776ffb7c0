# Verdite-CSC: modes, corners, macros, scan, port budgets and crossings, shared by
# the block's configuration and its ECO's.

# MODES

[[mode]]
name = "func"
sdc = ["constraints/verdite_csc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/verdite_csc.shift.sdc"]

# CORNERS

# The block is built, timed and repaired with the kit's own standard-cell and
# SRAM Liberty, and signed off on the same files.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# SHIFT-MODE PORT BUDGETS

# The specification gives port delays without a mode. Shift keeps the functional
# budgets on the functional ports. Scan ports get half the period in function and
# a quarter of the 40 ns period in shift.
[[timing.port]]
name = "cam_*"
modes = ["shift"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "disp_*"
modes = ["shift"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "msg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "alarm"
modes = ["shift"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
optional = true

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
optional = true

# DECKS

# Over 10,000 cells a release runs the main rules alone, and so does every run here.
[decks]
extra_rules = false

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_inbound.read_gray", "u_link.u_inbound.write_gray", "u_link.u_outbound.read_gray", "u_link.u_outbound.write_gray"]
reason = "FIFO pointers cross in Gray code through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_link_core_reset.second", "u_link.u_outbound_clear.second"]
reason = "the core side's link reset is passed to the fabric side as a level through a two-stage synchronizer, which clears the inbound write pointer and holds msg_in_ready low"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_link_fabric_reset.second"]
reason = "the fabric side's link reset is passed to the core side as a level through a two-stage synchronizer, which clears the outbound write pointer and holds the core side of the link in reset"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_inbound.store"]
to = ["u_link.word_data", "u_link.word_last"]
reason = "inbound FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_outbound.store"]
to = ["u_link.out_data", "u_link.out_last"]
reason = "outbound FIFO words are read only below the synchronized write pointer"

# The reset pins' own crossings differ between the tree's RTL and the ECO's
# layout, so each configuration lists them.
