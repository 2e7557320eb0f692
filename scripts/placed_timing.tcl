# setup and hold at the slow corner of a placed database, with placement parasitics:
# MCTF_ODB, MCTF_SDC and MCTF_LIBS (liberty files, slow corner) from the environment
foreach lib $::env(MCTF_LIBS) {
  read_liberty $lib
}
read_db $::env(MCTF_ODB)
read_sdc $::env(MCTF_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_design_area
