# Kangaroo-BRE flow settings

# Design
set ::env(DESIGN_NAME) kangaroo_bre
set ::env(KIT_DIR) $::env(PDK_ROOT)/ihp-sg13g2
set ::env(NUM_CORES) [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# Setup: kit views
# The 133 MHz grade reads the kit update's standard-cell Liberty and
# technology LEF, which the build names in STDCELL_LIB_DIR and KIT_TECH_LEF.
if {![info exists ::env(STDCELL_LIB_DIR)]} {
  set ::env(STDCELL_LIB_DIR) $::env(KIT_DIR)/libs.ref/sg13g2_stdcell/lib
}
if {[info exists ::env(KIT_TECH_LEF)]} {
  set ::env(TECH_LEF) $::env(KIT_TECH_LEF)
} else {
  set ::env(TECH_LEF) $::env(KIT_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
}
if {![info exists ::env(RCX_RULES)]} {
  set ::env(RCX_RULES) $::env(KIT_DIR)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
}
set ::env(SC_LEF) $::env(KIT_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set ::env(SRAM_DIR) $::env(KIT_DIR)/libs.ref/sg13g2_sram
set ::env(MACRO_MASTERS) {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
set ::env(TRACKS_INFO) $::env(KIT_DIR)/libs.tech/librelane/sg13g2_stdcell/tracks.info
set ::env(DONT_USE_FILE) $::env(KIT_DIR)/libs.tech/librelane/sg13g2_stdcell/pnr_exclude.cells
set ::env(PLACE_SITE) CoreSite

# Setup: corners, named as the kit's Liberty files end
set ::env(CORNERS) {slow typ fast}
set ::env(CORNER_SUFFIX_slow) {stdcell slow_1p08V_125C sram slow_1p08V_125C}
set ::env(CORNER_SUFFIX_typ) {stdcell typ_1p20V_25C sram typ_1p20V_25C}
set ::env(CORNER_SUFFIX_fast) {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
# Sign-off's capacitance factor on the extraction rules at each corner
set ::env(RCX_CORNER_SCALE) {slow 1.12 typ 1.0 fast 0.88}
set ::env(SIGNAL_WIRE_RC_LAYERS) {Metal2 Metal3}
set ::env(CLOCK_WIRE_RC_LAYERS) {Metal4 Metal5}

# The 320-level derivative, built at the 120 MHz grade's period
set kb_derivative [expr {[info exists ::env(KB_GRADE)] && $::env(KB_GRADE) == 320}]

# Floorplan: core size
set ::env(CORE_UTILIZATION) 53
set ::env(CORE_WIDTH_TO_HEIGHT) 1.6
set ::env(CORE_MARGIN) {3.78 3.78 4.80 4.80}
# Width and height of the core, frozen again with the 256-place span queue
# (commit ab542ce) from the 53 % starting utilization at 1.6:1; empty sizes
# the core from the netlist.
set ::env(CORE_SIZE) {2407.20 1504.44}
# The derivative's core, frozen at its RTL freeze from the 320-level netlist
# (1,422,687 um2 of cells at scan size and 823,029 um2 of macros)
if {$kb_derivative} {
  set ::env(CORE_SIZE) {2606.88 1629.18}
}

# Floorplan: macros
# The derivative's fill table faces north (MX), where its compositor logic
# then sits. Facing south it drew that logic into the level table's pocket,
# and the nets between them rounded its west end, where the global route
# overflowed by one track.
set fill_table_orientation R0
if {$kb_derivative} {
  set fill_table_orientation MX
}
# Each role: master, instance name pattern, orientation.
set ::env(MACRO_ROLES) [subst -nocommands -nobackslashes {
  new_edge_buffer RM_IHPSG13_1P_256x64_c2_bm_bist {(u_neb|new_edge_buffer)\.} R0
  active_list_a   RM_IHPSG13_1P_256x64_c2_bm_bist {u_list_a\.}              R0
  active_list_b   RM_IHPSG13_1P_256x64_c2_bm_bist {u_list_b\.}              MX
  image_fifo      RM_IHPSG13_1P_256x64_c2_bm_bist {image}                   MX
  fill_table      {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {u_fill_table\.} $fill_table_orientation
  line_buffer_0   RM_IHPSG13_1P_512x64_c2_bm_bist {buffer(\\?\[0\\?\]|_0)} R0
  line_buffer_1   RM_IHPSG13_1P_512x64_c2_bm_bist {buffer(\\?\[1\\?\]|_1)} MX
}]
set ::env(MACRO_CHANNEL) 60
set ::env(MACRO_CHANNEL_MIN) 40
# Rows between the active lists. At 200 um the stepper spilled under list B,
# and its nets overflowed the global route at that list's west end (run r06).
set ::env(STEPPER_HEIGHT) 300
# Rows between the line buffers. At 300 um the spare rows drew logic whose
# nets then rounded line buffer 0 (run r05).
set ::env(LINE_WRITER_HEIGHT) 240
# The fill table's top sits at the middle of the west edge.
set ::env(FILL_TABLE_RISE) 0.0
# The derivative's pins, spread over its longer edges, reach 464 um up the
# east edge, so line buffer 0 moves up by 40 um to clear them. Its fill
# table, 73 um taller, is centred on the middle of the west edge, because
# with its top there it would cover img_tlast.
if {$kb_derivative} {
  set ::env(LINE_WRITER_HEIGHT) 280
  set ::env(FILL_TABLE_RISE) 0.5
}
set ::env(MACRO_PLACE_HALO) {10 4}

# Floorplan: pins
# Release 1.0's pin table holds every pin's place, and the floorplan keeps it.
set ::env(PIN_TABLE) doc/pin_order.rst
# The derivative spreads the same pins over its own edges: each place along
# an edge is scaled by the ratio of its die's edge to this die's, the die of
# the released table.
set ::env(PIN_TABLE_DIE) {}
if {$kb_derivative} {
  set ::env(PIN_TABLE_DIE) {2416.80 1512.00}
}
set ::env(PIN_SIZE_H) {0.72 0.2}
set ::env(PIN_SIZE_V) {0.2 0.72}
set ::env(IO_PLACER_H) Metal3
set ::env(IO_PLACER_V) Metal4
set ::env(IO_SOUTH_MIDDLE_SPAN) 240
# The derivative's pins spread with its edge, and so does the middle stretch
if {$kb_derivative} {
  set ::env(IO_SOUTH_MIDDLE_SPAN) 260
}
# Spread each bus over a few hundred microns of its edge for the neighbours' wiring
set ::env(IO_MIN_DISTANCE) 3
# Each port pattern: side, and the stretch of that side.
set ::env(IO_REGIONS) {
  edge_*    left   upper
  img_*     left   lower
  pix_*     right  all
  ring_*    top    east
  clk       bottom middle
  rst_n     bottom middle
  scan_*    bottom middle
  test_mode bottom middle
}
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5

# Power grid
set ::env(PDN_RAIL_WIDTH) 0.44
set ::env(PDN_TM1_WIDTH) 2.2
set ::env(PDN_TM1_PITCH) 75.6
set ::env(PDN_TM1_OFFSET) 13.6
# Feed points of the drop estimate: a TopMetal2 strap of the chip every pitch
set ::env(PDN_FEED_PITCH) 75.6
set ::env(PDN_FEED_OFFSET) 20.0
set ::env(PDN_SRAM_M5_WIDTH) 1.6
set ::env(PDN_SRAM_M5_PITCH) 18.0
set ::env(PDN_SRAM_M5_OFFSET) 4.0
# A box of the core (um) where the rails join TopMetal1 only on every n-th
# strap of each net. The derivative keeps the via stacks off half the straps
# over the level table's densest rows, south and east of the fill table; the
# 133 MHz grade's one track of global-route overflow sat on such a stack.
# With every second stack gone at a 75.6 um pitch the drop estimate rose from
# 1.45 to 3.32 %, so the derivative's straps are 56.7 um apart, which leaves
# 113.4 um between the level table's stacks and gives 1.40 % (run d08).
set ::env(PDN_THIN_BOX) {}
set ::env(PDN_THIN_EVERY) 2
if {$kb_derivative} {
  set ::env(PDN_THIN_BOX) {150 150 1200 700}
  set ::env(PDN_TM1_PITCH) 56.7
}

# Scan
set ::env(SCAN_ENABLE_PORT) scan_en
set ::env(SCAN_IN_PORT) scan_in
set ::env(SCAN_OUT_PORT) scan_out
# Each clock port and the chains it takes, numbered from the first chain index.
set ::env(SCAN_CHAINS) {clk 0 8 ring_clk 8 1}
set ::env(SCAN_SYNC_FIRST_STAGE) {*first_stage*}
set ::env(SCAN_BAND) 40

# Clock tree: the SRAM clocks' lead on their capture registers
# Each SRAM's clock may lead by up to the timing budget's 0.4 ns, so that its
# read, from the clock pin to the capture registers, keeps SRAM_READ_MARGIN
# after the tree; its input latches' half cycle into the macro gives up the
# same lead and must keep that margin too.
set ::env(SRAM_LEAD_MAX) 0.4
set ::env(SRAM_READ_MARGIN) 0.3
# The lead must also keep the tree's skew over every flop and SRAM clock pin
# within its 0.6 ns. A lead planned on the tree grew by 0.048 ns to the routed
# layout (run h02), so the plan keeps 0.1 ns of that limit free.
set ::env(CLOCK_SKEW_MAX) 0.6
set ::env(SRAM_SKEW_MARGIN) 0.1
set ::env(SRAM_LEAD_BUFFER) sg13g2_buf_8

# Placement
set ::env(PLACE_DENSITY) 0.60
set ::env(GPL_TIMING_DRIVEN) 1
set ::env(GPL_ROUTABILITY_DRIVEN) 1

# Routing
# Metal2 carries the cells' pin access, so it gets the largest reduction.
set ::env(GRT_LAYER_ADJUSTMENTS) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set ::env(GRT_SKIP_FANOUT) 100
# Layers of the clock nets between tree cells, which the tree was balanced
# on (CLOCK_WIRE_RC_LAYERS). Left to any layer, the 120 MHz frozen layout's
# trunk to the line writer ran on thinner metal, its registers came 0.27 ns
# later than the tree's estimate, and the skew was 0.573 ns frozen and
# 0.635 ns after the ECO against the 0.6 ns limit; on Metal4 and Metal5 it
# was 0.494 and 0.553 ns (runs f11 and e03). On the 133 MHz grade the same
# rule left the global route 3 tracks over (run g10), and that grade's skew
# was 0.406 ns with the router's choice (run g09), so it keeps the choice.
if {[info exists ::env(KB_GRADE)] && $::env(KB_GRADE) == 133} {
  set ::env(CLOCK_ROUTING_LAYERS) ""
} else {
  set ::env(CLOCK_ROUTING_LAYERS) [join $::env(CLOCK_WIRE_RC_LAYERS) -]
}
# Global-route overflow from which detailed routing may start
# The global route leaves a few tracks over on single gcell edges among the
# level priority's first-stage registers, in some placements and not in
# others: one track on the 133 MHz grade in every trial of runs g01 to g07,
# and up to 11 tracks on nine edges in the placements of the RTL with shared
# queue places (runs h01 and h02, every grade). Detailed routing ended each
# with no violation, and sign-off's DRC judges the result. Padding the level
# table's registers (g04), a 55 % share of Metal3 tracks (g05), a density cap
# under the straps (g06) and twice the router's rounds (g07) did not remove
# it, and g04 and g06 made it worse. More than 12 tracks stop the flow.
set ::env(ROUTE_OVERFLOW_LIMIT) 12

# Clock-pin slew at the typical corner that detailed routing holds the
# clock nets to (clock_slew.tcl), 15 ps under sign-off's 150 ps; the flow's
# extraction read the two misses of run h02 within 2 ps of sign-off
set ::env(CLOCK_PIN_SLEW_TARGET) 0.135

# Placement gate
# Placed setup slack before the clock tree may miss by at most this share of
# the clk period (specification, 133 MHz speed grade).
set ::env(PLACE_SLACK_FLOOR_PCT) 5
# The reset pins are asynchronous and the SDC bounds them by set_max_delay
# alone, so they may lack an input delay.
set ::env(CI_UNDELAYED_INPUTS) {rst_n ring_rst_n}

# Reports
set ::env(REPORT_CORNER) slow
set ::env(WNS_TARGET) -0.42
# Each one-cycle loop: the registers that it starts and ends on
set ::env(LOOP_PATTERNS) {
  insertion_window {*u_window.entry*}
  winding_counter  {*u_level_table*.count*}
}
# Paths reported beside the loops at every layout: the span generator's read
# of the queue's head into span_image (review case R27)
set ::env(WATCHED_PATHS) {
  span_image {*u_span.span_image*}
}
# Endpoint groups of the worst-path record: each SRAM's read, and the paths
# that the 133 MHz grade's review listed (R22)
set ::env(RECORD_ENDPOINTS) {
  {read of line buffer 0}      {u_writer.g_buffer?0?.u_buffer.rdata*}
  {read of line buffer 1}      {u_writer.g_buffer?1?.u_buffer.rdata*}
  {read of the fill table}     {u_compositor.g_fill_*.u_fill_table.rdata*}
  {read of the new-edge buffer} {u_intake.u_neb.rdata*}
  {read of active list A}      {u_stepper.u_list_a.rdata*}
  {read of active list B}      {u_stepper.u_list_b.rdata*}
  {read of the image FIFO}     {u_image_fifo.u_memory.rdata*}
  {blend results}              {u_compositor.g_pixel*.pixel_reg*}
  {span_image and span_empty}  {u_span.span_[ie]m*}
  {background clock gate}      {u_compositor.u_background_gate.*/GATE}
  {compositor pending}         {u_compositor.pending*}
}

# Changes that the kit update will cost for each banned cell, as priced in the plan.
set ::env(BANNED_PRICES) {
  sg13g2_dlygate4sd1_1 3
  sg13g2_dlygate4sd2_1 4
  sg13g2_dlygate4sd3_1 6
  sg13g2_a221oi_1      3
}
# The 133 MHz grade and the derivative are built with the banned cells
# withheld, so they may hold none.
if {[info exists ::env(KB_GRADE)] && $::env(KB_GRADE) in {133 320}} {
  set ::env(BANNED_PRICE_LIMIT) 0
} else {
  set ::env(BANNED_PRICE_LIMIT) 1500
}
set ::env(POWER_INPUT_ACTIVITY) 0.15
set ::env(POWER_SUPPLY_VOLTS) 1.2
