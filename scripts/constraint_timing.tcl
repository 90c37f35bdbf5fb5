# Timing of a routed level under one set of constraints

set out $::env(CONSTRAINT_TIMING_OUT)
puts "constraint_timing: $::env(CONSTRAINT_TIMING_SDC) on $::env(CONSTRAINT_TIMING_DB)"

# Load the routed level at one corner
read_db $::env(CONSTRAINT_TIMING_DB)
foreach lib $::env(CONSTRAINT_TIMING_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINT_TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CONSTRAINT_TIMING_SPEF)

# Write the reports
# Only the timer's own figures go into the file, so that two runs on the
# same layout compare line by line.
set report [open $out w]
foreach command {
    {report_clock_properties}
    {report_tns -digits 4}
    {report_wns -digits 4}
    {report_worst_slack -max -digits 4}
    {report_worst_slack -min -digits 4}
    {report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end -digits 4}
    {report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end -digits 4}
    {report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 4}
    {report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 4}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4}
    {check_setup -verbose}
} {
    puts $report "== $command"
    with_output_to_variable text $command
    puts $report [string trimright $text]
}
close $report
puts "constraint_timing: $out"
