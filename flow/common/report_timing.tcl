# Placed timing at one corner

set out $::env(TIMING_OUT)
read_db $::env(TIMING_DB)
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Summaries
report_units
report_tns > $out.summary.txt
report_wns >> $out.summary.txt
report_worst_slack -max >> $out.summary.txt
report_worst_slack -min >> $out.summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out.summary.txt

# Worst paths
report_checks -path_delay max -group_path_count 30 -format end > $out.setup_ends.txt
report_checks -path_delay max -group_path_count 60 -fields {slew cap fanout} -digits 3 > $out.setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out.hold_paths.txt
check_setup -verbose > $out.check_setup.txt
puts [exec cat $out.summary.txt]
