# -------------------------------------------------------------------
# route_mend.tcl  Routes again the nets at the detailed router's markers
# -------------------------------------------------------------------

# The detailed route stops after a fixed number of passes with markers
# left, mostly where signal wires reach fakeram pins beside their supply
# pins. This stage takes the threshold stage's database, removes the
# wiring of every signal net that a marker of the route's report names,
# and routes those nets again, globally and in detail, around the wires
# of all other nets, which are kept as they are;
# MEND_ROUNDS rounds, each on the nets that the markers of the round
# before name. No cell changes. Writes 5_4_mend.odb and the markers left to 5_4_mend_drc.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc

# Signal nets that the markers of a report name. A marker is
# "violation type: T", then "srcs: net:A net:B inst:... obs:..." and a
# bbox line.
proc mend_named {report} {
    set file [open $report]
    set markers 0
    set named [dict create]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            incr markers
        } elseif {[string match "srcs:*" $line]} {
            foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
                dict set named $name 1
            }
        }
    }
    close $file
    puts "Route mend: $markers markers in $report, [dict size $named] nets named"
    return [list $markers [dict keys $named]]
}

# The net of a name that a report gives. The report escapes brackets,
# as the database does; a name without escapes is tried as well.
proc mend_find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        utl::error FLW 7402 "route mend: the report names net $name, which the database lacks"
    }
    return $net
}

# Removes the wiring of the named signal nets. Supply nets are special
# and are not touched.
proc mend_unroute {names} {
    set destroyed 0
    foreach name $names {
        set net [mend_find_net $name]
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    return $destroyed
}

# One round: the named nets lose their wiring and are routed again,
# globally with the global route stage's settings and in detail, around
# every other net's wires, with the access points that the database
# keeps from the first route (-no_pin_access). Pins that the router then
# finds without an access point (DRT-1231, on nets that kept their
# wires) get their nets routed again too, and the round starts over, at
# most six times. The global route gives every net fresh guides, since
# the stored ones predate the repairs after global route.
proc mend_round {round names markers} {
    set block [ord::get_db_block]
    set destroyed [mend_unroute $names]
    puts "Route mend round $round: wiring of $destroyed nets removed"
    if {$markers > 0 && $destroyed == 0} {
        utl::error FLW 7403 "route mend: $markers markers but no signal net to route again"
    }
    set report $::env(REPORTS_DIR)/5_4_mend_drc_$round.rpt
    for {set try 1} {1} {incr try} {
        global_route {*}$::env(GLOBAL_ROUTE_ARGS)
        # The detailed router routes every net that has guides.
        set kept 0
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                $net clearGuides
                incr kept
            }
        }
        puts "Route mend round $round, try $try: $kept nets keep their wires"
        set start [clock seconds]
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -no_pin_access \
                               -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} result]
        set text [utl::teeStringEnd]
        puts "Route mend round $round, try $try: detailed route [expr {[clock seconds] - $start}] s"
        if {!$failed} {
            return $report
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {$pins eq "" || $try == 6} {
            utl::error FLW 7404 "route mend: detailed route failed: $result"
        }
        set more {}
        foreach {- pin} $pins {
            set split [string last / $pin]
            set inst_name [string range $pin 0 [expr {$split - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            set iterm "NULL"
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
            }
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 7405 "route mend: no net at pin $pin"
            }
            lappend more [[$iterm getNet] getName]
        }
        set destroyed [mend_unroute $more]
        puts "Route mend round $round, try $try: pins without access [join [lmap {- p} $pins {set p}] { }], wiring of $destroyed more nets removed"
    }
}

remove_fillers
source $::env(ECO_LAYERS_TCL)
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
    utl::error FLW 7401 "route mend: no marker report $report"
}
for {set round 1} {$round <= $::env(MEND_ROUNDS)} {incr round} {
    lassign [mend_named $report] markers names
    if {$markers == 0} {
        break
    }
    set report [mend_round $round $names $markers]
}
lassign [mend_named $report] markers names
file copy -force $report $::env(REPORTS_DIR)/5_4_mend_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_mend.odb
