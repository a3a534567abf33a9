set_units -time ps -capacitance fF

# core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# bus clock
create_clock -name bus_clk -period 833 [get_ports bus_clk]
set_clock_uncertainty -setup 25 [get_clocks bus_clk]
set_clock_uncertainty -hold 8 [get_clocks bus_clk]

# scan held off
# The flow sets ATU_SCAN_FREE so that placement and repair also see the scan shifts. Sign-off never
# sets it. test_mode stays held in the flow too, since its reset bypass is a shift-mode path: left
# free, the flow timed core_rst_n into every register behind the reset tree at 450 ps, and run 21's
# clock stage spent its repair on that path (-66.8 ps, the stage's worst).
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(ATU_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# port groups
set west_inputs [get_ports {req_valid* req_hdr* rsp_ready*}]
set west_outputs [get_ports {req_ready* rsp_valid* rsp_hdr*}]
set east_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rid* m_axi_rresp* m_axi_rlast cfg_in_valid cfg_in_data* cfg_in_last cfg_ack_ready}]
set east_outputs [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arid* m_axi_rready cfg_in_ready cfg_ack_valid cfg_ack_data*}]
set bus_inputs [get_ports {bus_in_valid bus_in_data*}]
set bus_outputs [get_ports {bus_out_valid bus_out_data*}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk bus_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_rst_n bus_rst_n scan_en test_mode scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $west_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $east_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $bus_inputs
set_load 4 $west_outputs
set_load 10 $east_outputs
set_load 4 $bus_outputs
set_load 4 [get_ports scan_out*]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only. At this level they sit inside the bank's own views, so the
# derate applies only in a session that has also read the SRAM libraries.
set typical_only [get_lib_cells -quiet {*/fakeram7_256x34 */fakeram_256x64 */fakeram7_128x64}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

source /opt/signoff/sdc.tcl

# west streams
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 360 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 360 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# page-table reads and configuration
set_input_delay {*}$core_outside -max 450 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 450 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# egress bus
set bus_outside [at_mean_arrival bus_clk]
set_input_delay {*}$bus_outside -max 400 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 400 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# scan ports, held by scan_en in this mode, at the budget of the east interfaces
set_input_delay {*}$core_outside -max 450 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 450 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$bus_outside -max 450 [get_ports {scan_in[8]}]
set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$bus_outside -max 450 [get_ports {scan_out[8]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[8]}]

# asynchronous resets
# Each reset pin reaches only the first stage of its own synchronizer. The bound keeps that wire
# within half a period of its own clock, so a deassertion is caught within one cycle, and hold has
# no meaning for an asynchronous edge. The zero input delay only gives the bound a start. It counts
# from the clock's source and not from the registers' mean arrival, so the bound covers the wire alone.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 450 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay -clock bus_clk 0 [get_ports bus_rst_n]
set_max_delay -ignore_clock_latency 400 -from [get_ports bus_rst_n]
set_false_path -hold -from [get_ports bus_rst_n]

# bank id bit 5
# Each bank ties walk_req_id[5] low, since its miss entries number fewer than 32, and its timing model has no
# arc to that pin. The walker's copy of the bit is held at that value here instead of being left untimed.
set_case_analysis 0 [get_pins {u_bank_*/walk_req_id[5]}]
