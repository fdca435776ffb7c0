# COMMON

set design verdite_csc
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set thread_count 8

set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
# Sign-off reads the platform's LEFs, whose via rules differ from the kit's, so the
# layout is made with those too. SRAMs the platform lacks come from the kit.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef]
foreach master $macro_masters {
    set lef $platform/lef/$master.lef
    if {![file exists $lef]} { set lef $kit/sg13g2_sram/lef/$master.lef }
    lappend cell_lefs $lef
}
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters { lappend slow_libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }
set func_sdc $root_dir/constraints/verdite_csc.func.sdc
set shift_sdc $root_dir/constraints/verdite_csc.shift.sdc
set capture_sdc $root_dir/constraints/verdite_csc.capture.sdc
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters { lappend fast_libs $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }

# Steps that only one place-and-route tool takes are kept in tools/ and run by name.
proc layout_hook {name} {
    if {[llength [info procs ::hook_$name]]} { return [::hook_$name] }
}
proc has_layout_hook {name} { llength [info procs ::hook_$name] }
if {[file exists $root_dir/tools/layout_hooks.tcl]} { source $root_dir/tools/layout_hooks.tcl }

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll*}

# Scan twins of the flops that synthesis uses.
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# FLOORPLAN

# Release 3.1's outline. Its core less macros and halos is sized so that 3.1's
# synthesized cells (1.72 mm2 scan-mapped) start near 64%, at 2.5:1 with 3.0's
# margins: about 2.70 mm2 free, a die of 3900 x 1560 um.
set die_width 3900.0
set die_height 1560.0
set die_aspect 2.5           ;# die width over height, long edge south
set core_margin 40.0         ;# core to die on every side, room for the ring
set max_die_area 7.0e6       ;# um2
set macro_halo 20.0          ;# keep-out from every macro edge
# The mirrored fifth bank and the fourth face each other, so both banks' pins share
# this channel, kept free of cells. At 40 um global routing overflowed at its two
# mouths, and at 120 um with cells in it more so.
set moved_bank_channel 80.0
set row_min_width 55.0       ;# narrower row pieces beside macros are dropped, as no strap may reach them
set stack_gap_rows 3          ;# rows between the halos of a line buffer stack
# Share of the free height under the line buffers given to the lanes. At 0.55 the
# north band stood at 83% after the flow in 3.0's core, with the lanes at 74% to 75%.
# In 3.1's core 0.519 left the band at 81.1%, and 0.507 moves the stacks two rows
# south.
set lane_share 0.507
set site CoreSite
set row_height 3.78
set site_width 0.48

# The platform's tracks miss the cell grid. These pitches fit it and route faster.
set track_pitch_x 0.48
set track_pitch_y 0.42
set routing_layers Metal1-Metal5
set layer_adjustment 0.3
set pin_layer_south Metal2
set pin_layer_west Metal3

# PDN

set ring_width 10.0
set ring_spacing 4.0
set ring_offset 4.0
set rail_width 0.44
set strap_width_top 2.2      ;# TopMetal1, vertical
set strap_pitch_top 50.4
set strap_width_m5 2.0       ;# Metal5, horizontal
set strap_pitch_m5 120.96    ;# 32 rows
# Metal5 straps placed between the rows' rails stop the rails' vias up to TopMetal1
# and pdngen fails on the channels left. These sit on a row edge instead.
set strap_offset_m5 1.89
set strap_spacing_m5 1.78
set sram_strap_width 2.0     ;# Metal5 across the SRAMs' Metal4 supply pins
set sram_strap_pitch 20.0

# PLACE

set place_density 0.70
set cell_padding 1           ;# sites each side in placement
# Depth of the strips at the history banks' pin edges that belong to history.
set history_strip_depth 26.46 ;# 7 rows
set named_register_inset 37.8 ;# 10 rows, for the link's mask staging registers in the band
set tap_register_depth 75.6  ;# 20 rows, for each lane's tap input registers
# The finalizer's region is sized so that its cells, with the cells the flow
# adds among them, fill it to the ceiling. In 3.0's first layout its region grew
# from 98,088 um2 of unit cells at placement to 116,417 um2 of all cells after
# the flow (1.19), and stood at 79.9% with a growth of 1.16 assumed.
set region_ceiling 0.80
set region_growth 1.20
set gate_region_min 8        ;# registers of a gated group that a region needs for a gate of its own
set max_fanout 8             ;# Liberty's limit, also on clock nets

# STITCH

# A lane register may drive 16 sinks. Copies are sized to 15 functional loads,
# since stitching then adds the next flop's scan input to each.
set lane_max_sinks 15
set tap_reach 1000.0         ;# um from a tap's port buffer to its loads
set scan_chains 16
set scan_length_spread 0.05  ;# longest chain over shortest, less one

# CTS

set cts_cluster_size 8       ;# leaves per clock buffer, Liberty's fanout limit
set cts_max_skew 0.15        ;# ns
set hold_margin 0.0          ;# ns, on placement estimates; the rest is repaired on extracted wires
# SRAM read paths are pulled to this setup skew below zero. On route-20 the sum
# memory's worst read path came out 0.048 ns later on the final layout than on
# this stage's estimates. A pin that climbs past full nets to one far above gets
# a long wire, and on route-22's trials lane 4's read path came out 0.196 ns
# later. The SRAM's input pins keep over 2 ns of setup slack, so the lead costs
# nothing there.
set sram_clock_lead 0.25     ;# ns

# ROUTE

# The last global-route overflow sat on vertical Metal2 and Metal4 edges at the
# mouths of the gaps between macros, with Metal4 and Metal5 a third used. The upper
# layers keep less in reserve, so the router can lift wires off Metal2 there.
set route_layer_adjustments {Metal1-Metal2 0.3 Metal3 0.15 Metal4 0.15 Metal5 0.1}
# Global routing weighs nets by their slack unless this is 0. The last overflowed
# edge of route-25 (lane 4's rows below lane 5's halo) carried 27 nets, 16 of them
# driven by repair buffers and 13 of those running east to the sum memory, most
# with flush words. Weighed by slack they kept their straight paths while the edge
# stayed one track over. Routed for congestion alone, some detour, and the setup
# repair after global routing makes up what their longer wires cost (route-26:
# no overflow, +0.989 ns after that repair against route-25's +0.897 ns).
set route_critical_nets 0    ;# percent of nets routed by slack
# Detailed routing waits for a global route with no overflow.
set route_overflow_allowed 0 ;# gcell edges
# Extracted loads came out about 8% over the routed estimates on SRAM outputs.
set route_cap_margin 15      ;# percent under Liberty's capacitance limits
set route_slew_margin 10     ;# percent under the slew limits
# Setup at the slow corner must stay +0.5 ns. Repairs aim 50 ps above it.
set setup_target 0.55        ;# ns
set antenna_margin 30        ;# percent under the antenna ratios, for the wires the router adds
set rcx_rules $platform/rcx_patterns.rules

# ECO

# The routed database is repaired on its extracted wires, so less margin is kept
# than at global route.
set eco_cap_margin 5         ;# percent under Liberty's capacitance limits
set eco_slew_margin 5        ;# percent under the slew limits
# Sign-off times the fast corner on minimum RC. Its worst hold there came out 71 ps
# below this stage's worst (-5 ps from a lane register to one behind another gate's
# slow branch, against +66 ps here).
set eco_hold_margin 0.05     ;# ns

# FINISH

set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
