# knapweed_btu scan shift mode (times in ps, loads in fF)

# Scan clocks
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# scan_mode holds the divider's clock gate open, so clk_cfg is clk_core itself.
# OpenSTA passes no rising edge through a clock gate whose test enable is held
# at 1, which would leave the configuration registers unclocked. The clock is
# therefore created on the gate output, and OpenSTA counts its latency from
# that pin on. The chains stay within one domain, so shift paths see the same
# start at both ends.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -master_clock clk_core \
    -divide_by 1 [get_pins {u_clock_divider.u_gate.u_icg/GCLK}]
set_clock_uncertainty -setup 300 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

create_clock -name clk_mesh -period $shift_period [get_ports clk_mesh]
set_clock_uncertainty -setup 300 [get_clocks clk_mesh]
set_clock_uncertainty -hold 8 [get_clocks clk_mesh]

# Test inputs
# Test mode holds the divider's clock gate open through its test enable.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so they take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_32x46}]

source /opt/signoff/sdc.tcl

# West: retire bus and stall
set retire_inputs [get_ports {retire_valid[*] retire_source[*] retire_target[*] retire_type[*] retire_thread[*]}]
set core_outputs [get_ports {retire_stall cfg_phase}]
set_input_delay {*}[at_mean_arrival clk_core] -max 425 $retire_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $retire_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 520 $core_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $core_outputs

# Fill bus, west to east
set_input_delay {*}[at_mean_arrival clk_mesh] -max 500 [get_ports {fill_in[*]}]
set_input_delay {*}[at_mean_arrival clk_mesh] -min 0 [get_ports {fill_in[*]}]
set_output_delay {*}[at_mean_arrival clk_mesh] -max 500 [get_ports {fill_out[*]}]
set_output_delay {*}[at_mean_arrival clk_mesh] -min 0 [get_ports {fill_out[*]}]

# East: AXI4 write master
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]}]
set axi_outputs [get_ports {m_axi_awvalid m_axi_awaddr[*] m_axi_awlen[*] m_axi_wvalid m_axi_wdata[*] m_axi_wlast m_axi_bready}]
set_input_delay {*}[at_mean_arrival clk_mesh] -max 560 $axi_inputs
set_input_delay {*}[at_mean_arrival clk_mesh] -min 0 $axi_inputs
set_output_delay {*}[at_mean_arrival clk_mesh] -max 625 $axi_outputs
set_output_delay {*}[at_mean_arrival clk_mesh] -min 0 $axi_outputs

# North: AXI4-Lite control port
set control_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
    s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}[at_mean_arrival clk_cfg] -max 850 $control_inputs
set_input_delay {*}[at_mean_arrival clk_cfg] -min 0 $control_inputs
set_output_delay {*}[at_mean_arrival clk_cfg] -max 850 $control_outputs
set_output_delay {*}[at_mean_arrival clk_cfg] -min 0 $control_outputs

# Scan enable
# The tester changes scan_en between shift and capture cycles, so it is timed
# from its port into every scan flop, on each clock, within one shift cycle.
# Shift paths and the capture paths are both timed at the shift clock.
foreach clock {clk_core clk_cfg clk_mesh} {
    set_input_delay {*}[at_mean_arrival $clock] -max 425 -add_delay [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay [get_ports scan_en]
}

# Scan chains
# Placement stitches each chain within one clock domain, so each scan port
# takes the clock of the register at its end of the chain. Ports that reach
# no register yet, as before stitching, get no delay.
for {set chain 0} {$chain < 8} {incr chain} {
    set scan_input [get_ports "scan_in\[$chain\]"]
    set first [get_fanout -from $scan_input -endpoints_only -only_cells]
    foreach clock_pin [get_pins -quiet -of_objects $first -filter "is_register_clock == 1"] {
        set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
        set_input_delay {*}[at_mean_arrival $clock] -max 425 $scan_input
        set_input_delay {*}[at_mean_arrival $clock] -min 0 $scan_input
    }
    set scan_output [get_ports "scan_out\[$chain\]"]
    set last [get_fanin -to $scan_output -startpoints_only -only_cells]
    foreach clock_pin [get_pins -quiet -of_objects $last -filter "is_register_clock == 1"] {
        set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
        set_output_delay {*}[at_mean_arrival $clock] -max 520 $scan_output
        set_output_delay {*}[at_mean_arrival $clock] -min 0 $scan_output
    }
}

# Mesh crossings
# Every path from clk_mesh into the core side ends on a synchronizer or a
# handshake register. Bound it to one core period, so that the bits of a Gray
# pointer arrive within one sampling edge of each other.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_mesh] -to [get_clocks {clk_core clk_cfg}]
# The same holds from the core side into clk_mesh.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_mesh]
# Hold has no meaning between asynchronous clocks; the synchronizers take care
# of metastability.
set_false_path -hold -from [get_clocks clk_mesh] -to [get_clocks {clk_core clk_cfg}]
# Likewise for hold from the core side into clk_mesh.
set_false_path -hold -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_mesh]

# Resets and static test input
set async_inputs [get_ports {rst_core_n rst_mesh_n scan_mode}]
# The resets assert asynchronously and release through a synchronizer in each
# domain, and scan_mode changes only while the clocks stand still. Bound these
# to one core period.
set_max_delay $shift_period -ignore_clock_latency -from $async_inputs
# Their removal and hold have no reference edge at the pin.
set_false_path -hold -from $async_inputs
# Each reset is also sampled by two plain flops in its domain, which give the
# domain reset. The pin is timed against that clock so that the bound above
# applies to their data inputs.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_mesh [get_ports rst_mesh_n]
