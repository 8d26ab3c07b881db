# Spare flops off the clock while the tree is built
# With the spare flops among its sinks the tree builder may fall back to a
# tree of one buffer family, up to 1 ns longer and 3,000 um2 larger on the
# lane. They are taken off the clock net here and join the finished tree
# before detailed routing (decap.tcl).
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
        [$inst findITerm CLK] disconnect
    }
}
