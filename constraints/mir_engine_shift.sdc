# mir_engine, scan shift mode
set sdc_mode shift
source [file join [file dirname [info script]] mir_engine.sdc]
