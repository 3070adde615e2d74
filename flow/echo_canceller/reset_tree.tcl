# Core reset tree

# Build the core reset root's fan-out as a placed tree of buffers, and keep it through every repair
# Left to the repairs, the root's 2,600 loads got about 445 fan-out buffers in placement and then chains of setup
# repair buffers up to ten deep, which had set the top's worst path in release 1.1. The tree clusters the
# loads by place into groups of at most eight, puts a buffer at the centre of each group, and clusters those
# buffers again until eight or fewer are left, which a buffer beside the root drives. Every load then sits the
# same number of buffers from the root.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set fanout 8

# Driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Find the root net up from a partition's reset pin, past the buffers that timing-driven placement has put in
set root_net [[[$block findInst u_partition0] findITerm core_rst_n] getNet]
set root_driver [net_driver $root_net]
while {$root_driver ne "NULL" && [string match sg13g2_buf_* [[$root_driver getMaster] getName]]} {
    set root_net [[$root_driver findITerm A] getNet]
    set root_driver [net_driver $root_net]
}

# Check that the core reset synchronizer's bypass drives it
if {$root_driver eq "NULL" || ![string match sg13g2_mux2_* [[$root_driver getMaster] getName]]} {
    error "reset_tree.tcl: the partitions' core_rst_n does not come from the core reset synchronizer's bypass"
}
set stage_net [[$root_driver findITerm A0] getNet]
if {$stage_net eq "NULL" || ![string match {*u_core_reset.stage_last*} [string map {\\ {}} [$stage_net getName]]]} {
    error "reset_tree.tcl: the bypass [$root_driver getName] does not select u_core_reset.stage_last"
}

# Take out the placement's buffers and inverter pairs below a root, joining their loads to it
proc strip_buffers {block net root_net {kept {}} {inverted 0}} {
    set removed 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {$inst ni $kept && ([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])} {
            set output [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
            incr removed [strip_buffers $block $output $root_net $kept \
                [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        } elseif {$inverted} {
            error "strip_buffers: [$inst getName] takes [$root_net getName] inverted"
        } elseif {$net ne $root_net} {
            $iterm disconnect
            $iterm connect $root_net
        }
    }
    return $removed
}
set stripped [strip_buffers $block $root_net $root_net]
foreach index {0 1 2 3} {
    if {[[[$block findInst u_partition$index] findITerm core_rst_n] getNet] ne $root_net} {
        error "reset_tree.tcl: u_partition$index/core_rst_n is not on the core reset root"
    }
}
puts "reset_tree.tcl: took $stripped placement buffers off the core reset root"

# Centre of a pin, in database units
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split nodes {x y iterm} by place into groups of at most size, cutting the wider side each time
proc split_nodes {nodes size} {
    set count [llength $nodes]
    if {$count <= $size} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 0}]
    set ys [lmap node $nodes {lindex $node 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $nodes]
    set groups [expr {($count + $size - 1) / $size}]
    set first_groups [expr {($groups + 1) / 2}]
    set first [expr {min($count - 1, max(1, round(double($count) * $first_groups / $groups)))}]
    concat [split_nodes [lrange $sorted 0 $first-1] $size] [split_nodes [lrange $sorted $first end] $size]
}

# Pick the buffer for a group from the spread of its loads
# A buffer at the centre drives a wire about twice the group's half perimeter.
proc tree_buffer {nodes units} {
    set xs [lmap node $nodes {lindex $node 0}]
    set ys [lmap node $nodes {lindex $node 1}]
    set spread [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
    expr {$spread < 250 ? "sg13g2_buf_4" : ($spread < 700 ? "sg13g2_buf_8" : "sg13g2_buf_16")}
}

# Put a buffer at a point, move the loads onto its output and join its input to the root net
proc drive_loads {block db name master_name x y loads root_net group} {
    set master [$db findMaster $master_name]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $root_net
    if {$group ne "NULL"} {
        $group addInst $buffer
    }
    lappend ::tree_buffers $buffer
    return [list $x $y [$buffer findITerm A]]
}

# Gather the loads, each fence's loads apart, so that a leaf buffer can join its loads' fence
set loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set group [[$iterm getInst] getGroup]
    dict lappend loads [expr {$group eq "NULL" ? "NULL" : [$group getName]}] [list {*}[pin_centre $iterm] $iterm]
}
set load_count [llength [concat {*}[dict values $loads]]]

# Cluster the loads into leaf groups, then the buffers of each level, until the root drive is left
set ::tree_buffers {}
set level 0
set nodes {}
dict for {group_name members} $loads {
    set group [expr {$group_name eq "NULL" ? "NULL" : [$block findGroup $group_name]}]
    foreach members [split_nodes $members $fanout] {
        set x [expr {round([tcl::mathop::+ {*}[lmap node $members {lindex $node 0}]] / double([llength $members]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap node $members {lindex $node 1}]] / double([llength $members]))}]
        lappend nodes [drive_loads $block $db reset_tree_0_[llength $nodes] [tree_buffer $members $units] $x $y \
            [lmap node $members {lindex $node 2}] $root_net $group]
    }
}
puts "reset_tree.tcl: level 0: $load_count loads under [llength $nodes] buffers"
while {[llength $nodes] > $fanout} {
    incr level
    set parents {}
    foreach members [split_nodes $nodes $fanout] {
        set x [expr {round([tcl::mathop::+ {*}[lmap node $members {lindex $node 0}]] / double([llength $members]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap node $members {lindex $node 1}]] / double([llength $members]))}]
        lappend parents [drive_loads $block $db reset_tree_${level}_[llength $parents] [tree_buffer $members $units] \
            $x $y [lmap node $members {lindex $node 2}] $root_net NULL]
    }
    puts "reset_tree.tcl: level $level: [llength $nodes] buffers under [llength $parents]"
    set nodes $parents
}

# Drive the top level from a buffer beside the bypass
# The bypass is a small multiplexer, and the top level's wires cross the band.
set root_place [$root_driver getLocation]
incr level
drive_loads $block $db reset_tree_root sg13g2_buf_16 [lindex $root_place 0] [lindex $root_place 1] \
    [lmap node $nodes {lindex $node 2}] $root_net NULL

# Keep the tree's buffers and nets through every repair
$root_net setDoNotTouch 1
foreach buffer $::tree_buffers {
    [[$buffer findITerm X] getNet] setDoNotTouch 1
    $buffer setDoNotTouch 1
}
puts [format "reset_tree.tcl: root %s at %.1f %.1f drives %d buffers; %d buffers, %d levels below the root buffer" \
    [$root_driver getName] {*}[lmap value $root_place {expr {double($value) / $units}}] [llength $nodes] \
    [llength $::tree_buffers] $level]
