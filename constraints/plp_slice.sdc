# MODE
# Sign-off names the mode (func or shift). The flow names none: it then times
# the functional clock with scan_en free, so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

# CLOCK
# The core clock's functional period in ps comes from CORE_PERIOD: 1250 for
# the 800 MHz grade and 1111 for the 900 MHz grade. Sign-off's modes set it
# as a variable of their own, the flow's make include in the environment;
# with neither, the constraints stop rather than pick a grade.
if {[info exists ::CORE_PERIOD]} {
  set functional_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set functional_period $::env(CORE_PERIOD)
} else {
  error "CORE_PERIOD (the core clock's functional period in ps) is not set"
}
set functional_period [expr {double($functional_period)}]
set core_period [expr {$mode eq "shift" ? 10000.0 : $functional_period}]

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The parity and fragment SRAMs have a typical view alone, so their arcs take
# 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# SCAN ENABLE
if {$mode eq "func"} {
  # Functional mode: scan_en is tied low on the tester and in the system.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode: scan_en is held high while the chains load and unload.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # The flow leaves scan_en free for hold repair of the shift paths, but no
  # mode times it at the core period: func holds it low, and it only changes
  # between shift cycles of 10 ns, which are eight core cycles. Its hold check
  # stays at the launching edge.
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold 7 -from [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
# Timing views are written without a driver on the ports, because the
# view writer counts the clock port's driver into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers. In shift mode
# every port takes 40% of the shift period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

proc core_budget {functional} {
  upvar #0 mode mode core_period core_period
  if {$mode eq "shift"} { return [expr {0.4 * $core_period}] }
  return $functional
}

# COLUMN
# The die pins of the three streams lie about 3 um below the slice. The
# south-strip buffer between them takes about 40 ps at SS, which is added to
# the top's budgets: host 560 ps, replay 500 ps, program 440 ps.
set_input_delay {*}$core -max [core_budget 600] [get_ports hw_word*]
set_input_delay {*}$core -min 0 [get_ports hw_word*]
set_input_delay {*}$core -max [core_budget 540] [get_ports rp_word*]
set_input_delay {*}$core -min 0 [get_ports rp_word*]
set_output_delay {*}$core -max [core_budget 480] [get_ports pg_word*]
set_output_delay {*}$core -min 0 [get_ports pg_word*]

# CROSSBAR
# A crossbar word has one cycle from a register in one slice to a register in
# another, over at most 550 um across and 140 um up with repeaters in the
# channels. Each slice keeps 400 ps between its register and its pin. The
# 450 ps between the pins hold about 280 ps of repeated wire (0.4 ps/um at
# SS), 25 ps of skew between the port registers and 30 ps of uncertainty.
set crossbar_in [get_ports {xi_lane* xe_col*}]
set crossbar_out [get_ports {xi_col* xe_lane*}]
set_input_delay {*}$core -max [core_budget 850] $crossbar_in
set_input_delay {*}$core -min 0 $crossbar_in
set_output_delay {*}$core -max [core_budget 850] $crossbar_out
set_output_delay {*}$core -min 0 $crossbar_out

# COMMANDS, INSERT BUS, LANE CRC AND HEADER PORT
# These run between a top register in the east column and a slice register,
# about 650 um, registered at both ends. The slice keeps 400 ps as on the
# crossbar. Outside, the top's register and its fan-out to four slices take
# about 120 ps and the wire about 260 ps, which leaves some 400 ps to spare.
# The core reset comes the same way from the top's reset stages.
set command_in [get_ports {cmd_* ins_data* rst_n}]
set lane_out [get_ports {crc_lane* hdr_lane*}]
set_input_delay {*}$core -max [core_budget 850] $command_in
set_input_delay {*}$core -min 0 $command_in
set_output_delay {*}$core -max [core_budget 850] $lane_out
set_output_delay {*}$core -min 0 $lane_out

# SCAN
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max [expr {0.4 * $core_period}] $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# HOLD BUDGETS
# The pins that the top drives from its own registers, or from the other
# slices' registers, through the lanes, have a minimum input delay from the
# top's routed layout at FF: the least arrival over the four slices and both
# revisions, less a margin (make slice-budgets, scripts/slice_budgets.py).
# The arrival does not change with the mode, so both modes take it. Pins fed
# from the block's ports keep 0, as the top's port budgets require. The
# budgets come last, so that they stand over every minimum delay above.
source constraints/plp_slice.budgets.tcl
foreach {pin budget} $hold_budgets {
  set_input_delay {*}$core -min $budget [get_ports $pin]
}
