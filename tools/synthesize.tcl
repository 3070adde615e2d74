# Gate synthesis

# Read the words of the command line
set options {-top "" -sdc "" -out "" -threads 1 -parameter {} -blackbox {} -lib {} -lef {} -dont_use {}}
set files {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    if {$word in {-lib -lef -parameter -blackbox -dont_use}} {
        set argv [lassign $argv value]
        dict lappend options $word $value
    } elseif {[dict exists $options $word]} {
        set argv [lassign $argv value]
        dict set options $word $value
    } else {
        lappend files $word
    }
}
foreach name {-top -sdc -out} {
    if {[dict get $options $name] eq ""} { error "synthesize.tcl: $name is missing" }
}
if {![llength $files]} { error "synthesize.tcl: no RTL files given" }
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out
puts "synthesize.tcl: $top from [llength $files] files into $out"

set_thread_count [dict get $options -threads]

# Read the slow libraries, cells first, SRAMs last
read_liberty {*}[dict get $options -lib]
read_lef {*}[dict get $options -lef]

# Bar cells that the layout adds or that synthesis must not choose
# Scan flip-flops come in by the swap after the floorplan, delay cells by hold repair, and the lockup latch by
# the chain stitching. Clock gates stay where the RTL instantiates them and are not inferred.
set_dont_use -quiet [list sg13g2_IOPad* sg13g2_sdf* sg13g2_slgcp_* sg13g2_lgcp_* sg13g2_sighold \
    sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp \
    sg13g2_fill_* sg13g2_decap_* {*}[dict get $options -dont_use]]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL under its name and polarity, so that the layout can be proved against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set read_options [list -top $top]
foreach parameter [dict get $options -parameter] { lappend read_options -parameter $parameter }
foreach module [dict get $options -blackbox] { lappend read_options -blackbox $module }
read_rtl {*}$read_options {*}$files
link_design $top

# Keep the instantiated clock gates, also those that the constraints hold open
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_slgcp_*"]
puts "synthesize.tcl: [llength $gates] clock gates kept"
if {[llength $gates]} { set_dont_touch $gates }

# Read the constraints
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Build the netlist
synthesize -stages $out/stages -removed $out/removed.tsv
report_results > $out/results.txt
report_results
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
write_register_record -flat $out/registers.tsv

# Write the netlist and the reference for the equivalence check
# The netlist takes a name of its own, because the layout starts from $top.v, which the spare cells' step writes
# from it.
write_netlist $out/${top}_synthesized.v
write_reference -findings $out/reference_findings.txt $out/reference.v
puts "synthesize.tcl: wrote $out/${top}_synthesized.v and $out/reference.v"
