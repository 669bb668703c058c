# SLVT cells are at most 25% of the standard cells.
# Run from the project's root: DATABASE=build/kolwezi_dpd/6_final.odb openroad -no_init -exit scripts/check_vt.tcl
#
# Counted: every standard-cell instance of LEF class CORE, tie cells included,
# so logic, flops, clock gates, clock-tree, repair and hold buffers. Not counted:
# well taps (CORE WELLTAP), fill and decap (CORE SPACER), endcaps and macros.
set max_share 0.25

if {[catch {
    if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
        error "no readable database in DATABASE"
    }
    read_db $::env(DATABASE)
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "the database holds no block"
    }

    array set flavour {L 0 R 0 SL 0}
    set other {}
    set skipped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
            incr skipped
            continue
        }
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            incr flavour($vt)
        } else {
            lappend other [$master getName]
        }
    }
    if {[llength $other] > 0} {
        error "[llength $other] cells of no known flavour, such as [lindex $other 0]"
    }
    set cells [expr {$flavour(L) + $flavour(R) + $flavour(SL)}]
    if {$cells == 0} {
        error "no standard cells"
    }
} message]} {
    puts "ERROR $message"
    exit 2
}

puts [format "%-7s %8s %7s" flavour cells share]
foreach {vt label} {L LVT R RVT SL SLVT} {
    puts [format "%-7s %8d %6.1f%%" $label $flavour($vt) [expr {100.0 * $flavour($vt) / $cells}]]
}
puts [format "%-7s %8d   (taps, fill, decap and macros aside: %d)" all $cells $skipped]
set share [expr {double($flavour(SL)) / $cells}]
if {$share > $max_share} {
    puts [format "FAIL  SLVT is %.1f%% of the standard cells, over %.0f%%" [expr {100 * $share}] [expr {100 * $max_share}]]
    exit 1
}
puts [format "PASS  SLVT is %.1f%% of the standard cells, at most %.0f%%" [expr {100 * $share}] [expr {100 * $max_share}]]
exit 0
