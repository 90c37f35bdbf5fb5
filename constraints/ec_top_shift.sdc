# ec_top shift mode

set sdc_mode shift
set sdc_grade 140
source [file join [file dirname [info script]] ec_top.sdc]
