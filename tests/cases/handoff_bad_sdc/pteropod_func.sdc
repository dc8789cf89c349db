# Synthesis keeps the hierarchy and reads / between levels. Layout and sign-off read the flat netlist, in which
# the levels are joined by a dot.
if {![info exists divider]} {
    set divider .
}

# SPEED GRADE
# clk_core at 8.51 ns (standard grade, 117.5 MHz), setup uncertainty 3% of the period.
set core_period 8.51

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_lane0 -period 9.998 [get_ports clk_lane0]
create_clock -name clk_lane1 -period 9.998 [get_ports clk_lane1]
create_clock -name clk_lane2 -period 9.998 [get_ports clk_lane2]
create_clock -name clk_apb -period 20.0 [get_ports clk_apb]

set_clock_uncertainty -setup [format %.4f [expr {0.03 * $core_period}]] [get_clocks clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks {clk_lane0 clk_lane1 clk_lane2}]
set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan is off: reset synchronizers are in the path and soft resets reach the lanes.
set_case_analysis 0 [get_ports scan_mode]
# Scan is off: clock gates follow their enables and flops load functional data.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK_CORE: FUSED PIXELS AND PARTICLE RECORDS
set core [at_mean_arrival clk_core]
set_output_delay {*}$core -max 4.3 [get_ports pix_*]
set_output_delay {*}$core -min 0.0 [get_ports pix_*]
set_output_delay {*}$core -max 3.8 [get_ports {rec_valid rec_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {rec_valid rec_data*}]
set_input_delay {*}$core -max 3.4 [get_ports rec_ready]
set_input_delay {*}$core -min 0.0 [get_ports rec_ready]

# CLK_LANE0..2: LANE INPUTS
# The budget counts from the lane clock at its pin, as the digitizer forwards it.
foreach lane {0 1 2} {
    set inputs [get_ports [list lane${lane}_data* lane${lane}_sync]]
    set_input_delay -clock clk_lane$lane -max 4.5 $inputs
    set_input_delay -clock clk_lane$lane -min 1.0 $inputs
}

# CLK_APB: APB4
set apb [at_mean_arrival clk_apb]
set inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 9.0 $inputs
set_input_delay {*}$apb -min 0.0 $inputs
set_output_delay {*}$apb -max 8.0 $outputs
set_output_delay {*}$apb -min 0.0 $outputs

# SCAN PORTS
# Chains 0 to 7 shift on clk_core, chain 8 + C on clk_laneC and chain 11 on clk_apb.
set chains {
    0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 clk_core
    8 clk_lane0 9 clk_lane1 10 clk_lane2 11 clk_apb
}
foreach {chain clock} $chains {
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$reference -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# The scan controls reach every domain.
foreach clock {clk_core clk_lane0 clk_lane1 clk_lane2 clk_apb} {
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -max $budget -add_delay [get_ports {scan_en scan_mode}]
    set_input_delay {*}$reference -min 0.0 -add_delay [get_ports {scan_en scan_mode}]
}

# RESET INPUTS
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
set_input_delay -clock clk_apb 0.0 [get_ports presetn]
# rst_n and presetn are asserted asynchronously and reach only the clears of reset synchronizers, whose release is
# retimed in each domain. The bound keeps their assertion prompt, and no hold check applies.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS: RESET SYNCHRONIZERS
foreach lane {0 1 2} {
    set reset [get_cells u_lane$lane${divider}u_reset${divider}stage*]

    # A lane's soft reset bit clears its reset synchronizer asynchronously, and the synchronizer retimes the
    # release into the lane clock.
    set_max_delay 4.0 -ignore_clock_latency -from [get_clocks clk_core] -to $reset
    # Asynchronous clear, no hold relation.
    set_false_path -hold -from [get_clocks clk_core] -to $reset
}

set reset [get_cells u_apb${divider}u_core_reset${divider}stage*]
# The core reset clears the synchronizer through which the APB side learns that the core is running.
set_max_delay 4.0 -ignore_clock_latency -from [get_clocks clk_core] -to $reset
# Asynchronous clear, no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to $reset

# CROSSINGS: GRAY POINTERS
foreach lane {0 1 2} {
    set unit u_lane$lane$divider
    set write [get_cells ${unit}wr_gray*]
    set write_sync [get_cells ${unit}u_wr_sync${divider}stage1*]
    set read [get_cells ${unit}rd_gray*]
    set read_sync [get_cells ${unit}u_rd_sync${divider}stage1*]

    # The write pointer changes one bit at a time into its two-flop synchronizer. The bound is the pointer's
    # launch to first stage budget; its bit-to-bit skew is measured on the routed layout.
    set_max_delay 4.0 -ignore_clock_latency -from $write -to $write_sync
    # Asynchronous capture, no hold relation.
    set_false_path -hold -from $write -to $write_sync

    # The read pointer crosses back into the lane domain in the same way.
    set_max_delay 4.0 -ignore_clock_latency -from $read -to $read_sync
    # Asynchronous capture, no hold relation.
    set_false_path -hold -from $read -to $read_sync
}

# CROSSINGS: ELASTIC BUFFER WORDS
foreach lane {0 1 2} {
    set unit u_lane$lane$divider

    # An entry is written before the write pointer that covers it crosses, and is read only after two core
    # clocks of synchronization, so it is stable whenever the core side reads it.
    set_max_delay 4.0 -ignore_clock_latency -from [get_cells ${unit}buffer*] -to [get_cells ${unit}word*]
    # Stable data, no hold relation.
    set_false_path -hold -from [get_cells ${unit}buffer*] -to [get_cells ${unit}word*]
}

# CROSSINGS: SYNCHRONIZED STATUS BITS
foreach lane {0 1 2} {
    set unit u_lane$lane$divider

    # The slip request is a level that the core side samples through a two-flop synchronizer.
    set_max_delay 4.0 -ignore_clock_latency -from [get_cells ${unit}slip_request*] -to [get_cells ${unit}u_slip_sync${divider}stage1*]
    # Asynchronous capture, no hold relation.
    set_false_path -hold -from [get_cells ${unit}slip_request*] -to [get_cells ${unit}u_slip_sync${divider}stage1*]

    # Its acknowledge is a level that crosses back through a two-flop synchronizer on the lane clock.
    set_max_delay 4.0 -ignore_clock_latency -from [get_cells ${unit}slip_ack*] -to [get_cells ${unit}u_slip_ack_sync${divider}stage1*]
    # Asynchronous capture, no hold relation.
    set_false_path -hold -from [get_cells ${unit}slip_ack*] -to [get_cells ${unit}u_slip_ack_sync${divider}stage1*]
}

# CROSSINGS: APB HANDSHAKE
set request [get_cells u_apb${divider}request*]
set request_sync [get_cells u_apb${divider}u_req_sync${divider}stage1*]
set acknowledge_sync [get_cells u_apb${divider}u_ack_sync${divider}stage1*]
set held [get_cells u_apb${divider}held_*]
set acknowledge [get_cells u_regs${divider}acknowledge*]
set result [get_cells [list u_regs${divider}read_data* u_regs${divider}access_error*]]
set response [get_cells [list u_apb${divider}apb_prdata* u_apb${divider}apb_pslverr*]]

# The request level crosses into clk_core through a two-flop synchronizer.
set_max_delay 4.0 -ignore_clock_latency -from $request -to $request_sync
# Asynchronous capture, no hold relation.
set_false_path -hold -from $request -to $request_sync

# The acknowledge level from the register file crosses back in the same way.
set_max_delay 4.0 -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
# Asynchronous capture, no hold relation.
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# The held access is loaded in the setup phase before the request rises and holds until the access completes,
# so the register file copies it only after the synchronized request.
set_max_delay 4.0 -ignore_clock_latency -from $held -to [get_clocks clk_core]
# Stable data, no hold relation.
set_false_path -hold -from $held -to [get_clocks clk_core]

# Read data and error hold from the acknowledge until the request falls, so the APB side takes them only after
# the synchronized acknowledge.
set_max_delay 4.0 -ignore_clock_latency -from $result -to $response
# Stable data, no hold relation.
set_false_path -hold -from $result -to $response
