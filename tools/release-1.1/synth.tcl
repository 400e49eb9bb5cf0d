# gatesyn tools/synth.tcl, with TOP, OUT, RTL_FILES, INCLUDE_DIRS, BLACKBOXES, RESETS, SDC,
# LIB_FILES, DONT_USE_CELLS and THREADS set by tools/tools.mk

set top $::env(TOP)
set out $::env(OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# libraries
# the standard cells go first, because the first file sets the units (ps, fF); macros last
read_liberty {*}$::env(LIB_FILES)
set_dont_use $::env(DONT_USE_CELLS)

# registers
# every register keeps its name and stores the value of the source, so that equivalence checking
# and the sign-off rtl check can pair registers by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set_reset_inputs $::env(RESETS)
foreach dir $::env(INCLUDE_DIRS) {
    read_rtl -include $dir
}
foreach module $::env(BLACKBOXES) {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(RTL_FILES)

# constraints
read_sdc -read_dir /opt/signoff $::env(SDC)

# clock gates
# The partition's register enables get clock gates in place of their recirculating
# multiplexers, where synthesis finds that they pay. The x1 gate is barred by the kit update,
# and the layout ties each new gate's test enable to the scan enable. The top keeps its
# enables, since its clock plan balances each branch by hand.
if {$top eq "me_part"} {
    set_clock_gating -cells ICGx2_ASAP7_75t_R
}

# build
# paths between registers are built 5% longer than the constraints' derate, as room for what
# placement and repair lose; at eight columns it cost 0.6% of cell area
set_layout_estimate -figures {derate 0.05}
synthesize -stages $out/stages

# results
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_self_check > $out/self_check.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
report_memories > $out/memories.txt

# cell counts
# standard cells by Vt, the suffix of the cell name; macros and black boxes apart
set counts [dict create cells 0 flops 0 latches 0 clock_gates 0 macros 0 R 0 L 0 SL 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    dict incr counts $vt
    switch -regexp -- $master {
        {^(DFF|SDF)} { dict incr counts flops }
        {^(DHL|DLL)} { dict incr counts latches }
        {^ICG} { dict incr counts clock_gates }
    }
}
set stats [open $out/stats.txt w]
puts $stats "level $top"
foreach key {cells flops latches clock_gates macros} {
    puts $stats "$key [dict get $counts $key]"
}
foreach {vt name} {R RVT L LVT SL SLVT} {
    set share [expr {[dict get $counts cells] ? 100.0 * [dict get $counts $vt] / [dict get $counts cells] : 0}]
    puts $stats [format "%s %d %.1f%%" $name [dict get $counts $vt] $share]
}
close $stats
