# ec_pair shift mode

set sdc_mode shift
source [file join [file dirname [info script]] ec_pair.sdc]
