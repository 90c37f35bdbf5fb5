# ec_pair func mode

set sdc_mode func
set sdc_grade 140
source [file join [file dirname [info script]] ec_pair.sdc]
