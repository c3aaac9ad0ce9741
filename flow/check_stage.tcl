# LOAD
foreach lib $::env(STAGE_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_DB)

# CONSTRAINTS
# Read the project's own file, so that a name in it that matches nothing in
# this netlist shows as a warning of the timer.
sta::redirect_string_begin
read_sdc $::env(STAGE_SDC)
set sdc_log [sta::redirect_string_end]

set failures {}
foreach line [split $sdc_log "\n"] {
    if {[string match "*not found*" $line] || [string match "*ERROR*" $line]} {
        lappend failures "constraint: [string trim $line]"
    }
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set setup_log [sta::redirect_string_end]
foreach line [split $setup_log "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "timing: [string trim $line]"
    }
}

# SUPPLIES AND MACROS
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr unconnected
            if {$unconnected <= 5} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] not on a supply net"
            }
        }
    }
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        lappend failures "macro: [$inst getName] is not fixed"
    }
}
if {$unconnected > 5} {
    lappend failures "supply: [expr {$unconnected - 5}] more supply pins not on a supply net"
}

sta::redirect_string_begin
set placement_ok [expr {![catch {check_placement} message]}]
set placement_log [sta::redirect_string_end]
if {!$placement_ok} {
    lappend failures "placement: $message"
}

# VERDICT
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    puts "STAGE CHECK FAIL: [llength $failures] findings"
    exit 1
}
puts "STAGE CHECK PASS: constraints match, every endpoint constrained, supplies connected, placement legal"
