# LEAKAGE RECOVERY ON THE ROUTED RELEASE 1.2 LAYOUT
# Threshold-voltage swaps in place (architecture, section Leakage recovery):
# LVT to RVT, and SLVT to LVT or RVT, of the same cell and size. The kit's L,
# R and SL cells share footprint and pin shapes, so no cell moves and no wire
# changes. Clock-tree cells, ties, taps, fill, decap, the SRAMs and the
# port buffers that the flow holds (dont_touch) stay as they are.
#
# PHASE=swap, at SS in func: every candidate is ranked by the leakage that it
# saves at SS over the slack that it takes; a register is charged with its
# launch and its capture side together. Candidates are taken in that order,
# a batch at a time, and timing is updated after each batch on the
# parasitics of the release 1.2 layout (extracted as sign-off extracts them).
# PHASE=settle, at any corner and mode: the swaps that stand are judged
# there, and given back where they break a guard; a session that gives
# nothing back is a check of that corner and mode.
#
# A swap stands only while:
#   every path at SS in func keeps 30 ps of setup slack, and 90 ps where it
#     starts or ends at an SRAM pin (design review, case 25); shift meets;
#   hold stays at or above release 1.2's +8.7 ps at every corner and mode;
#   no slew, capacitance or fanout limit breaks (case 26).
# The guards are taken from the stage's start (case 28): a path end that is
# already under its guard before the stage, or a pin already over a limit,
# keeps the figure that it had then and is not a stop. The cells of such a
# path have no room, so they are no candidates.
# A batch that breaks one of these gives back, path by path, the swap with
# the least leakage saved per picosecond among those that the failing path
# sees, until all hold.
#
# One corner and one mode a session, as sign-off times them: the port
# budgets take their reference register at each corner on its own.
#
# usage: PHASE, CORNER, MODE, START_DB, SPEF, OUT_DB, SWAPS (table of the
# swaps that stand: written by swap, read and rewritten by settle),
# CELL_VTS="L SL R", and NETLIST to write the netlist too
source $::env(PROJECT_ROOT)/flow/cell_libs.tcl
source $::env(PROJECT_ROOT)/flow/cell_classes.tcl

set phase $::env(PHASE)
set started [clock seconds]
set corner $::env(CORNER)
set mode $::env(MODE)
set corners [list $corner]
# The guards hold with 1 ps to spare: this session's timer read release 1.2
# within a few hundredths of a picosecond of sign-off's setup at SS, but its
# hold at SS 1.9 ps lower, so a swap is not left to rest on that difference.
set timer_margin 1.0
set setup_guard [expr {($mode eq "func" ? 30.0 : 0.0) + $timer_margin}]
set sram_guard [expr {($mode eq "func" ? 90.0 : 0.0) + $timer_margin}]
set hold_floor [expr {8.7 + $timer_margin}]
set batch_size 2000
# LEAK_REPAIR_ROUNDS raises the bound where the first batches break more
# paths than 60 rounds of giving back can mend.
set repair_rounds [expr {[info exists ::env(LEAK_REPAIR_ROUNDS)] && $::env(LEAK_REPAIR_ROUNDS) ne "" ? $::env(LEAK_REPAIR_ROUNDS) : 60}]

proc say {text} { puts "leakage: $::phase $::mode $::corner: $text" }
proc num {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
    return $value
}

