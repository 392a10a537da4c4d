# MODE
# Sign-off names the mode (func or shift). The flow names none: it then times
# the functional clock with scan_en free, so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

# CLOCKS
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
set ring_period 10000.0

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The manifest SRAM has a typical view alone, so its arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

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
  # Into the ring_clk flops the crossing's one-cycle bound further down would
  # still apply, since it names the clocks. This bound names the port and
  # takes precedence, with the same shift cycle.
  set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# PORT DRIVERS AND LOADS
# Timing views are written without a driver on the ports, because the
# view writer counts the clock port's driver into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers. In shift mode
# every functional port takes 40% of the shift period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

proc core_budget {functional} {
  upvar #0 mode mode core_period core_period
  if {$mode eq "shift"} { return [expr {0.4 * $core_period}] }
  return $functional
}

# HOST WRITE STREAM
set host_in [get_ports {hw_tdata* hw_tuser* hw_tvalid hw_tlast}]
set_input_delay {*}$core -max [core_budget 560] $host_in
set_input_delay {*}$core -min 0 $host_in
set_output_delay {*}$core -max [core_budget 560] [get_ports hw_tready]
set_output_delay {*}$core -min 0 [get_ports hw_tready]

# REPLAY STREAM
set replay_in [get_ports {rp_tdata* rp_tvalid rp_tlast}]
set_input_delay {*}$core -max [core_budget 500] $replay_in
set_input_delay {*}$core -min 0 $replay_in
set_output_delay {*}$core -max [core_budget 500] [get_ports rp_tready]
set_output_delay {*}$core -min 0 [get_ports rp_tready]

# DIE BUSY
set_input_delay {*}$core -max [core_budget 500] [get_ports die_busy*]
set_input_delay {*}$core -min 0 [get_ports die_busy*]

# PROGRAM STREAM
set program_out [get_ports {pg_tdata* pg_tdest* pg_tuser* pg_tvalid pg_tlast}]
set_output_delay {*}$core -max [core_budget 440] $program_out
set_output_delay {*}$core -min 0 $program_out

# POWER MANAGER
set_input_delay {*}$core -max [core_budget 600] [get_ports pm_budget*]
set_input_delay {*}$core -min 0 [get_ports pm_budget*]
set manager_out [get_ports {pm_flushing pm_done pm_short pm_remaining*}]
set_output_delay {*}$core -max [core_budget 600] $manager_out
set_output_delay {*}$core -min 0 $manager_out

# REGISTER RING
set ring_in [get_ports {ring_in_data* ring_in_valid}]
set ring_out [get_ports {ring_out_data* ring_out_valid}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# SCAN
# Chain 71 holds the ring-domain flops alone and shifts on ring_clk.
set ring_chain 71
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 72} {incr chain} {
  if {$chain == $ring_chain} continue
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set ring_scan_in [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_out [get_ports "scan_out\[$ring_chain\]"]

set_input_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# ASYNCHRONOUS INPUTS
# pm_holdup, rst_n and ring_rst_n change at any time and each enters a
# two-flop synchronizer. Their wires are held to one core cycle so that a
# change lands within the edge that the hold-up latency allows for, and they
# have no hold check.
set asynchronous_in [get_ports {pm_holdup rst_n ring_rst_n}]
set_max_delay $functional_period -ignore_clock_latency -from $asynchronous_in
set_false_path -hold -from $asynchronous_in
# Since release 1.4 the synchronizer's first stage takes pm_holdup alone,
# with no reset gate to give it a clocked path, and the timer's check of
# unconstrained ends counts it as unconstrained while the pin has no input
# delay. Outside shift mode the pin takes the power manager's budget from
# the clock's edge at the pin, with no latency (the bound ignores it), so
# that its wire is held to the rest of the cycle.
if {$mode ne "shift"} {
  set_input_delay -clock clk -max 600 [get_ports pm_holdup]
  set_input_delay -clock clk -min 0 [get_ports pm_holdup]
}

# RING AND CORE CROSSING
# The clocks are asynchronous. Every path between them ends at a two-flop
# synchronizer or at data that a synchronized handshake holds stable for two
# cycles or more. One core cycle bounds their skew against the handshake,
# and no hold check applies.
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
