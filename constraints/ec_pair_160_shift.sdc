# ec_pair shift mode, 160 MHz grade

set sdc_mode shift
set sdc_grade 160
source [file join [file dirname [info script]] ec_pair.sdc]
