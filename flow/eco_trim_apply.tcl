# The clock trim of flow/eco_trim.tcl (reports/5_3_eco_trim.txt), read and made in a session on the routed
# database. Sourced by flow/eco_mode.tcl, so that the test modes' misses are read with the trimmed clocks, and by
# flow/eco.tcl, which makes the trim first and writes it into its plan.

# The trim's edit lines, in order: move, delay and resize; 'window' and comment lines are the plan's notes.
proc read_trim {dir} {
    set file $dir/reports/5_3_eco_trim.txt
    if {![file exists $file]} {
        error "missing $file: flow/eco_trim.tcl runs before this step"
    }
    set lines {}
    set f [open $file]
    while {[gets $f line] >= 0} {
        if {[lindex $line 0] in {move delay resize}} {
            lappend lines $line
        } elseif {[lindex $line 0] ne "window" && [string index $line 0] ne "#" && [string trim $line] ne ""} {
            close $f
            error "5_3_eco_trim.txt: unparsed line: $line"
        }
    }
    close $f
    return $lines
}

# Make the edits: a resize swaps the cell; a move takes the clock pin off its net and onto the named cell's output
# net; a delay cell goes in front of its pin. Returns the names of the moved gates.
proc apply_trim {lines} {
    set moved {}
    foreach item $lines {
        switch -- [lindex $item 0] {
            resize {
                lassign $item kind name master
                replace_cell [get_cells $name] $master
            }
            move {
                lassign $item kind pin_name driver
                set iterm [[block] findITerm $pin_name]
                set driver_inst [[block] findInst $driver]
                if {$iterm eq "NULL" || $driver_inst eq "NULL"} {
                    error "5_3_eco_trim.txt: no pin $pin_name or no cell $driver"
                }
                set net ""
                foreach it [$driver_inst getITerms] {
                    if {[$it isOutputSignal] && [$it getNet] ne "NULL"} {
                        set net [$it getNet]
                    }
                }
                if {$net eq ""} {
                    error "5_3_eco_trim.txt: $driver drives no net"
                }
                $iterm disconnect
                $iterm connect $net
                lappend moved [[$iterm getInst] getName]
            }
            delay {
                lassign $item kind pin_name cell x y
                # Database names: bus brackets are escaped for the query.
                set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $pin_name]]]
                if {[llength $pin] != 1} {
                    error "5_3_eco_trim.txt: no single pin $pin_name"
                }
                insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] -buffer_name eco_trim \
                    -net_name eco_trim_net
            }
        }
    }
    return $moved
}
