# Synthesis keeps the hierarchy and reads / between levels. Layout and sign-off read the flat netlist, in which
# the levels are joined by a dot.
if {![info exists divider]} {
    set divider .
}

# CLOCKS
# The tester shifts every chain at 25 MHz.
foreach clock {clk_core clk_lane0 clk_lane1 clk_lane2 clk_apb} {
    create_clock -name $clock -period 40.0 [get_ports $clock]
}

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Reset synchronizers are bypassed, so every flop is cleared straight from its pin reset.
set_case_analysis 1 [get_ports scan_mode]
# Flops load from the chain and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT REFERENCES
# Every port budget counts from the clock's arrival at one register clock pin of the routed block, the one
# nearest the mean arrival of its clock at both corners.
set references [dict create]
dict set references clk_apb [list -clock clk_apb -reference_pin [get_pins {u_apb.apb_prdata[16]$_DFFE_PP0P_/CLK}]]
dict set references clk_core [list -clock clk_core -reference_pin [get_pins {u_labeler.u_table.g_group[54].codes[3][1]$_DFFE_PP1P_/CLK}]]
dict set references clk_lane0 [list -clock clk_lane0 -reference_pin [get_pins {u_lane0.buffer[6][7]$_DFFE_PP0P_/CLK}]]
dict set references clk_lane1 [list -clock clk_lane1 -reference_pin [get_pins {u_lane1.buffer[0][6]$_DFFE_PP0P_/CLK}]]
dict set references clk_lane2 [list -clock clk_lane2 -reference_pin [get_pins {u_lane2.buffer[7][1]$_DFFE_PP0P_/CLK}]]

# Every port has 40% of the shift period on the outside.
set budget [expr {0.4 * 40.0}]

# CLK_CORE: FUSED PIXELS AND PARTICLE RECORDS
set core [dict get $references clk_core]
set outputs [get_ports {pix_* rec_valid rec_data*}]
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0.0 $outputs
set_input_delay {*}$core -max $budget [get_ports rec_ready]
set_input_delay {*}$core -min 0.0 [get_ports rec_ready]

# CLK_LANE0..2: LANE INPUTS
foreach lane {0 1 2} {
    set inputs [get_ports [list lane${lane}_data* lane${lane}_sync]]
    set reference [dict get $references clk_lane$lane]
    set_input_delay {*}$reference -max $budget $inputs
    set_input_delay {*}$reference -min 0.0 $inputs
}

# CLK_APB: APB4
set apb [dict get $references clk_apb]
set inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max $budget $inputs
set_input_delay {*}$apb -min 0.0 $inputs
set_output_delay {*}$apb -max $budget $outputs
set_output_delay {*}$apb -min 0.0 $outputs

# SCAN PORTS
# Chains 0 to 7 shift on clk_core, chain 8 + C on clk_laneC and chain 11 on clk_apb.
set chains {
    0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 clk_core
    8 clk_lane0 9 clk_lane1 10 clk_lane2 11 clk_apb
}
foreach {chain clock} $chains {
    set reference [dict get $references $clock]
    set_input_delay {*}$reference -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$reference -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# The scan controls and the chip reset reach every domain. The tester holds the resets steady while it shifts,
# and the reset synchronizers are bypassed, so the resets are timed as inputs here.
foreach clock {clk_core clk_lane0 clk_lane1 clk_lane2 clk_apb} {
    set reference [dict get $references $clock]
    set_input_delay {*}$reference -max $budget -add_delay [get_ports {scan_en scan_mode rst_n}]
    set_input_delay {*}$reference -min 0.0 -add_delay [get_ports {scan_en scan_mode rst_n}]
}
set_input_delay {*}$apb -max $budget [get_ports presetn]
set_input_delay {*}$apb -min 0.0 [get_ports presetn]

# CROSSINGS: GRAY POINTERS
foreach lane {0 1 2} {
    set unit u_lane$lane$divider
    set write [get_cells ${unit}wr_grey*]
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
