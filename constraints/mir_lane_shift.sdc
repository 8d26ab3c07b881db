# mir_lane, scan shift mode
set sdc_mode shift
source [file join [file dirname [info script]] mir_lane.sdc]
