# ec_pair func mode

set sdc_mode func
source [file join [file dirname [info script]] ec_pair.sdc]
