# Extraction as sign-off does it
# The kit's OpenRCX rules and a resistance for each cut layer, so that the
# flow's parasitics, and the levels' views written from them, time as
# sign-off does. With the platform's rules and the LEF's cut resistances
# the clock trees came out up to 0.8 ns faster than sign-off timed them.
set ::env(RCX_RULES) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
