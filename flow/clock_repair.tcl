# Repairs on the built clock tree at SS and FF
source flow/setup.tcl
read_db $out/4_1_tree.odb
set timing_corners {SS FF}
source flow/load_timing.tcl
set ::clock_tree_built 1
restore_constraints
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
estimate_parasitics -placement

repair_clock_nets
repair_electrical
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}$setup_repair_args

# Hold repair gets the kit's delay cells back, because every SRAM input
# needs 50 ps of hold at each corner. The platform bars them with the other
# small sizes.
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/reports/4_cts_hold_before.txt
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin {*}$hold_setup_loss -max_buffer_percent 40
set_dont_use $dont_use_cells
legalise
check_placement -verbose

# supplies of the new cells
global_connect
write_db $out/4_cts.odb

# reports at each corner
estimate_parasitics -placement
source flow/stage_report.tcl
stage_report $out/reports/4_cts_timing.txt
