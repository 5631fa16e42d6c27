# mtt_slice, the hardened table slice

# synthesis
set design mtt_slice
set rtl_files [list \
  rtl/mtt_pkg.sv \
  rtl/clock_gate.sv \
  rtl/mtt_bucket_ram.sv \
  rtl/mtt_meta_ram.sv \
  {*}[lsort [glob -nocomplain rtl/slice_*.sv]] \
  rtl/mtt_slice.sv]
set black_boxes {}
set black_box_macros {}
set block_masters {}
set block_lefs {}
set macros {fakeram_256x128 fakeram7_256x32}
set synchroniser_modules {reset_sync bit_sync}
# ABC's target leaves the flops and the uncertainty the 176 ps that they
# took of the 850 MHz period, since their share does not scale with the clock.
set abc_delay [expr {$core_period - 176}]
set modes {func constraints/mtt_slice.func.sdc shift constraints/mtt_slice.shift.sdc}

# floorplan
# Core height is the 84 um SRAM row, its halo and a 34 um logic band
# (440 rows).
set utilisation 0.56
set core_height 118.8
# Core width frozen with the RTL, from 2,482.9 um2 of cells and 6,320.2 um2
# of SRAMs. The limit fix after the freeze added 3.6 um2, which would have
# taken the width one site further.
set frozen_core_width 132.354
set core_margin 1.08
set macro_halo 0.54
# The grid keeps its vias out of one row less than placement does. With
# the same halo, the VSS rail on top of the last row below the SRAMs got no
# via to M5 over 30 um, and the clock buffers in that row read 0.446% of
# drop at sign-off against the slice's 0.4%.
set grid_macro_halo 0.27

# SRAM columns from the west corner, each with its gap and its macros from
# the north down
#
# R0 has the pins on the west edge, so each bank's MY and R0 macros face
# each other across a pin channel that holds the read registers, and the
# meta column faces the spine column. A 10 um channel gives the 280 or so
# write, address and control nets that climb to the two macros' upper pins
# about 430 vertical tracks on M3 and M5, and the bank's 256 read flops
# fill an eighth of its rows.
set pin_channel 10.044
set macro_columns [list \
  [list 0.0 {*g_bank*0*.u_high.* MY}] \
  [list $pin_channel {*g_bank*0*.u_low.* R0}] \
  [list 0.0 {*g_bank*1*.u_high.* MY}] \
  [list $pin_channel {*g_bank*1*.u_low.* R0}] \
  [list 0.0 {*g_bank*0*.u_meta.* MY} {*g_bank*1*.u_meta.* MY}]]
set macro_edge north

# Pins use M4 alone, with a die height at which the M4 tracks map onto
# themselves under MX, so that every copy keeps its pins on the top's
# tracks. M6 cannot map as well, since M4 needs a height of 24 nm modulo 48
# and M6 one of 32 nm modulo 64, which no height meets.
set pin_layers {M4}
set mirror_track_layer M4
# Pins are listed from the south end, which lies nearest the die centre in
# every copy, where the crossbar and the merge sit. Lookups and results
# come first and pool traffic last.
set pin_edges {
  east {lookup_* result_* clk rst_n scan_en scan_in* scan_out* insert_valid insert_op insert_tag*
        insert_bucket* insert_mask* insert_base* insert_limit* insert_done_* pool_req_* pool_rsp_*}
}

# scan chains by port bit
set scan_chains {{clk 0} {clk 1} {clk 2} {clk 3}}
set test_controls {scan_en}
set free_controls {scan_en}
set shift_timed_resets {}

# power grid
set supply_pin_layer M6
set grid_rails {M1 M2}
# The M5 straps stand every 2.7 um. At 5.4 um the top rows of the SRAM pin
# channels, 3.3 um from the last M6 strap, dropped 0.528% (VDD) at 1.25
# times the workload's power against a share of 0.5%. At 2.7 um the same
# placed slice dropped 0.220% (VDD) and 0.463% (VSS, at the clock root
# buffers under the SRAM row), for 6% more of M5.
set grid_straps {
  M5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
set macro_connects {{M4 M5}}
set tap_distance 25

# floorplan IR at the specification's estimate, 200 mW at 850 MHz over
# both levels, scaled with the clock. The slice's logic takes its share
# by cell area against the top's floorplan, as in the top's own run.
set ir_supply_volts 0.7
set ir_total_mw [expr {200.0 * 1176 / $core_period}]
set ir_scale 1.25
set ir_parent elbe_mtt
set ir_parent_database build/elbe_mtt/2_floorplan.odb

# spare cells
# A cluster stands on every 18 um tile that holds logic, at the tile's
# centroid, for metal-only changes after release.
set spare_gates {{INVx1 2} {BUFx2 1} {NAND2x1 2} {NOR2x1 2} {AOI21x1 1} {OAI21x1 1} {AO22x1 1}}
set spare_vt ASAP7_75t_L
set spare_flop SDFHx1_ASAP7_75t_L
set spare_clock clk
set spare_pitch 18
set spare_reach 14
# Buffers that the repairs and the tree add later may stand farther off.
# In the run of 4056419 the farthest were hold and clock buffers in the
# slice's top row, 21.7 um from a cluster.
set spare_reach_final 24
set spare_share_min 0.01
set spare_share_max 0.02

# clock tree: leaf sinks beyond this reach of their leaf buffer (um) get
# a buffer of their own
set clock_leaf_reach 30

# placement
set place_density 0.62
set port_buffers 0
set setup_margin 50
set setup_repair_args {}
# Hold keeps a margin, since inside a block it reads a few ps worse in
# flat timing than alone.
set hold_margin 10
# Hold repair may not cost setup. Allowed to, it put two delay cells on
# the compare stage's result path at global route (setup -81.0 ps at SS
# against +25.8 ps without, on the same tree).
set hold_setup_loss {}
set utilisation_ceiling 0.70
# ECO repair margins on extracted parasitics
set eco_setup_margin 5
set eco_hold_margin 5
set slvt_share_max 0.32

# routing, M1 for cell pins and M7 up for the top
# Clocks share the signal layers, since held to M4 to M6 a leaf net into an
# SRAM pin channel detoured from 40 um to about 300 um at global routing.
set route_layers {M2 M6}
set clock_layers {M2 M6}
# global-route repair slew margin (%) and design-wide limit (ps)
set route_slew_margin 10
set route_threads 8

# reports
set report_corner SS

# placement picture: units by instance name, in highlight order (green,
# yellow, cyan, magenta, then dark green, dark magenta and on; red marks SLVT)
set image_units {u_tracker.* u_bank.* u_engine.* u_compare.* u_pool_port.*}
