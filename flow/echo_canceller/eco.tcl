# Repair of the routed top on its extracted wires

# Time both modes on the routed wires, each corner at its sign-off extraction
# The repairs before routing see estimated wires, and on the extracted ones scan_en's ends at the partitions, the
# outputs' and SRAM inputs' holds and the slews of a few wires out of the SRAM gap still missed their goals.
source [file join [file dirname [info script]] modes.tcl]
set eco_dir $::env(RESULTS_DIR)/eco
file mkdir $eco_dir
proc read_corner_wires {eco_dir stem} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $eco_dir/$stem.spef
    file mkdir $eco_dir/$stem
    exec python3 $::env(PROJECT_ROOT)/scripts/corner_spef.py --nominal $eco_dir/$stem.spef --out $eco_dir/$stem \
        --corners slow fast
    foreach scene [get_scenes] {
        set corner [expr {[string match *fast [$scene name]] ? "fast" : "slow"}]
        read_spef -corner [$scene name] $eco_dir/$stem/$corner.spef
    }
}
proc report_eco {label} {
    foreach {check scene} {max slow min fast} {
        with_output_to_variable text {report_checks -path_delay $check -scenes $scene -group_path_count 1 -digits 3}
        set slacks [lmap {line value} [regexp -all -inline {(-?[0-9.]+) +slack} $text] {set value}]
        puts "eco.tcl: $label: $check at $scene, worst slack [tcl::mathfunc::min {*}$slacks] ns"
    }
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
    puts "eco.tcl: $label: [regexp -all {VIOLATED} $limits] slew and capacitance violations"
}
read_corner_wires $eco_dir routed
report_eco "routed"

# Hold the outputs 0.05 ns longer in this session
# The session's port budgets count from the register nearest the mean over both corners. report_corner.tcl and the
# sign-off time the fast corner alone, from one nearer its own mean, and there the outputs' holds read up to
# 0.05 ns lower. The session's constraints are not written out.
set_output_delay {*}[at_mean_arrival core_clk] -min -0.05 \
    [get_ports {framer_data[*] framer_index[*] framer_valid scan_out[*]}]
set_output_delay {*}[at_mean_arrival ring_clk] -min -0.05 [get_ports {ring_out_data[*] ring_out_frame}]

# Repair slew, setup and hold with the fill cells out of the way, and route the touched nets again
# The flip-flops keep their sizes and setup repair only sizes, swaps and buffers: a ring-domain flip-flop that grew
# in place was put down again in the SRAM gap, next to scan_en's buffers, and its clock wire detoured round the
# SRAM. A repair buffer that drives from the gap to the band's edge can detour again once routed, so a second pass
# mends what the first one's own wires break. ECO_HOLD_ARGS holds the router's own options.
set_dont_use [get_lib_cells */sg13g2_sdfrbpq_*]
set hold_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : ""}]
foreach pass {1 2} {
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 10
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer"
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_args
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route {*}$::all_args
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    read_corner_wires $eco_dir pass$pass
    report_eco "pass $pass"
}
