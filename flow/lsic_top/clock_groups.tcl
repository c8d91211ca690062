# -------------------------------------------------------------------
# clock_groups.tcl  Clock taps, their sinks and arrival times
# -------------------------------------------------------------------

# Taps by group name, from the instances that clock_trunk.tcl made.
proc clock_taps {} {
    set taps [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_tap_(\w+)$} [$inst getName] -> group]} {
            dict set taps $group $inst
        }
    }
    if {![dict size $taps]} {
        utl::error FLW 7320 "clock groups: no clock taps in the design"
    }
    return $taps
}

# Clock pins of the registers, latches and slices below a tap, through
# the tree's buffers and the clock gates.
proc tap_sinks {tap} {
    set sinks {}
    set queue [list [[$tap findITerm Y] getNet]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set name   [$master getName]
            if {[regexp {^(BUF|CLKBUF|INV|HB)} $name] || [string match ICG* $name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Rising-edge clock arrival at a timing pin for each scene, midway
# between early and late, in ps.
proc pin_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found  [dict create]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) .*\(clock prop\)} [$path tag] -> scene]} {
                continue
            }
            dict lappend found $scene [expr {[$path arrival] * 1e12}]
        }
        $paths finish
    }
    return [dict map {scene values} $found {
        expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
    }]
}

# Slice clock insertion for each scene, midway between the shortest
# and the longest clock tree path of the slice's timing model. A model
# written with an ideal clock has a shortest path of 0: the slice then
# has no tree, and the result is empty.
proc slice_insertion {} {
    set insertion [dict create]
    foreach scene $::env(CORNERS) {
        set key [string toupper $scene]_LIB_FILES
        set view [lsearch -inline -glob $::env($key) *lsic_slice_$scene.lib]
        if {$view eq ""} {
            utl::error FLW 7321 "clock groups: no slice view in $key"
        }
        set file [open $view]
        set text [read $file]
        close $file
        set paths {}
        foreach kind {min max} {
            set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\u007b\\s*values\\(\"(\[-0-9.\]+)\"\\)"
            if {![regexp $pattern $text -> value]} {
                utl::error FLW 7322 "clock groups: $view has no ${kind}_clock_tree_path"
            }
            lappend paths $value
        }
        lassign $paths shortest longest
        if {$shortest <= 0} {
            return {}
        }
        dict set insertion $scene [expr {($shortest + $longest) / 2.0}]
    }
    return $insertion
}

# Mean, least and greatest arrival of each group for each scene, with
# the slices' insertion added to their clock pins where it is known.
proc group_arrivals {taps insertion} {
    set owner [dict create]
    dict for {group tap} $taps {
        foreach iterm [tap_sinks $tap] {
            dict set owner $iterm $group
        }
    }
    sta::find_timing_cmd 1
    set times [dict create]
    foreach pin [lsort -unique [concat [sta::all_registers -clock_pins] [get_pins u_slice*/clk_core]]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![dict exists $owner $iterm]} {
            continue
        }
        set group [dict get $owner $iterm]
        dict for {scene time} [pin_arrivals $pin] {
            if {[string match slices* $group] && [dict size $insertion]} {
                set time [expr {$time + [dict get $insertion $scene]}]
            }
            dict lappend times [list $group $scene] $time
        }
    }
    set result [dict create]
    dict for {key values} $times {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set result {*}$key [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
    return $result
}
