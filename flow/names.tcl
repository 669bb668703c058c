# Names in the routed database, ahead of the final outputs
#
# Reads $BUILD_DIR/$NAMES_INPUT and writes $BUILD_DIR/$NAMES_OUTPUT. Both
# renames change names only, never a connection or a shape.
#
# Ports: the layout is built from a netlist with one port a bit, whose names
# OpenDB keeps with escaped brackets (tx_in_tdata\[0\]). Such a port, and the
# net of the same name, get the plain bus-bit name (tx_in_tdata[0]), so that a
# netlist written from the database has the RTL's bus ports, as sign-off's
# gate-level bench needs. The timer groups bus ports when it reads a database,
# so the renamed database is read afresh by the stages that follow.
#
# Nets: a net that shares its name with an instance makes a Verilog netlist
# that no simulator reads (the clock tree's pad buffers and their nets were
# both named clock_padN by insert_buffer). Such nets are renamed.
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/settings.tcl

set out $::env(BUILD_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $out/$::env(NAMES_INPUT)
set block [ord::get_db_block]

set joined 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {![regexp {^(\w+)\\\[(\d+)\\\]$} $name -> base bit]} {
        continue
    }
    set plain "$base\[$bit\]"
    if {[$block findBTerm $plain] ne "NULL" || [$block findNet $plain] ne "NULL"} {
        error "names: $plain exists already, so $name cannot take that name"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [$net getName] eq $name} {
        $net rename $plain
    }
    $term rename $plain
    incr joined
}
puts "names: $joined bus-bit ports renamed without escapes"

set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set new ${name}_net
        while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
            append new _
        }
        $net rename $new
        incr renamed
    }
}
puts "names: $renamed nets renamed apart from instances of the same name"

# Nothing escaped may stay on a port.
foreach term [$block getBTerms] {
    if {[string first "\\" [$term getName]] >= 0} {
        error "names: port [$term getName] is still escaped"
    }
}
write_db $out/$::env(NAMES_OUTPUT)
