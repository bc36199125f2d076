# antenna check of a routed DEF by OpenROAD's own checker, for the router's stage to repair
foreach lef $::env(ANTENNA_LEFS) {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
