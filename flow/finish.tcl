source flow/common.tcl
source flow/corners.tcl
source flow/clock_report.tcl
load_stage_corners $::env(FINISH_INPUT)
read_constraints_after_tree
set reports $build/reports

# Fill cells alone, without decap, because the kit's decap cells break its
# Metal1 spacing rule (M1.b).
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage 12_final
write_def $build/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/final.v

# checks of the routed design, the router's own in the hook
set antennas [check_antennas -report_file $reports/final_antennas.txt]
set channel [open $reports/final_checks.txt w]
puts $channel "antenna violations: $antennas"
close $channel
run_hook finish

# timing on extracted parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final.spef
read_spef $build/final.spef
report_stage_timing $reports/final_timing.txt
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
    -format end > $reports/final_hold_$corner.txt
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $reports/final_setup_ends.txt
report_checks -path_delay max -path_group clk -group_path_count 5 -fields {fanout capacitance slew} \
  -format full_clock_expanded > $reports/final_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
report_clock_sinks $reports/final_clock.txt
