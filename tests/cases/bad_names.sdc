source constraints/kdf_func.sdc

# a bound on a flop that the design does not have
set_max_delay 7.27 -ignore_clock_latency -to [get_pins u_cfg_cdc.u_missing_sync.meta*/D]

# an output left without its budget
unset_output_delay -clock [get_clocks clk] [get_ports tp_valid]
