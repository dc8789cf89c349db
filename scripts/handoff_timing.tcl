set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set side $::env(HANDOFF_SIDE)
set corner $::env(HANDOFF_CORNER)
if {![info exists ::env(CORE_PERIOD)] || $::env(CORE_PERIOD) ni {8.51 7.5}} {
    error "handoff timing: CORE_PERIOD must name a grade of the block (8.51 or 7.5)"
}
set core_period $::env(CORE_PERIOD)

set_thread_count $::env(FLOW_THREADS)

# CORNER
switch $corner {
    slow {
        set cells slow_1p08V_125C
        set memories slow_1p08V_125C
    }
    fast {
        set cells fast_1p32V_m40C
        set memories fast_1p32V_m55C
    }
    default { error "handoff timing: unknown corner $corner" }
}

proc read_kit_libraries {} {
    read_liberty $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_$::cells.lib
    foreach master $::macro_masters {
        read_liberty $::kit/sg13g2_sram/lib/${master}_$::memories.lib
    }
}

# DESIGN
# flat: the hand-off netlist and SPEF. model: the corner's Liberty model in a wrapper with the block's ports.
# tree: the routed database, extracted anew, with the corner's capacitance factor.
switch $side {
    flat {
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        foreach master $macro_masters {
            if {[file exists $platform/lef/$master.lef]} {
                read_lef $platform/lef/$master.lef
            } else {
                read_lef $kit/sg13g2_sram/lef/$master.lef
            }
        }
        read_kit_libraries
        read_verilog $::env(HANDOFF_NETLIST)
        link_design pteropod
        read_spef $::env(HANDOFF_SPEF)
    }
    model {
        read_liberty $::env(HANDOFF_MODEL)
        set library [file rootname [file tail $::env(HANDOFF_MODEL)]]
        set buses {}
        set directions {}
        foreach pin [get_lib_pins $library/pteropod/*] {
            set name [get_name $pin]
            if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
                dict lappend buses $base $index
            } else {
                set base $name
                dict set buses $base {}
            }
            dict set directions $base [get_property $pin direction]
        }
        set wrapper $::env(HANDOFF_RUN)/wrapper_$corner.v
        set file [open $wrapper w]
        puts $file "module pteropod_top ([join [dict keys $buses] {, }]);"
        dict for {base indices} $buses {
            set range ""
            if {[llength $indices] > 0} {
                set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
            }
            puts $file "    [dict get $directions $base] $range$base;"
        }
        set connections [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }]
        puts $file "    pteropod u_block ([join $connections {, }]);"
        puts $file "endmodule"
        close $file
        read_verilog $wrapper
        link_design pteropod_top
    }
    tree {
        read_kit_libraries
        read_db $::env(FLOW_INPUT)
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $::env(HANDOFF_RUN)/tree_${corner}_nominal.spef
        exec python3 scripts/scale_spef.py --spef $::env(HANDOFF_RUN)/tree_${corner}_nominal.spef \
            --factor $::env(HANDOFF_RC) --out $::env(HANDOFF_RUN)/tree_$corner.spef
        read_spef $::env(HANDOFF_RUN)/tree_$corner.spef
    }
    default { error "handoff timing: unknown side $side" }
}

# PORT CONSTRAINTS
# Every side takes the same clocks, port delays, slews and loads. Port delays count from the clock at its port,
# because the chip sees no register inside the block. clk_core takes the grade's period and uncertainty as the
# functional constraints give them.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_lane0 -period 9.998 [get_ports clk_lane0]
create_clock -name clk_lane1 -period 9.998 [get_ports clk_lane1]
create_clock -name clk_lane2 -period 9.998 [get_ports clk_lane2]
create_clock -name clk_apb -period 20.0 [get_ports clk_apb]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup [format %.4f [expr {0.03 * $core_period}]] [get_clocks clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks {clk_lane0 clk_lane1 clk_lane2}]
set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set_input_transition 0.15 [all_inputs]
set_load 0.020 [all_outputs]

set_output_delay -clock clk_core -max 4.3 [get_ports pix_*]
set_output_delay -clock clk_core -min 0.0 [get_ports pix_*]
set_output_delay -clock clk_core -max 3.8 [get_ports {rec_valid rec_data*}]
set_output_delay -clock clk_core -min 0.0 [get_ports {rec_valid rec_data*}]
set_input_delay -clock clk_core -max 3.4 [get_ports rec_ready]
set_input_delay -clock clk_core -min 0.0 [get_ports rec_ready]

foreach lane {0 1 2} {
    set inputs [get_ports [list lane${lane}_data* lane${lane}_sync]]
    set_input_delay -clock clk_lane$lane -max 4.5 $inputs
    set_input_delay -clock clk_lane$lane -min 1.0 $inputs
}

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay -clock clk_apb -max 9.0 $apb_inputs
set_input_delay -clock clk_apb -min 0.0 $apb_inputs
set_output_delay -clock clk_apb -max 8.0 $apb_outputs
set_output_delay -clock clk_apb -min 0.0 $apb_outputs

# Every side takes the block's derates. The model's setup and hold arcs were written with them and are not
# derated again, but its clock-to-output arcs were written without them and need them here.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set table [open $::env(HANDOFF_TABLE) w]
set rows 0
proc row {args} {
    puts $::table [join $args \t]
    incr ::rows
}
row session $side $corner

# ANNOTATION
# Every driver of the netlist must have parasitics from the SPEF. Unannotated drivers are also counted by load,
# to tell dangling nets from real gaps, and the open outputs of spare cells, which have no net, are counted apart.
if {$side eq "flat"} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
        error "handoff timing: report_parasitic_annotation gave no counts"
    }
    set loaded 0
    set listed 0
    set spare_open 0
    foreach line [split $text \n] {
        if {![regexp {^ +(\S+)$} $line -> name]} continue
        incr listed
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} { set pin [get_ports -quiet $name] }
        set net [get_nets -quiet -of_objects $pin]
        set ends 0
        if {[llength $net] > 0} {
            set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
        }
        if {$ends > 1} { incr loaded }
        if {$ends <= 1 && [string match spare_* $name]} { incr spare_open }
    }
    if {$listed != $unannotated + $partial} {
        error "handoff timing: $listed drivers listed, $unannotated unannotated and $partial partial counted"
    }
    row annotation unannotated $unannotated
    row annotation partial $partial
    row annotation unannotated_with_load $loaded
    row annotation spare_open $spare_open
}

# PORT SLACK
# The worst setup and hold slack of each port's paths, or none where the port has no path.
proc worst_slack_of {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { return none }
    return [format %.4f [get_property [lindex $ends 0] slack]]
}

if {$side in {flat model}} {
    set groups {
        clk_lane0 {lane0_data* lane0_sync}
        clk_lane1 {lane1_data* lane1_sync}
        clk_lane2 {lane2_data* lane2_sync}
        clk_core {pix_* rec_valid rec_data* rec_ready}
        clk_apb {apb_*}
    }
    foreach {clock patterns} $groups {
        foreach port [lsort [lmap port [get_ports $patterns] { get_name $port }]] {
            set direction [get_property [get_ports $port] direction]
            set where [expr {$direction eq "input" ? "-from" : "-to"}]
            row port $port $clock $direction \
                [worst_slack_of $where [get_ports $port] -path_delay max] \
                [worst_slack_of $where [get_ports $port] -path_delay min]
        }
    }
}

# CLOCK LATENCY
# The early and late arrival of the rising edge at every register and SRAM clock pin. Clock gates are part of the
# tree, not sinks. The model gives its own clock tree delay at its clock pins.
set clocks {clk_core clk_lane0 clk_lane1 clk_lane2 clk_apb}
if {$side in {flat tree}} {
    foreach clock $clocks {
        set early {}
        set late {}
        set unreached 0
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set gate 0
            foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
                if {[sta::is_clock $output]} { set gate 1 }
            }
            if {$gate} continue
            with_output_to_variable text { report_arrival -digits 4 $pin }
            if {[regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> pin_early pin_late]} {
                lappend early $pin_early
                lappend late $pin_late
            } else {
                incr unreached
            }
        }
        if {[llength $early] == 0} {
            row latency $clock 0 $unreached none none
        } else {
            row latency $clock [llength $early] $unreached \
                [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
        }
    }
} else {
    foreach clock $clocks {
        with_output_to_variable text {
            report_clock_latency -clocks [get_clocks $clock] -include_internal_latency -digits 4
        }
        set rising 0
        set found {}
        foreach line [split $text \n] {
            if {[string match "rise -> rise*" $line]} { set rising 1 }
            if {$rising && [regexp {^\s*([0-9.-]+)\s+([0-9.-]+) latency$} $line -> early late]} {
                set found [list $early $late]
                break
            }
        }
        if {[llength $found] == 2} {
            row latency $clock 1 0 {*}$found
        } else {
            row latency $clock 0 1 none none
        }
    }
}

puts $table "end\t$rows"
close $table
