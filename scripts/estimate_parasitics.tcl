# Wire parasitics of a placed level, estimated from the placement
# Settings come from the environment: ESTIMATE_LEFS, ESTIMATE_LIBS,
# ESTIMATE_DEF, ESTIMATE_RC and ESTIMATE_SPEF.

foreach lef $::env(ESTIMATE_LEFS) {
    read_lef $lef
}
foreach lib $::env(ESTIMATE_LIBS) {
    read_liberty $lib
}
read_def $::env(ESTIMATE_DEF)
source $::env(ESTIMATE_RC)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
