# Seam aligner constraints, in ps and fF

# Sign-off sets SIGNOFF_MODE to func, shift or bist. Synthesis and layout read
# the file without it and get the layout mode: functional clocks with both
# test multiplexer inputs timed, so that repair covers func and bist at once.
set mode layout
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift bist layout}} {
    error "seam_aligner.sdc: unknown mode $mode"
}

# Core clock period in ps: 1,000 (1.0 GHz) unless the mode's variables or
# the environment give CLK_PERIOD_PS (the 1.2 GHz speed grade gives 833).
# Every bound below that is one core period follows it.
set core_period 1000
if {[info exists ::CLK_PERIOD_PS]} {
    set core_period $::CLK_PERIOD_PS
} elseif {[info exists ::env(CLK_PERIOD_PS)]} {
    set core_period $::env(CLK_PERIOD_PS)
}
if {![string is double -strict $core_period] || $core_period <= 0} {
    error "seam_aligner.sdc: CLK_PERIOD_PS must be a positive number of ps, not '$core_period'"
}

# Clocks
if {$mode eq "shift"} {
    set clk_period 10000
    set pclk_period 10000
} else {
    set clk_period $core_period
    set pclk_period 5000
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so their own delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Test pins
if {$mode eq "shift"} {
    # The tester holds test mode and scan enable high for the whole of scan shift.
    set_case_analysis 1 [get_ports {test_mode scan_en}]
} else {
    # Test mode and scan enable are low whenever the tester is not attached.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# Test multiplexers
# Every macro input passes one AO22 whose A side is the functional request and
# whose B side is the BIST command. Their selects come from the BIST
# controller's func_select and bist_select registers, which are never high
# together. In func the select pins are held at their functional value, which
# leaves only the datapath's path timed into each macro pin; bist, shift and
# layout keep both.
set functional_select [get_pins */u_test_mux/*/A2]
set test_select [get_pins */u_test_mux/*/B2]
if {$mode eq "func"} {
    # In func every multiplexer passes the functional request.
    set_case_analysis 1 $functional_select

    # In func the BIST command side is shut off.
    set_case_analysis 0 $test_select
} elseif {$mode eq "bist"} {
    # bist leaves both inputs of every test multiplexer timed, the march as
    # well as the functional requests, and times the selects themselves.
    # The BIST controller changes a select only with every macro enable held
    # low for 8 cycles before and after (each slice asserts this on every
    # cycle), so a select has 8 cycles to settle at all 1,800 multiplexers.
    set_multicycle_path -setup 8 -from [get_cells {u_bist/func_select* u_bist/bist_select*}]

    # Hold stays at the launching edge, as for a one-cycle path.
    set_multicycle_path -hold 7 -from [get_cells {u_bist/func_select* u_bist/bist_select*}]
}

# Port loads and drivers
# Timing views for the top are written without the drivers, which the
# model would otherwise count into every arc.
set_load 10 [all_outputs]
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

if {$mode eq "shift"} {
    set rx_budget 2500
    set isp_budget 2500
} else {
    set rx_budget 650
    set isp_budget 450
}
set apb_budget 2500
set test_budget 2500

# Sensor receiver, west edge
set rx_inputs [get_ports {rx_valid rx_data* rx_seam* rx_side rx_last}]
set rx_outputs [get_ports rx_ready]
set_input_delay {*}$clk_outside -max $rx_budget $rx_inputs
set_input_delay {*}$clk_outside -min 0 $rx_inputs
set_output_delay {*}$clk_outside -max $rx_budget $rx_outputs
set_output_delay {*}$clk_outside -min 0 $rx_outputs

# ISP links, east edge
set isp_inputs [get_ports {isp_strip_ready isp_record_ready}]
set isp_outputs [get_ports {isp_strip_valid isp_strip_data* isp_strip_seam* isp_strip_last
                            isp_record_valid isp_record_data* isp_record_seam*}]
set_input_delay {*}$clk_outside -max $isp_budget $isp_inputs
set_input_delay {*}$clk_outside -min 0 $isp_inputs
set_output_delay {*}$clk_outside -max $isp_budget $isp_outputs
set_output_delay {*}$clk_outside -min 0 $isp_outputs

# APB, south edge
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$pclk_outside -max $apb_budget $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max $apb_budget $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Test pins, south edge
set bist_inputs [get_ports bist_start]
set bist_outputs [get_ports {bist_done bist_fail*}]
set_input_delay {*}$pclk_outside -max $test_budget $bist_inputs
set_input_delay {*}$pclk_outside -min 0 $bist_inputs
set_output_delay {*}$pclk_outside -max $test_budget $bist_outputs
set_output_delay {*}$pclk_outside -min 0 $bist_outputs

set scan_inputs [get_ports {test_mode scan_en scan_in*}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max $test_budget $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max $test_budget $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs

# Chain 7 holds the pclk registers at its end (the stitching orders the chains
# by place, and they sit on the south edge), so its output leaves on pclk.
set_output_delay {*}$pclk_outside -max $test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[7]}]

# Resets
if {$mode eq "shift"} {
    # With test_mode high the tester drives the internal resets straight from the pins.
    set_input_delay {*}$clk_outside -max $test_budget [get_ports rst_n]
    set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
    set_input_delay {*}$pclk_outside -max $apb_budget [get_ports presetn]
    set_input_delay {*}$pclk_outside -min 0 [get_ports presetn]
} else {
    set_input_delay {*}$clk_outside 0 [get_ports rst_n]
    set_input_delay {*}$pclk_outside 0 [get_ports presetn]

    # The core reset pin is asynchronous and reaches only the first stage of its synchronizer.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_core_reset/stage1_q*]

    # The pin may change at any time, so its synchronizer has no hold check.
    set_false_path -hold -from [get_ports rst_n] -to [get_cells u_core_reset/stage1_q*]

    # The APB reset pin is asynchronous and reaches only the first stage of its synchronizer.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn] -to [get_cells u_apb_reset/stage1_q*]

    # The pin may change at any time, so its synchronizer has no hold check.
    set_false_path -hold -from [get_ports presetn] -to [get_cells u_apb_reset/stage1_q*]
}

# Crossings between pclk and clk
# Each bound is one period of the faster clock, from the launching register's
# clock pin, so that a synchronizer sees a new value within one core cycle.
# In shift the tester drives both clocks together and the scan paths between
# them are timed as ordinary paths, so the bounds are left out there.
if {$mode ne "shift"} {

    # The APB request level enters the core through a two-flop synchronizer.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_cells u_regs/u_request_sync/stage1_q*]

    # Address, direction and write data stay unchanged while the request is high, and the core reads them only after its synchronizer.
    set_max_delay $core_period -ignore_clock_latency -from [get_cells u_apb/request_*_q*] -to [get_clocks clk]

    # The acknowledge level returns to pclk through a two-flop synchronizer.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_apb/u_ack_sync/stage1_q*]

    # Read data and error have no reset and stay unchanged while the acknowledge is high, and the bridge reads them only after its synchronizer.
    # A core reset drops the acknowledge but not the data, and the next access comes only after the 16 cycles of the reset's stretch.
    set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_regs/ack_rdata_q* u_regs/ack_error_q*}] -to [get_clocks pclk]

    # The core's in-reset flag reaches pclk through a two-flop synchronizer.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_apb/u_in_reset_sync/stage1_q*]

    # The BIST request level enters the core through a two-flop synchronizer.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_cells u_bist/u_request_sync/stage1_q*]

    # The BIST acknowledge level returns to pclk through a two-flop synchronizer.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells u_apb/u_bist_ack_sync/stage1_q*]

    # The BIST result stays unchanged while the BIST acknowledge is high, and the bridge reads it only after its synchronizer.
    # From release 3.1 it has no reset, so a core reset that drops the acknowledge leaves it unchanged. In earlier releases that reset clears it.
    set_max_delay $core_period -ignore_clock_latency -from [get_cells u_bist/bist_result*] -to [get_clocks pclk]
}

# The functional crossings carry no scan data, so shift, which times the
# scan paths between the clocks as ordinary paths, keeps these as well.

# A first stage takes any arrival, so it has no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_cells u_regs/u_request_sync/stage1_q*]

# The held value is read cycles later, so it has no hold check.
set_false_path -hold -from [get_cells u_apb/request_*_q*] -to [get_clocks clk]

# A first stage takes any arrival, so it has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_cells u_apb/u_ack_sync/stage1_q*]

# The held value is read cycles later, so it has no hold check.
set_false_path -hold -from [get_cells {u_regs/ack_rdata_q* u_regs/ack_error_q*}] -to [get_clocks pclk]

# A first stage takes any arrival, so it has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_cells u_apb/u_in_reset_sync/stage1_q*]

# A first stage takes any arrival, so it has no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_cells u_bist/u_request_sync/stage1_q*]

# A first stage takes any arrival, so it has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_cells u_apb/u_bist_ack_sync/stage1_q*]

# The held value is read cycles later, so it has no hold check.
set_false_path -hold -from [get_cells u_bist/bist_result*] -to [get_clocks pclk]
