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

# ===================================================================
# Pads
# ===================================================================

# Pads in front of an instance's clock input, at its location, each of
# the given master. Returns the new pads' names, to which insert_buffer
# appends a number.
set ::pad_numbers [dict create]
proc add_pads {inst master count prefix} {
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set names {}
    for {set index 0} {$index < $count} {incr index} {
        dict incr ::pad_numbers $prefix
        set name ${prefix}_[dict get $::pad_numbers $prefix]_
        insert_buffer -buffer_cell $master -load_pins [list [$inst getName]/A] \
            -location $location -buffer_name $name -net_name $name
        lappend names [[[[[$inst findITerm A] getNet] getFirstOutput] getInst] getName]
    }
    return $names
}

# Mean delay of the pads of each master for each scene, in ps, from the
# arrival at the input to that at the output. A master without pads
# keeps its default.
proc pad_steps {pads defaults} {
    set steps $defaults
    dict for {master names} $pads {
        set sums [dict create]
        foreach name $names {
            set before [pin_arrivals [get_pins $name/A]]
            set after  [pin_arrivals [get_pins $name/Y]]
            dict for {scene time} $after {
                dict lappend sums $scene [expr {$time - [dict get $before $scene]}]
            }
        }
        dict for {scene values} $sums {
            dict set steps $master $scene [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    return $steps
}

# Count of pads of each master that brings a group nearest its targets
# at the worse scene. The masters differ in their ratio of fast to slow
# delay, so a mix of them can match both scenes.
proc pad_plan {deficits steps limit} {
    set masters [dict keys $steps]
    set first   [lindex $masters 0]
    set second  [lindex $masters 1]
    set best       [dict create $first 0]
    set best_error inf
    set best_total 0
    for {set one 0} {$one <= $limit} {incr one} {
        for {set two 0} {$one + $two <= $limit && ($two == 0 || $second ne "")} {incr two} {
            set error 0.0
            dict for {scene deficit} $deficits {
                set delay [expr {$one * [dict get $steps $first $scene]}]
                if {$two} {
                    set delay [expr {$delay + $two * [dict get $steps $second $scene]}]
                }
                set error [expr {max($error, abs($deficit - $delay))}]
            }
            if {$error < $best_error - 0.5 || ($error < $best_error + 0.5 && $one + $two < $best_total)} {
                set best_error $error
                set best_total [expr {$one + $two}]
                set best [dict create $first $one]
                if {$second ne ""} {
                    dict set best $second $two
                }
            }
        }
    }
    return $best
}

# ===================================================================
# Padding targets
# ===================================================================

# Useful skew of the slices at a scene, in ps
proc slice_skew {scene} {
    return [expr {$scene eq "slow" ? $::env(TOP_SLICE_SKEW) : 0.0}]
}

# Arrival that the clk_core registers are padded to: the latest
# register group, or the latest slice pair less its skew.
proc pad_target {arrivals groups scene} {
    set latest -inf
    foreach group $groups {
        set time [lindex [dict get $arrivals $group $scene] 0]
        if {[string match slices* $group]} {
            set time [expr {$time - [slice_skew $scene]}]
        } elseif {$group eq "axi"} {
            continue
        }
        set latest [expr {max($latest, $time)}]
    }
    return $latest
}

# Scenes at which a group is balanced. clk_axi meets clk_core only at
# the crossing with the south band, which must hold at every corner.
proc pad_scenes {group scenes} {
    return [expr {$group eq "axi" ? $::env(CORNERS) : $scenes}]
}

# Arrival that a group is padded to. clk_axi's goal lies ::axi_bias ps
# after the south band's, and the L2 port's ::l2_bias ps after the
# target (both zero unless a stage sets them).
set ::axi_bias 0.0
set ::l2_bias  0.0
proc pad_goal {group scene arrivals target} {
    if {$group eq "axi"} {
        return [expr {[lindex [dict get $arrivals south $scene] 0] + $::axi_bias}]
    }
    if {$group in {l2 l2_gate}} {
        return [expr {$target + $::l2_bias}]
    }
    if {[string match slices* $group]} {
        return [expr {$target + [slice_skew $scene]}]
    }
    return $target
}
