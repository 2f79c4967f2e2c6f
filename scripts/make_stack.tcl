#!/usr/bin/env tclsh
# usage: make_stack.tcl KIT_TECH_LEF OUT_LEF

lassign $argv source_lef target_lef
if {$target_lef eq ""} {
    puts stderr "usage: make_stack.tcl KIT_TECH_LEF OUT_LEF"
    exit 2
}

# V9 and Pad sit above M9. A V9 left without vias stops the router's own
# checker, so they go too.
set removed_layers {M8 M9 V7 V8 V9 Pad}

set handle [open $source_lef r]
set lines [split [read $handle] "\n"]
close $handle

# BLOCK SELECTION
# A LAYER, VIA or VIARULE block is dropped when it is one of the removed
# layers or when any of its LAYER statements names one. Every other line is
# copied unchanged, so the kit's rules for M1 to M7 stay exactly as shipped.
set kept {}
set block {}
set block_end ""
set dropped {}
foreach line $lines {
    if {$block_end eq ""} {
        if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)(\s.*)?$} $line -> kind name]} {
            set block [list $line]
            set block_name $name
            set block_kind $kind
            set block_end $name
            continue
        }
        lappend kept $line
        continue
    }

    lappend block $line
    if {![regexp "^\\s*END\\s+[string map {. \\.} $block_end]\\s*$" $line]} {
        continue
    }

    set drop [expr {$block_kind eq "LAYER" && $block_name in $removed_layers}]
    foreach body_line $block {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $body_line -> used] && $used in $removed_layers} {
            set drop 1
        }
    }
    if {$drop} {
        lappend dropped "$block_kind $block_name"
    } else {
        lappend kept {*}$block
    }
    set block_end ""
}
if {$block_end ne ""} {
    puts stderr "make_stack: block $block_end has no END"
    exit 1
}

# SANITY CHECKS
foreach layer $removed_layers {
    if {"LAYER $layer" ni $dropped} {
        puts stderr "make_stack: the kit LEF has no layer $layer"
        exit 1
    }
}
foreach line $kept {
    foreach layer $removed_layers {
        if {[regexp "\\m$layer\\M\\s*;" $line] && [regexp {^\s*LAYER} $line]} {
            puts stderr "make_stack: $layer is still referenced: $line"
            exit 1
        }
    }
}

file mkdir [file dirname $target_lef]
set handle [open $target_lef.tmp w]
puts -nonewline $handle [join $kept "\n"]
close $handle
file rename -force $target_lef.tmp $target_lef

puts "make_stack: removed [join $dropped {, }]"