# LIBRARIES, LAYOUT AND PARASITICS
set sram_dir [dict get {SS lib_slow TT lib FF lib_fast} $corner]
foreach lib [cell_liberty $corner] {
    if {![string match *FAKE* $lib]} { read_liberty $lib }
}
foreach lib [glob $::env(KIT_DIR)/$sram_dir/*.lib] { read_liberty $lib }
read_db $::env(START_DB)
# The RVT masters: the physical view is always read, the Liberty only where
# CELL_VTS names R, so that a run without it shows the stop below.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
read_sdc [expr {$mode eq "func" ? "$::env(SDC_DIR)/func.sdc" : "constraints/$mode.sdc"}]
# The reference registers of the port budgets, as the constraints took them
# (before the parasitics are read, as when the constraints were read).
set reference_pins {}
foreach clock {clk pclk} {
    set reference [at_mean_arrival $clock]
    set at [lsearch -exact $reference -reference_pin]
    if {$at >= 0} { lappend reference_pins [lindex $reference [expr {$at + 1}]] }
}
read_spef $::env(SPEF)
set block [ord::get_db_block]
say "port budgets count from [join [lmap pin $reference_pins {get_full_name $pin}] {, }]"
set db [ord::get_db]

# LIBERTY CELLS BY CORNER
# A cell without a Liberty cell at a corner drops out of timing there, and
# every swap would then pass. The run stops on any such instance.
set liberty_cells [dict create]
set iterator [sta::liberty_library_iterator]
while {[$iterator has_next]} {
    set library [$iterator next]
    if {![regexp {_(SS|TT|FF)_} [$library name] -> lib_corner]} continue
    foreach cell [get_lib_cells -quiet [$library name]/*] { dict set liberty_cells $lib_corner [get_name $cell] 1 }
}
$iterator finish
proc check_liberty {insts} {
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {![dict exists $::liberty_cells $::corner $master]} {
            error "leakage: [$inst getName] is $master, which has no Liberty cell at $::corner"
        }
    }
}
check_liberty [$block getInsts]

# WHAT MAY NOT CHANGE
# Every cell keeps its name, place, orientation and status, and its master
# up to the flavour; every net keeps its wire.
proc snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {} base
        dict set cells [$inst getName] [list $base {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    set wires [dict create]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set wires [$net getName] none
        } else {
            set box [$wire getBBox]
            dict set wires [$net getName] [list [$wire length] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    list $cells $wires
}
lassign [snapshot] cells_before wires_before

# CANDIDATES AND CLASSES
proc vt_of {master} {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} { return $vt }
    return ""
}
proc twin {master vt} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master "_ASAP7_75t_$vt" name
    set twin [$::db findMaster $name]
    if {$twin eq "NULL"} { error "leakage: no master $name for a swap from $master" }
    return $twin
}
set candidates {}
set kept [dict create]
foreach inst [$block getInsts] {
    set sta_inst [sta::db_inst_to_sta $inst]
    set class [cell_class $inst $sta_inst]
    set vt [vt_of [[$inst getMaster] getName]]
    dict set class_of [$inst getName] $class
    if {$class in {sram physical tie clock}} { dict incr kept $class; continue }
    if {$vt ni {L SL}} { dict incr kept "$class $vt"; continue }
    if {[$inst isDoNotTouch]} { dict incr kept "dont_touch $class"; continue }
    lappend candidates $inst
}
say "[llength $candidates] candidates; kept: [join [lmap {k v} $kept {list $k $v}] {, }]"

# SRAM PATHS
# Cells between an SRAM pin and the registers on either side carry the SRAM
# guard. A register is marked on the side that faces the SRAM.
set sram_inputs {}
set sram_clocks {}
set sram_cells [dict create]
set sram_launch [dict create]
set sram_capture [dict create]
proc is_register {inst} { expr {[dict get $::class_of [$inst getName]] eq "register"} }
proc is_comb {inst} { expr {[dict get $::class_of [$inst getName]] in {logic hold}} }
set back {}
set forward {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        if {[sta::is_clock $pin]} { lappend sram_clocks $pin; continue }
        if {[$iterm isInputSignal]} { lappend sram_inputs $pin; lappend back $net } else { lappend forward $net }
    }
}
set seen [dict create]
while {[llength $back]} {
    set net [lindex $back end]
    set back [lrange $back 0 end-1]
    if {[dict exists $seen b[$net getName]]} continue
    dict set seen b[$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} { dict set sram_launch [$inst getName] 1; continue }
        if {![is_comb $inst]} continue
        dict set sram_cells [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend back [$input getNet] }
        }
    }
}
while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $seen f[$net getName]]} continue
    dict set seen f[$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} { dict set sram_capture [$inst getName] 1; continue }
        if {![is_comb $inst]} continue
        dict set sram_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend forward [$output getNet] }
        }
    }
}
say "SRAM paths: [llength $sram_inputs] SRAM inputs, [dict size $sram_cells] gates, [dict size $sram_launch] launching and [dict size $sram_capture] capturing registers"

# TIMING OF ONE CELL
# Arrivals and slacks are in picoseconds, the worst of rise and fall.
set scene [lindex [sta::scenes] 0]
proc pin_arrival {pin} {
    set worst ""
    foreach edge {rise fall} {
        set value [num [get_property $pin arrival_max_$edge]]
        if {$value ne "" && ($worst eq "" || $value > $worst)} { set worst $value }
    }
    return $worst
}
proc pin_slack {pin} { num [get_property $pin slack_max] }
proc worst_of {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {![llength $values]} { return "" }
    tcl::mathfunc::min {*}$values
}
proc latest_of {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {![llength $values]} { return "" }
    tcl::mathfunc::max {*}$values
}
# {leakage in nW at SS, input arrival, output arrival, worst slack of the
#  inputs, of the outputs, D arrival, D slack}
proc cell_timing {inst} {
    set sta_inst [sta::db_inst_to_sta $inst]
    set leakage [expr {[lindex [sta::instance_power $sta_inst $::scene] 2] * 1e9}]
    list $leakage {*}[cell_slacks $inst]
}
proc cell_slacks {inst} {
    set sta_inst [sta::db_inst_to_sta $inst]
    set in_arrivals {}
    set out_arrivals {}
    set in_slacks {}
    set out_slacks {}
    set d_arrival ""
    set d_slack ""
    foreach pin [get_pins -of_objects $sta_inst] {
        if {[sta::is_clock $pin]} continue
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            lappend out_arrivals [pin_arrival $pin]
            lappend out_slacks [pin_slack $pin]
        } elseif {$direction eq "input"} {
            lappend in_arrivals [pin_arrival $pin]
            lappend in_slacks [pin_slack $pin]
            if {[get_property $pin lib_pin_name] eq "D"} {
                set d_arrival [pin_arrival $pin]
                set d_slack [pin_slack $pin]
            }
        }
    }
    list [latest_of $in_arrivals] [latest_of $out_arrivals] [worst_of $in_slacks] [worst_of $out_slacks] $d_arrival $d_slack
}
proc measure {insts} {
    set found [dict create]
    foreach inst $insts { dict set found [$inst getName] [cell_timing $inst] }
    return $found
}
proc minus {a b} { expr {$a eq "" || $b eq "" ? 0.0 : $a - $b} }

# ROOM
# A cell's room is its worst slack less the guard that holds for it; a
# register has one room on its launch side and one on its capture side.
proc room {inst} {
    lassign [cell_slacks $inst] - - in_slack out_slack d_arr d_slack
    set name [$inst getName]
    if {[is_register $inst]} {
        set launch_guard [expr {[dict exists $::sram_launch $name] ? $::sram_guard : $::setup_guard}]
        set capture_guard [expr {[dict exists $::sram_capture $name] ? $::sram_guard : $::setup_guard}]
        set launch [expr {$out_slack eq "" ? 1e9 : $out_slack - $launch_guard}]
        set capture [expr {$d_slack eq "" ? 1e9 : $d_slack - $capture_guard}]
    } else {
        set guard [expr {[dict exists $::sram_cells $name] ? $::sram_guard : $::setup_guard}]
        set slack [worst_of [list $in_slack $out_slack]]
        set launch [expr {$slack eq "" ? 1e9 : $slack - $guard}]
        set capture 1e9
    }
    list $launch $capture
}

# VIOLATIONS
# Path ends that break a guard: setup at SS below 30 ps, SRAM paths below
# 90 ps, hold below the floor; and pins over a slew, capacitance or fanout
# limit at any corner.
proc path_ends {args} { find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1 }
# Path ends under a guard, each with its kind; the key names the kind and
# the end pin, whose worst path it stands for.
proc under_guards {} {
    set found {}
    foreach end [path_ends -path_delay max -slack_max $::setup_guard] { lappend found [list setup $end] }
    foreach end [path_ends -path_delay max -to $::sram_inputs -slack_max $::sram_guard] { lappend found [list sram $end] }
    foreach end [path_ends -path_delay max -from $::sram_clocks -slack_max $::sram_guard] { lappend found [list sram $end] }
    foreach end [path_ends -path_delay min -slack_max $::hold_floor] { lappend found [list hold $end] }
    return $found
}
proc end_key {kind end} { list $kind [get_full_name [$end pin]] }
# Path ends above a guard by less than the timer's noise.
proc near_guards {} {
    set found {}
    set noise $::start_noise
    foreach end [path_ends -path_delay max -slack_min $::setup_guard -slack_max [expr {$::setup_guard + $noise}]] { lappend found [list setup $end] }
    foreach end [path_ends -path_delay max -to $::sram_inputs -slack_min $::sram_guard -slack_max [expr {$::sram_guard + $noise}]] { lappend found [list sram $end] }
    foreach end [path_ends -path_delay max -from $::sram_clocks -slack_min $::sram_guard -slack_max [expr {$::sram_guard + $noise}]] { lappend found [list sram $end] }
    foreach end [path_ends -path_delay min -slack_min $::hold_floor -slack_max [expr {$::hold_floor + $noise}]] { lappend found [list hold $end] }
    return $found
}
# Pins over a slew, capacitance or fanout limit, each with the slack that
# the report gives for it.
proc limit_pins {} {
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    if {!$count} { return {} }
    set pins {}
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    foreach line [split $text \n] {
        if {[string match *VIOLATED* $line]} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
            set slack [num [lindex $line 3]]
            if {$pin eq "" || $slack eq ""} { error "leakage: cannot read the violation line '$line'" }
            lappend pins [list $pin $slack]
        }
    }
    if {![llength $pins]} { error "leakage: $count limit violations, none read from the report" }
    return $pins
}
# The figures before the stage: guards already broken then, by key or pin.
set start_ends [dict create]
set start_first [dict create]
set start_floor [dict create]
set start_pins [dict create]
set start_near [dict create]
# Such an end can still move a little with no swapped cell on its data path,
# beside it or on the clock paths, by slews that change two or more cells
# away: on release 2.0 up to 0.135 ps. A move of up to 0.5 ps without a
# swapped cell is left and logged; a larger one stops the stage.
set start_noise 0.5
proc record_start {} {
    foreach found [under_guards] {
        lassign $found kind end
        set key [end_key $kind $end]
        set slack [get_property $end slack]
        if {![dict exists $::start_ends $key] || $slack < [dict get $::start_ends $key]} {
            dict set ::start_ends $key $slack
            dict set ::start_first $key $slack
            dict set ::start_floor $key [expr {$slack - $::start_noise}]
        }
    }
    foreach found [limit_pins] {
        lassign $found pin slack
        dict set ::start_pins [get_full_name $pin] $slack
    }
    foreach found [near_guards] {
        lassign $found kind end
        set key [end_key $kind $end]
        if {![dict exists $::start_ends $key]} { dict set ::start_near $key [get_property $end slack] }
    }
    say [format "start: %d path ends under their guard and %d pins over a limit before the stage; they keep those figures" \
        [dict size $::start_ends] [dict size $::start_pins]]
    set kinds [dict create]
    dict for {key slack} $::start_ends { dict incr kinds [lindex $key 0] }
    dict for {kind count} $kinds { say "start: $count $kind path ends under their guard" }
}
# A broken guard counts only where it is not the start's figure or better.
set start_tolerance 0.01
proc violations {} {
    set found {}
    foreach item [under_guards] {
        lassign $item kind end
        set key [end_key $kind $end]
        if {[dict exists $::start_ends $key] && [get_property $end slack] >= [dict get $::start_ends $key] - $::start_tolerance} continue
        lappend found $item
    }
    return $found
}
proc electrical {} {
    set pins {}
    foreach item [limit_pins] {
        lassign $item pin slack
        set name [get_full_name $pin]
        if {[dict exists $::start_pins $name] && $slack >= [dict get $::start_pins $name] - $::start_tolerance} continue
        lappend pins $pin
    }
    return $pins
}

# APPLYING AND GIVING BACK
# applied: name -> list of steps that stand, last first
set applied [dict create]
set refused [dict create]
set recent [dict create]
proc apply_step {step} {
    lassign $step ratio name from to
    set inst [$::block findInst $name]
    $inst swapMaster [twin [[$inst getMaster] getName] $to]
    dict set ::applied $name [linsert [expr {[dict exists $::applied $name] ? [dict get $::applied $name] : {}}] 0 $step]
}
proc give_back {name} {
    set stack [dict get $::applied $name]
    set step [lindex $stack 0]
    lassign $step ratio - from to
    set inst [$::block findInst $name]
    $inst swapMaster [twin [[$inst getMaster] getName] $from]
    dict set ::refused $name 1
    if {[llength $stack] > 1} {
        dict set ::applied $name [lrange $stack 1 end]
    } else {
        dict unset ::applied $name
    }
}
proc last_ratio {name} { lindex [dict get $::applied $name] 0 0 }

# The swapped cells that a failing path sees: those on the nets of its data
# path, whose pins load its drivers; where there is none, the swapped
# registers on the clock nets of its two registers, whose clock pins load
# the clock tree's last stage.
proc swapped_on {net} {
    set names {}
    if {$net eq "NULL" || $net eq ""} { return $names }
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $::applied $name]} { lappend names $name }
    }
    return $names
}
proc pin_net {pin} {
    if {[$pin is_top_level_port]} {
        set term [$::block findBTerm [get_full_name $pin]]
        return [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    }
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
    expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}
# The clock nets from a clock pin's net up to the clock port, through the
# tree's buffers, inverters and clock gates.
proc clock_nets_above {net} {
    set nets {}
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        lappend nets $net
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} break
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $nets
}
proc path_cells {kind end} {
    set names {}
    foreach pin [[$end path] pins] {
        if {[sta::is_clock $pin]} continue
        lappend names {*}[swapped_on [pin_net $pin]]
    }
    if {![llength $names]} {
        foreach pin [list [$end pin] [get_property $end startpoint]] {
            if {[$pin is_top_level_port]} continue
            # The clock pin of a register (CLK) or of an SRAM (clk), and every
            # net of the tree above it: a swapped register beside a clock
            # gate or buffer of that path changes the path's clock arrival.
            foreach iterm [[sta::sta_to_db_inst [$pin instance]] getITerms] {
                if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] ni {CLK clk}} continue
                foreach net [clock_nets_above [$iterm getNet]] { lappend names {*}[swapped_on $net] }
            }
        }
    }
    # The timer gives a pin the worst slew over all arcs into it, so a
    # swapped cell that drives a side input of a cell on the path slows the
    # path from there on.
    if {![llength $names]} {
        foreach pin [[$end path] pins] {
            if {[sta::is_clock $pin] || [$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                lappend names {*}[swapped_on [$iterm getNet]]
            }
        }
    }
    # A port path's budget counts from the clock arrival at its reference
    # register (at_mean_arrival in the constraints): a swapped register on
    # the reference's clock nets moves it.
    if {![llength $names] && ([[get_property $end startpoint] is_top_level_port] || [[$end pin] is_top_level_port])} {
        foreach pin $::reference_pins {
            set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            foreach net [clock_nets_above [$iterm getNet]] { lappend names {*}[swapped_on $net] }
        }
    }
    lsort -unique $names
}
# The swaps that can have broken a limit at a pin: those on its net, and
# where there are none, those on the nets into the net's driver, whose input
# slew they change and which the driver passes on.
proc pin_cells {pin} {
    set net [pin_net $pin]
    set names [swapped_on $net]
    if {![llength $names] && $net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend names {*}[swapped_on [$input getNet]] }
            }
        }
    }
    lsort -unique $names
}

proc repair {} {
    set given 0
    for {set round 1} {$round <= $::repair_rounds} {incr round} {
        set groups {}
        set whole [dict create]
        foreach found [violations] {
            lassign $found kind end
            set names [path_cells $kind $end]
            if {![llength $names]} {
                set key [end_key $kind $end]
                # A path end that was under its guard before the stage and has
                # moved by less than the timer's noise with no swapped cell on
                # its data path or its clock paths stands at its new figure.
                set slack [get_property $end slack]
                if {[dict exists $::start_ends $key] && $slack >= [dict get $::start_floor $key]} {
                    say [format "%s path to %s at %.3f ps, %.3f ps before the stage, with no swapped cell on it: left" \
                        $kind [get_full_name [$end pin]] $slack [dict get $::start_first $key]]
                    dict set ::start_ends $key $slack
                    continue
                }
                # One that stood less than the noise above its guard and has
                # crossed it by no more than that is taken as a start figure.
                if {![dict exists $::start_ends $key] && [dict exists $::start_near $key] && \
                        $slack >= [dict get $::start_near $key] - $::start_noise} {
                    say [format "%s path to %s at %.3f ps, %.3f ps before the stage (above its guard), with no swapped cell on it: left" \
                        $kind [get_full_name [$end pin]] $slack [dict get $::start_near $key]]
                    dict set ::start_ends $key $slack
                    dict set ::start_first $key [dict get $::start_near $key]
                    dict set ::start_floor $key [expr {[dict get $::start_near $key] - $::start_noise}]
                    continue
                }
                set before [expr {[dict exists $::start_ends $key] ? "[format %.3f [dict get $::start_ends $key]] ps" : "above its guard"}]
                report_checks -path_delay [expr {$kind eq "hold" ? "min" : "max"}] -to [$end pin] -format full_clock_expanded -digits 3
                error "leakage: $kind path to [get_full_name [$end pin]] at [get_property $end slack] ps (before the stage: $before) with no swapped cell on it"
            }
            # A path that started under its guard gets back every swap that
            # it sees at once: it may lose no slack, and each of them took some.
            if {[dict exists $::start_ends [end_key $kind $end]]} {
                foreach name $names { dict set whole $name 1 }
                continue
            }
            lappend groups $names
        }
        foreach pin [electrical] {
            set names [pin_cells $pin]
            if {![llength $names]} { error "leakage: limit broken at [get_full_name $pin] with no swapped cell on its net or on the nets into its driver" }
            lappend groups $names
        }
        if {![llength $groups] && ![dict size $whole]} { return $given }
        # The swaps of the batch that broke the guard go first; earlier ones
        # only where the failing path sees none of the batch.
        set back [dict create]
        foreach names $groups {
            set recent [lmap name $names { expr {[dict exists $::recent $name] ? $name : [continue]} }]
            if {[llength $recent]} { set names $recent }
            set worst [lindex [lsort -real -index 1 [lmap name $names { list $name [last_ratio $name] }]] 0 0]
            dict set back $worst 1
        }
        foreach name [dict keys $whole] { dict set back $name 1 }
        foreach name [dict keys $back] { give_back $name }
        incr given [dict size $back]
    }
    error "leakage: violations left after $::repair_rounds rounds of giving back"
}

# BATCHES
# Steps are offered in rank order. A step goes in when its cost fits the
# room of its cell at the time of its batch.
proc offer {steps} {
    set taken 0
    set waiting {}
    set count [llength $steps]
    for {set at 0} {$at < $count} {incr at $::batch_size} {
        set batch [lrange $steps $at [expr {$at + $::batch_size - 1}]]
        # Rooms are read for the whole batch before any of it goes in.
        sta::worst_slack_cmd max
        set chosen {}
        foreach step $batch {
            lassign $step ratio name from to saved launch capture
            if {[dict exists $::refused $name]} continue
            set inst [$::block findInst $name]
            if {[vt_of [[$inst getMaster] getName]] ne $from} { lappend waiting $step; continue }
            lassign [room $inst] launch_room capture_room
            if {$launch > $launch_room || $capture > $capture_room} { lappend waiting $step; continue }
            lappend chosen $step
        }
        set ::recent [dict create]
        foreach step $chosen { apply_step $step; dict set ::recent [lindex $step 1] 1 }
        set put [llength $chosen]
        check_liberty [lmap step $batch { $::block findInst [lindex $step 1] }]
        set given [repair]
        incr taken [expr {$put - $given}]
        say [format "batch %d (%d s): %d put in, %d given back, %d standing, worst setup %.2f ps, hold %.2f ps" \
            [expr {$at / $::batch_size + 1}] [expr {[clock seconds] - $::started}] $put $given [dict size $::applied] \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }
    list $taken $waiting
}

if {$phase eq "swap"} {
    sta::worst_slack_cmd max
    record_start
    # The cells of a path that starts under its guard are no candidates, nor
    # those beside it: the drivers of its cells' other inputs (the timer
    # gives a pin the worst slew of its arcs), the other loads of its nets,
    # and the registers on the clock nets of its two ends and, for a port
    # path, of the port budgets' reference.
    set frozen [dict create]
    proc freeze_net {net} {
        if {$net eq "NULL" || $net eq ""} return
        foreach iterm [$net getITerms] { dict set ::frozen [[$iterm getInst] getName] 1 }
    }
    proc freeze_clock {pin} {
        if {[$pin is_top_level_port]} return
        foreach iterm [[sta::sta_to_db_inst [$pin instance]] getITerms] {
            if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] ni {CLK clk}} continue
            freeze_net [$iterm getNet]
        }
    }
    dict for {key slack} $start_ends {
        lassign $key kind end_name
        set delay [expr {$kind eq "hold" ? "min" : "max"}]
        set to [get_pins -quiet $end_name]
        if {$to eq ""} { set to [get_ports -quiet $end_name] }
        if {$to eq ""} { error "leakage: the path end $end_name of the start's figures is not found again" }
        foreach end [find_timing_paths -path_delay $delay -to $to -group_path_count 1 -endpoint_path_count 1] {
            foreach pin [[$end path] pins] {
                if {[sta::is_clock $pin]} continue
                freeze_net [pin_net $pin]
                if {[$pin is_top_level_port]} continue
                foreach iterm [[sta::sta_to_db_inst [$pin instance]] getITerms] {
                    if {[$iterm isInputSignal]} { freeze_net [$iterm getNet] }
                }
            }
            freeze_clock [$end pin]
            freeze_clock [get_property $end startpoint]
            if {[[get_property $end startpoint] is_top_level_port] || [[$end pin] is_top_level_port]} {
                foreach pin $reference_pins { freeze_clock $pin }
            }
        }
    }
    set before [llength $candidates]
    set candidates [lmap inst $candidates { expr {[dict exists $frozen [$inst getName]] ? [continue] : $inst} }]
    say "[expr {$before - [llength $candidates]}] candidates on or beside the paths that start under their guard are kept"

    # RANKING
    # The cost of each swap is measured with every candidate swapped at once
    # (state R, and state L for the SLVT cells): a cell's own delay change, and
    # for a register the change of its clock-to-output plus that of its setup
    # requirement. The slower neighbours make these estimates pessimistic.
    proc swap_all {insts vt} {
        foreach inst $insts { $inst swapMaster [twin [[$inst getMaster] getName] $vt] }
    }
    set original [dict create]
    set sl_cells {}
    foreach inst $candidates {
        dict set original [$inst getName] [[$inst getMaster] getName]
        if {[vt_of [[$inst getMaster] getName]] eq "SL"} { lappend sl_cells $inst }
    }
    sta::worst_slack_cmd max
    set state_now [measure $candidates]
    swap_all $candidates R
    check_liberty $candidates
    sta::worst_slack_cmd max
    set state_r [measure $candidates]
    swap_all $candidates L
    sta::worst_slack_cmd max
    set state_l [measure $sl_cells]
    foreach inst $candidates { $inst swapMaster [$db findMaster [dict get $original [$inst getName]]] }
    sta::worst_slack_cmd max

    proc cost {inst before after} {
        lassign $before leak0 in0 out0 - - d_arr0 d_slack0
        lassign $after leak1 in1 out1 - - d_arr1 d_slack1
        set saved [expr {$leak0 - $leak1}]
        if {[is_register $inst]} {
            set launch [expr {max(0.0, [minus $out1 $out0])}]
            set capture [expr {max(0.0, -([minus $d_slack1 $d_slack0] + [minus $d_arr1 $d_arr0]))}]
        } else {
            set launch [expr {max(0.0, [minus $out1 $in1] - [minus $out0 $in0])}]
            set capture 0.0
        }
        list $saved $launch $capture
    }

    # Steps: {ratio name from to saved launch capture}. An SLVT cell has two, to
    # LVT and from there to RVT; the second stands only after the first.
    set steps {}
    foreach inst $candidates {
        set name [$inst getName]
        set from [dict get $original $name]
        if {[vt_of $from] eq "L"} {
            lappend stages [list $name L R [dict get $state_now $name] [dict get $state_r $name]]
        } else {
            lappend stages [list $name SL L [dict get $state_now $name] [dict get $state_l $name]]
            lappend stages [list $name L R [dict get $state_l $name] [dict get $state_r $name]]
        }
    }
    foreach stage $stages {
        lassign $stage name from to before after
        lassign [cost [$block findInst $name] $before $after] saved launch capture
        if {$saved <= 0} continue
        set ratio [expr {$saved / max(0.5, $launch + $capture)}]
        lappend steps [list $ratio $name $from $to $saved $launch $capture]
    }
    set steps [lsort -real -decreasing -index 0 $steps]
    say [format "start: worst setup %.2f ps, worst hold %.2f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    say "[llength $steps] steps ranked; estimated saving if all stood [format %.1f [tcl::mathop::+ {*}[lmap s $steps {lindex $s 4}]]] nW at SS"


    lassign [offer $steps] taken waiting
    say "first pass: $taken steps stand, [llength $waiting] waited for room"
    # Steps that found no room are offered again in their order while any goes in.
    for {set pass 2} {$pass <= 4 && [llength $waiting]} {incr pass} {
        lassign [offer $waiting] taken waiting
        say "pass $pass: $taken more steps stand, [llength $waiting] still wait"
        if {!$taken} break
    }
} else {
    # The swaps that stand, in the order that they were made.
    set handle [open $::env(SWAPS) r]
    while {[gets $handle line] >= 0} {
        if {[string match #* $line]} continue
        lassign [split $line \t] name class from to ratio saved launch capture
        set step [list $ratio $name [vt_of $from] [vt_of $to] $saved $launch $capture]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "leakage: $name of the table is not in the layout" }
        dict set applied $name [linsert [expr {[dict exists $applied $name] ? [dict get $applied $name] : {}}] 0 $step]
    }
    close $handle
    dict for {name stack} $applied {
        set master [[[$block findInst $name] getMaster] getName]
        if {[vt_of $master] ne [lindex $stack 0 3]} { error "leakage: $name is $master, not as the table has it" }
    }
    say "[dict size $applied] swapped cells read"
    # The start's figures at this corner and mode: every swap is taken back
    # for the reading, then made again.
    dict for {name stack} $applied {
        set inst [$block findInst $name]
        $inst swapMaster [twin [[$inst getMaster] getName] [lindex $stack end 2]]
    }
    sta::worst_slack_cmd max
    record_start
    dict for {name stack} $applied {
        set inst [$block findInst $name]
        $inst swapMaster [twin [[$inst getMaster] getName] [lindex $stack 0 3]]
    }
    sta::worst_slack_cmd max
    set given [repair]
    say [format "%d given back, %d standing" $given [dict size $applied]]
}

# NOTHING ELSE CHANGED
lassign [snapshot] cells_after wires_after
if {[dict size $cells_after] != [dict size $cells_before]} {
    error "leakage: [dict size $cells_before] cells before, [dict size $cells_after] after"
}
dict for {name before} $cells_before {
    if {![dict exists $cells_after $name]} { error "leakage: cell $name removed" }
    if {[dict get $cells_after $name] ne $before} { error "leakage: cell $name changed: $before -> [dict get $cells_after $name]" }
}
if {$wires_after ne $wires_before} { error "leakage: a wire changed" }
check_liberty [$block getInsts]

say [format "worst setup %.2f ps, worst hold %.2f ps, limit violations: slew %d, capacitance %d, fanout %d" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# RESULT
# One line a standing step, in the order made; the first step of a cell
# names its master before the recovery.
set counts [dict create]
set lines {}
dict for {name stack} $applied {
    set inst [$block findInst $name]
    set class [dict get $class_of $name]
    set master [[$inst getMaster] getName]
    set steps [lreverse $stack]
    dict incr counts "$class [lindex $steps 0 2]>[vt_of $master]"
    foreach step $steps {
        lassign $step ratio - from to saved launch capture
        lappend lines [format "%s\t%s\t%s\t%s\t%.6g\t%.4f\t%.2f\t%.2f" $name $class \
            [[twin $master $from] getName] [[twin $master $to] getName] $ratio $saved $launch $capture]
    }
}
set out [open $::env(SWAPS) w]
puts $out "# Generated by flow/leakage_swap.tcl: cell, class, master before and after the step, leakage saved per ps (nW/ps), leakage saved at SS (nW, default activity), launch and capture cost (ps)"
puts $out [join $lines \n]
close $out
dict for {key count} $counts { say "swapped $key: $count" }
write_db $::env(OUT_DB)
say "written $::env(OUT_DB)"
# The netlist without taps, fill and decap, for the equivalence proof.
if {[info exists ::env(NETLIST)]} {
    set physical {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $::env(NETLIST)
    say "written $::env(NETLIST)"
}
