# mir_engine after the port ECO, scan shift mode
set sdc_mode shift
source [file join [file dirname [info script]] mir_engine_eco.sdc]
