# hge_level constraints

source /opt/signoff/sdc.tcl

# core clock
set period [expr {$mode eq "shift" ? 10000.0 : 1000.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram Liberty is a typical view only, so its arcs carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# test pins
set static_inputs {}
if {[info exists ::abstract_view] && $::abstract_view} {
    # An abstract serves the top in every mode, so its test pins stay free and its arcs cover scan and function.
} elseif {$mode eq "shift"} {
    # test_mode stays high for a whole test, so every clock gate is open.
    set_case_analysis 1 [get_ports test_mode]
    lappend static_inputs test_mode
} else {
    # Scan is off in functional and BIST operation.
    set_case_analysis 0 [get_ports scan_en]
    # Test mode is off in functional and BIST operation.
    set_case_analysis 0 [get_ports test_mode]
    lappend static_inputs scan_en test_mode
}

# port environment
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni $static_inputs} { lappend inputs $port }
}
if {[info exists ::abstract_view] && $::abstract_view} {
    # The timing model adds the clock's driving cell to every arc, so an abstract is written without it.
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# spine budgets
# A port is fed by a top spine register up to one spine stage (about 200 um) away, which takes most of a cycle
# at SS, while inside the partition the port sees one buffer and a short wire to its own register. The period
# is split 60% outside and 40% inside, for inputs and outputs alike.
set outside [at_mean_arrival clk]
set spine_share [expr {0.6 * $period}]
set_input_delay {*}$outside -max $spine_share $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $spine_share [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
