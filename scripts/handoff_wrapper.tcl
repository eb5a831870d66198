# L1D timing model in a one-instance wrapper

set views $::env(L1D_VIEWS_DIR)
set mode $::env(L1D_HANDOFF_MODE)
set corner $::env(L1D_HANDOFF_CORNER)
set model l1d_${mode}_$corner
set label "handoff-wrapper $model"

# read the kit and the abstract
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_lef $views/l1d.lef
set master [[ord::get_db] findMaster l1d]
if {$master eq "NULL"} {
    error "$label: l1d.lef holds no macro l1d"
}

# Read the kit's libraries of the corner for the driving cell, then the model.
set kit_corner [dict get {ss WC tt TC ff BC} $corner]
foreach library $::env(${kit_corner}_NLDM_LIB_FILES) {
    read_liberty $library
}
puts "$label: reading $model.lib"
read_liberty $views/$model.lib
if {[get_lib_cells -quiet $model/l1d] eq ""} {
    error "$label: $model.lib holds no cell l1d"
}

# collect the abstract's pins, buses by their bits
set lef_pins {}
set directions {}
set bits {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    lappend lef_pins $name
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set direction [string tolower [$mterm getIoType]]
    if {![regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
        set base $name
        set index ""
    }
    if {[dict exists $directions $base] && [dict get $directions $base] ne $direction} {
        error "$label: the bits of $base in l1d.lef have different directions"
    }
    dict set directions $base $direction
    dict lappend bits $base $index
}

# write the wrapper
set declarations {}
set connections {}
foreach base [lsort [dict keys $directions]] {
    set indexes [dict get $bits $base]
    if {$indexes eq [list ""]} {
        set range ""
    } else {
        set indexes [lsort -integer $indexes]
        set low [lindex $indexes 0]
        set high [lindex $indexes end]
        if {[llength $indexes] != $high - $low + 1} {
            error "$label: the bus $base in l1d.lef has gaps between bits $low and $high"
        }
        set range "\[$high:$low\] "
    }
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections "    .$base\($base\)"
}
set wrapper $::env(L1D_HANDOFF_DIR)/wrapper_$model.v
set file [open $wrapper w]
puts $file "module l1d_top ([join [lsort [dict keys $directions]] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  l1d u_l1d (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
puts "$label: wrote [file tail $wrapper] with [dict size $directions] ports for\
    [llength $lef_pins] pins of l1d.lef"
read_verilog $wrapper
link_design l1d_top

# Require the same pins in the model and the abstract, bus bits one by one.
set model_pins {}
foreach port [get_lib_pins $model/l1d/*] {
    if {![$port is_bus]} {
        lappend model_pins [get_name $port]
    }
}
set only_lef {}
foreach name $lef_pins {
    if {$name ni $model_pins} {
        lappend only_lef $name
    }
}
set only_model {}
foreach name $model_pins {
    if {$name ni $lef_pins} {
        lappend only_model $name
    }
}
if {[llength $only_lef] || [llength $only_model]} {
    error "$label: pins only in l1d.lef: [lrange $only_lef 0 9], only in $model.lib: [lrange $only_model 0 9]"
}
puts "$label: l1d.lef and $model.lib have the same [llength $lef_pins] pins"

# The model's clock insertion: the earliest and the latest register of the
# tree (min and max_clock_tree_path on the clock pin), derates left out.
set file [open $views/$model.lib r]
set text [read $file]
close $file
set clock_pins {}
foreach group [lrange [split [string map {"pin(" \x01} $text] \x01] 1 end] {
    if {[regexp {^\s*"?([^")]+)"?\s*\)} $group -> name] && [regexp {clock\s*:\s*true\s*;} $group]} {
        lappend clock_pins $name $group
    }
}
if {[llength $clock_pins] != 2} {
    error "$label: $model.lib has [expr {[llength $clock_pins] / 2}] clock pins, not one"
}
lassign $clock_pins model_clock clock_group
set insertion {}
foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*.\s*values\("([^"]+)"\)} $side]
    if {![regexp $pattern $clock_group -> value] || ![string is double -strict $value]} {
        error "$label: $model.lib gives $model_clock no ${side}_clock_tree_path rise"
    }
    dict set insertion $side $value
}

# Take the clock, budgets, loads and drivers from the mode's hand-off SDC,
# which write_sdc wrote from constraints/l1d_common.tcl and which is what
# integration receives. Record its commands in an interpreter of their own,
# since its reference pins name registers that the wrapper lacks.
set reader [interp create -safe]
$reader eval {
    set recorded {}
    foreach kind {ports pins clocks lib_cells} {
        proc get_$kind {args} "return \[list $kind \[lindex \$args end\]\]"
    }
    proc unknown {args} {
        lappend ::recorded $args
        return
    }
}
set file [open $views/l1d_$mode.sdc r]
$reader eval [read $file]
close $file
set recorded [$reader eval {set recorded}]
interp delete $reader
puts "$label: read [llength $recorded] commands of l1d_$mode.sdc"

# Turn a recorded object list back into the wrapper's objects.
proc wrapper_objects {value} {
    if {[llength $value] == 2 && [lindex $value 0] in {ports pins clocks lib_cells}} {
        lassign $value kind names
        return [get_$kind -quiet $names]
    }
    return $value
}

# Apply the SDC to the wrapper's ports, which carry the block's port names.
# The input and output delays move from the reference register of the flat
# design, which the wrapper lacks, to a virtual clock set to the model's
# mean insertion below.
set clock ""
set propagated 0
set budgets {}
set skipped {}
foreach command $recorded {
    set arguments [lassign $command name]
    switch -- $name {
        current_design {
        }
        create_clock {
            if {$clock ne ""} {
                error "$label: l1d_$mode.sdc creates more than one clock"
            }
            set clock [lindex $arguments [expr {[lsearch $arguments -name] + 1}]]
            set clock_ports [lindex $arguments end 1]
            create_clock {*}[lmap value $arguments {wrapper_objects $value}]
            set name_at [lsearch $arguments -name]
            create_clock {*}[lreplace [lrange $arguments 0 end-1] $name_at [incr name_at] -name ${clock}_outside]
        }
        set_clock_uncertainty {
            set_clock_uncertainty {*}[lrange $arguments 0 end-1] [get_clocks [list $clock ${clock}_outside]]
        }
        set_propagated_clock {
            set propagated 1
        }
        set_input_delay - set_output_delay {
            set translated {}
            set side ""
            for {set i 0} {$i < [llength $arguments]} {incr i} {
                set value [lindex $arguments $i]
                switch -- $value {
                    -reference_pin {
                        incr i
                    }
                    -clock {
                        incr i
                        lappend translated -clock ${clock}_outside
                    }
                    -min - -max {
                        set side $value
                        lappend translated $value
                    }
                    default {
                        lappend translated [wrapper_objects $value]
                    }
                }
            }
            if {$side eq "-max"} {
                foreach port [lindex $arguments end 1] {
                    dict set budgets [expr {$name eq "set_input_delay" ? "input" : "output"}] $port \
                        [lindex $arguments 0]
                }
            }
            $name {*}$translated
        }
        set_load - set_driving_cell - set_case_analysis {
            $name {*}[lmap value $arguments {wrapper_objects $value}]
        }
        set_timing_derate {
            # The global derates reach the model's clock-to-output arcs only;
            # its checks and insertion stay as the model gives them.
            set objects [lindex $arguments end]
            if {[llength $objects] == 2 && [lindex $objects 0] eq "lib_cells"} {
                if {[wrapper_objects $objects] eq ""} {
                    lappend skipped [lindex $objects 1]
                    continue
                }
            }
            set_timing_derate {*}[lmap value $arguments {wrapper_objects $value}]
        }
        default {
            error "$label: l1d_$mode.sdc has $name, which the wrapper does not apply"
        }
    }
}
if {$clock eq "" || $clock ne $model_clock} {
    error "$label: l1d_$mode.sdc clocks '$clock' and $model.lib '$model_clock'"
}

# Propagate the clock even where the SDC does not. With an ideal clock,
# OpenSTA takes the model's min_clock_tree_path off its clock arcs, and the
# budgets below, which count the insertion, would then be off by as much.
if {!$propagated} {
    puts "$label: l1d_$mode.sdc leaves $clock ideal, which the wrapper propagates all the same"
}
set_propagated_clock [get_clocks $clock]
if {[llength $skipped]} {
    puts "$label: derates not applied, on cells that the wrapper lacks: [lsort -unique $skipped]"
}

# Build the timing graph first: a pin's arrival property crashes without it.
worst_slack -max

# Reference the port budgets to the model's mean clock arrival: its clock
# pin's arrival in the wrapper plus the midpoint of the earliest and latest
# register insertion. The model carries no mean; the flat SDC's reference
# register is the one nearest the mean, which lies within that spread.
set model_clock_pin [get_pins u_l1d/$model_clock]
set midpoint [expr {([dict get $insertion min] + [dict get $insertion max]) / 2.0}]
foreach side {min max} {
    set arrival [get_property $model_clock_pin arrival_${side}_rise]
    if {[string match -nocase "*inf*" $arrival]} {
        error "$label: the clock does not reach u_l1d/$model_clock"
    }
    dict set latency $side [expr {$arrival + $midpoint}]
    set_clock_latency -$side [dict get $latency $side] [get_clocks ${clock}_outside]
}
puts [format "%s: insertion %.2f to %.2f ps, budgets from the mean at %.2f (early) and %.2f ps (late)" \
    $label [dict get $insertion min] [dict get $insertion max] [dict get $latency min] [dict get $latency max]]

# Note the model's pins with an arc. get_timing_edges wraps its list once more.
set arced {}
foreach edge [join [get_timing_edges -of_objects [get_cells u_l1d]]] {
    foreach pin [list [$edge from_pin] [$edge to_pin]] {
        dict set arced [get_property $pin lib_pin_name] 1
    }
}

# worst slack of each group's inputs and outputs
set groups {req_* rsp_* l2_* inv_* reg_* rst_n scan_*}
set lines 0
set failed {}
set grouped {}
foreach group $groups {
    foreach direction {input output} {
        set ports [get_ports -quiet -filter "direction == $direction" $group]
        if {![llength $ports]} {
            continue
        }

        # Time the ports that are no clock and no constant and have an arc.
        set timed {}
        set unbudgeted {}
        foreach port $ports {
            set name [get_name $port]
            lappend grouped $name
            if {$name in $clock_ports || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
                continue
            }
            if {![dict exists $budgets $direction $name]} {
                lappend unbudgeted $name
            }
            if {[dict exists $arced $name]} {
                lappend timed $port
            }
        }
        set ends [expr {$direction eq "input" ? "-from" : "-to"}]
        set slack {setup none hold none}
        if {[llength $timed]} {
            foreach {side check} {max setup min hold} {
                foreach path [find_timing_paths $ends $timed -path_delay $side -group_path_count 1 -sort_by_slack] {
                    set value [get_property $path slack]
                    if {[dict get $slack $check] eq "none" || $value < [dict get $slack $check]} {
                        dict set slack $check $value
                    }
                }
            }
        }
        set budget {}
        foreach port $ports {
            if {[dict exists $budgets $direction [get_name $port]]} {
                lappend budget [format %g [dict get $budgets $direction [get_name $port]]]
            }
        }

        # judge the group
        if {[llength $unbudgeted]} {
            set status "UNBUDGETED [lrange $unbudgeted 0 4]"
        } elseif {![llength $timed]} {
            set status "no_arcs"
        } elseif {"none" in [dict values $slack]} {
            set status UNTIMED
        } elseif {min([dict get $slack setup], [dict get $slack hold]) < 0} {
            set status VIOLATED
        } else {
            set status ok
        }
        if {$status ni {ok no_arcs}} {
            lappend failed "$group $direction"
        }
        foreach check {setup hold} {
            if {[dict get $slack $check] ne "none"} {
                dict set slack $check [format %.2f [dict get $slack $check]]
            }
        }
        puts "handoff-wrapper: model=$model group=$group direction=$direction ports=[llength $ports]\
            timed=[llength $timed] budget_ps=[join [lsort -unique -real $budget] ,]\
            setup_ps=[dict get $slack setup] hold_ps=[dict get $slack hold] $status"
        incr lines
    }
}

# count what no constraint reaches
with_output_to_variable setup_check {
    check_setup -unconstrained_endpoints
}
set unconstrained 0
if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_check -> unconstrained]
    && [string trim $setup_check] ne ""} {
    error "$label: check_setup printed no count: [string trim $setup_check]"
}

# Require every port but the clock in one group.
set ungrouped {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name ni $grouped && $name ni $clock_ports} {
        lappend ungrouped $name
    }
}
if {[llength $ungrouped]} {
    error "$label: ports in no group: [lrange $ungrouped 0 9]"
}
puts "$label: $lines group lines, $unconstrained unconstrained endpoints,\
    [llength $failed] groups unbudgeted, untimed or below zero[expr {[llength $failed] ? ": [join $failed {, }]" : ""}]"
if {[llength $failed]} {
    exit 1
}
