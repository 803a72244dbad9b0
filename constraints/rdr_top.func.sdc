# Top constraints, func mode
set sdc_mode func
source [file join [file dirname [info script]] rdr_top.sdc]
