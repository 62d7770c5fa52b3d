set tester [expr {0.4 * $clk_period}]
source /opt/signoff/sdc.tcl

# The functional ports are driven and sampled by the chip's own registers on the
# test clock, balanced to the block's mean arrival as in the functional mode.
set outside [at_mean_arrival clk]
set core_in [get_ports {smp_valid smp_data* smp_mark* qp_req_valid qp_req_ctu* qp_req_frame* bits_valid bits_ctu* bits_count* bits_frame* bits_last}]
set core_out [get_ports {smp_ready qp_req_ready qp_rsp_* qp_plan_* bits_ready}]
set_input_delay {*}$outside -max $tester $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max $tester $core_out
set_output_delay {*}$outside -min 0 $core_out

set outside [at_mean_arrival reg_clk]
set register_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$outside -max $tester $register_in
set_input_delay {*}$outside -min 0 $register_in
set_output_delay {*}$outside -max $tester $register_out
set_output_delay {*}$outside -min 0 $register_out

# The chip's reset sources are not balanced to the block, so the resets stay
# against their clock pins and keep their hold check there.
set_input_delay -clock clk -max $tester [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock reg_clk -max $tester [get_ports reg_rst_n]
set_input_delay -clock reg_clk -min 0 [get_ports reg_rst_n]

# scan ports, applied and strobed by the tester against the clk pin
set scan_in [get_ports {scan_mode scan_en scan_in*}]
set_input_delay -clock clk -max $tester $scan_in
set_input_delay -clock clk -min 0 $scan_in
set_output_delay -clock clk -max $tester [get_ports scan_out*]
set_output_delay -clock clk -min 0 [get_ports scan_out*]

# TAP, against the tck pin
set_input_delay -clock tck -max $tester [get_ports {tms tdi}]
set_input_delay -clock tck -min 0 [get_ports {tms tdi}]
set_output_delay -clock tck -max $tester [get_ports {tdo tdo_en}]
set_output_delay -clock tck -min 0 [get_ports {tdo tdo_en}]
