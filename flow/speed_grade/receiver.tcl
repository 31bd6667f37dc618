# Sensor receiver first stage

# First-stage registers of the receiver pins
proc receiver_registers {} {
    set block [ord::get_db_block]
    set registers {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_receiver/in_(data|valid|seam|side|last)_q} [plain_name $inst]]} {
            lappend registers $inst
        }
    }
    return $registers
}
