# Gate synthesis of one level

set level $env(SYNTH_LEVEL)
set out $env(SYNTH_OUT)
file mkdir $out
puts "synthesis: $level into $out"

# Slow-corner cells in three flavours, the SRAM macro last
foreach library $env(SYNTH_LIBS) {
    read_liberty $library
}

# Timing view of the hardened slice, once the layout has written one
if {$env(SYNTH_SLICE_LIB) ne ""} {
    read_liberty $env(SYNTH_SLICE_LIB)
}

# Wires of the kit
set kit $env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/lef/fakeram7_64x256.lef
flow_source $kit/setRC.tcl

# Bar the cells that the kit's own flow keeps out of layout, and every flop without a scan twin.
# The scan flops themselves go in during layout.
set_dont_use {SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers as written, with their own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates on register banks with a common enable
set_clock_gating -cells ICGx3_ASAP7_75t_L -min_bits 8 -max_bits 64

# Sources, with the slice as a black box at the top
read_rtl -top $level {*}$env(SYNTH_RTL)
if {$level eq "hdrcache" && $env(SYNTH_SLICE_LIB) eq ""} {
    read_rtl -blackbox hdr_slice
}

set_thread_count $env(SYNTH_THREADS)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Build
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/synth.v
write_hints $out/hints
write_reference -findings $out/reference.found $out/reference.v
write_register_record $out/registers.tsv

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types -max_slew -max_capacitance > $out/electrical.txt
report_self_check > $out/self_check.txt

# Count cells by kind and flavour
set counts [dict create cells 0 logic 0 flops 0 clock_gates 0 buffers 0 ties 0 macros 0 slvt 0 lvt 0 rvt 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    dict incr counts cells
    switch -glob -- $name {
        DFF* { dict incr counts flops }
        ICG* { dict incr counts clock_gates }
        BUF* - HB* { dict incr counts buffers }
        TIE* { dict incr counts ties }
        fakeram* - hdr_slice { dict incr counts macros }
    }
    switch -glob -- $name {
        *_ASAP7_75t_SL { dict incr counts slvt }
        *_ASAP7_75t_L { dict incr counts lvt }
        *_ASAP7_75t_R { dict incr counts rvt }
    }
}
dict set counts logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts macros]}]
set library_cells [expr {[dict get $counts slvt] + [dict get $counts lvt] + [dict get $counts rvt]}]
dict set counts slvt_percent [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, $library_cells)}]]
dict set counts worst_slack_ps [format %.1f [worst_slack -max]]
set summary [open $out/summary.txt w]
dict for {key value} $counts {
    puts $summary "$key $value"
    puts "synthesis: $key $value"
}
close $summary
