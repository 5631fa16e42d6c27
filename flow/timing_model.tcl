# Liberty model of a hardened level at one corner, one corner a session
source flow/setup.tcl
read_db $::env(DATABASE)
set corner $::env(CORNER)

# A session with several corners gives the fast view the slow clock-to-output.
foreach lib [concat [kit_liberty $corner] [macro_liberty $macros]] {
  read_liberty $lib
}

# The functional constraints without the port drivers: write_timing_model
# counts the clock port's driver into every arc, about 25 ps, which the
# parent would read as hold margin that the flat design does not have.
file mkdir $out/views
set handle [open [dict get $modes func]]
set constraints [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*set_driving_cell}]
close $handle
set view_sdc $out/views/${design}_no_driver.sdc
set handle [open $view_sdc w]
puts $handle [join $constraints "\n"]
close $handle
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Scan enable is left free, so the scan paths have arcs for the parent's
# shift mode too.
foreach port $test_controls {
  unset_case_analysis [get_ports $port]
}
read_spef $out/6_final.spef

set view $out/views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view
