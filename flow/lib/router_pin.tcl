# the net of a pin as the detailed router names it (instance/terminal, or PIN/port), or an error
proc pin_net_name {pin} {
    set block [ord::get_db_block]
    if {[string match PIN/* $pin]} {
        set bterm [$block findBTerm [string range $pin 4 end]]
        if {$bterm eq "NULL"} {
            error "no port for router pin $pin"
        }
        return [[$bterm getNet] getName]
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance for router pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on router pin $pin"
    }
    return [[$iterm getNet] getName]
}
