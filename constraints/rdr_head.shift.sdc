# Partition constraints, shift mode
set sdc_mode shift
source [file join [file dirname [info script]] rdr_head.sdc]
