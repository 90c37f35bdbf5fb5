# ec_top func mode

set sdc_mode func
set sdc_grade 140
source [file join [file dirname [info script]] ec_top.sdc]
