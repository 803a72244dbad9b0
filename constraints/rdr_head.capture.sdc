# Partition constraints, capture mode
set sdc_mode capture
source [file join [file dirname [info script]] rdr_head.sdc]
