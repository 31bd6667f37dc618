# Seam aligner release 2.0 floorplan: release 1.0's, with 1.0's routed pins

source [file dirname [info script]]/../seam_aligner/floorplan.tcl

# Pins of the routed 1.0 block
# The chip top takes 2.0 in place of 1.0, so every signal pin keeps the
# layer, shape and place that the 1.0 DEF gives it and is fixed there.
set base_def $::env(FLOW_BASE_DEF)
set file [open $base_def]
set text [read $file]
close $file
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
    error "floorplan: no PINS section in $base_def"
}
set base_pins [dict create]
foreach entry [split [string map {"\n    - " "\x01"} $pins_text] "\x01"] {
    if {[string match "*USE POWER*" $entry] || [string match "*USE GROUND*" $entry] || [string trim $entry] eq ""} continue
    if {![regexp {^(\S+) \+ NET} $entry -> name]
        || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
        || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $entry -> x y]
        || [regexp -all {\+ LAYER} $entry] != 1} {
        error "floorplan: pin entry of $base_def not read: [string range $entry 0 80]"
    }
    dict set base_pins $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

if {[$block getDefUnits] != 1000} {
    error "floorplan: the database has [$block getDefUnits] units a micron, and $base_def has 1000"
}
set tech [ord::get_db_tech]
set copied 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {![dict exists $base_pins $name]} {
        error "floorplan: pin $name is not in $base_def"
    }
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
    lassign [dict get $base_pins $name] layer x1 y1 x2 y2
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $pin setPlacementStatus LOCKED
    incr copied
}
if {$copied != [dict size $base_pins]} {
    error "floorplan: $copied pins placed of the [dict size $base_pins] in $base_def"
}
puts "floorplan: $copied pins fixed where $base_def has them"
