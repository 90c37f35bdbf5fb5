# ec_pair func mode, 160 MHz grade

set sdc_mode func
set sdc_grade 160
source [file join [file dirname [info script]] ec_pair.sdc]
