# DEF and netlists of the placed database

# PLACED_DB and PLACED_DIR come from make
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set top [$block getName]
set out $::env(PLACED_DIR)

write_def [file join $out $top.def]
write_verilog -remove_cells {TAPCELL*} [file join $out $top.v]

# The RTL ties the scan outputs low and the chains drive them here, so the
# equivalence proof takes a copy without them. The layout keeps port nets
# out of repair, so each is released first. The database is not saved.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        [$bterm getNet] setDoNotTouch 0
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    error "placed_views: no scan_out port"
}
write_verilog -remove_cells {TAPCELL*} [file join $out ${top}_no_scan_out.v]
