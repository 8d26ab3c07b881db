# mir_engine after the port ECO, functional mode
set sdc_mode func
source [file join [file dirname [info script]] mir_engine_eco.sdc]
