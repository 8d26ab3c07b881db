# Release 2.1: the spliced DEF as the routed database of the ECO's work folder
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_OUT)
