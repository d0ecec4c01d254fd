# Sign-off sets SIGNOFF_MODE to func or shift. The layout flow leaves it unset and
# times the functional clocks with scan_en and test_mode free, so that hold on the
# scan paths is repaired along with everything else.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode flow
}
if {$mode ni {flow func shift}} {
    error "drsd.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
    set clk_period 10000.0
    set pclk_period 10000.0
} else {
    set clk_period 904.22
    set pclk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views are typical only, so their own delays get 10%.
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# TEST CONTROLS
if {$mode eq "func"} {
    # Functional mode: scan flip-flops take their functional data.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: clock gates follow their enables and the reset synchronizers are in use.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every scan flip-flop takes its scan input.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: clock gates held open and the reset synchronizers bypassed.
    set_case_analysis 1 [get_ports test_mode]
}

# PORT GROUPS
set carrier_inputs [get_ports {rx0_* rx1_* rx2_* rx3_* rx_time*}]
set result_inputs [get_ports rpt_ready]
set result_outputs [get_ports {rpt_valid rpt_data*}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

if {$mode eq "shift"} {
    # SHIFT PORT BUDGETS
    set_input_delay {*}$core_side -max 2500 [concat $carrier_inputs $result_inputs $test_inputs]
    set_input_delay {*}$core_side -min 0 [concat $carrier_inputs $result_inputs $test_inputs]
    set_output_delay {*}$core_side -max 2500 [concat $result_outputs $test_outputs]
    set_output_delay {*}$core_side -min 0 [concat $result_outputs $test_outputs]
    set_input_delay {*}$apb_side -max 2500 $apb_inputs
    set_input_delay {*}$apb_side -min 0 $apb_inputs
    set_output_delay {*}$apb_side -max 2500 $apb_outputs
    set_output_delay {*}$apb_side -min 0 $apb_outputs
} else {
    # CARRIER PORTS
    set_input_delay {*}$core_side -max 400 $carrier_inputs
    set_input_delay {*}$core_side -min 0 $carrier_inputs

    # RESULT PORT
    set_input_delay {*}$core_side -max 450 $result_inputs
    set_input_delay {*}$core_side -min 0 $result_inputs
    set_output_delay {*}$core_side -max 450 $result_outputs
    set_output_delay {*}$core_side -min 0 $result_outputs

    # APB AND INTERRUPT
    set_input_delay {*}$apb_side -max 5000 $apb_inputs
    set_input_delay {*}$apb_side -min 0 $apb_inputs
    set_output_delay {*}$apb_side -max 5000 $apb_outputs
    set_output_delay {*}$apb_side -min 0 $apb_outputs

    # TEST PORTS
    # The shift budget's share of the period (a quarter) on clk. Paths from these ports
    # into the pclk domain fall under the crossing bound below.
    set test_share [expr {0.25 * $clk_period}]
    set_input_delay {*}$core_side -max $test_share $test_inputs
    set_input_delay {*}$core_side -min 0 $test_inputs
    set_output_delay {*}$core_side -max $test_share $test_outputs
    set_output_delay {*}$core_side -min 0 $test_outputs
}

# CLOCK CROSSINGS
# In shift mode both clocks run at 10 ns and every register takes its own chain's scan
# input, so they are timed as one domain there and need no exception.
if {$mode ne "shift"} {
    # clk and pclk are asynchronous. The configuration and status buses are held while their toggle
    # passes a two-stage synchronizer, so a crossing path needs only a bound below one clk period.
    set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
    # No hold check between unrelated clocks: the held bus is stable when the synchronized toggle samples it.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
    # Configuration bus and toggle into the core: bounded as above.
    set_max_delay 900 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
    # No hold check into the core either, for the same reason.
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# RESETS
# rst_n and presetn are asynchronous to both clocks and enter through two-stage synchronizers
# (bypassed in test mode). The input delay only starts their paths in the timer; the bound
# below replaces the setup check.
set_input_delay {*}$core_side 0 [get_ports rst_n]
set_input_delay {*}$apb_side 0 [get_ports presetn]
# Asynchronous resets: their delay to the synchronizers, and in test mode to every register, is bounded instead.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The synchronizers settle an early reset edge, so the resets need no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]
