# Synthesis with gatesyn

# Options: -design JSON -sdc FILE -kit FOLDER -out FOLDER, and any number of -blackbox MODULE, -lib FILE
set options [dict create -threads 4 -blackbox {} -lib {}]
foreach {key value} $argv {
    switch -- $key {
        -design - -sdc - -kit - -out - -threads { dict set options $key $value }
        -blackbox - -lib { dict lappend options $key $value }
        default { error "synth.tcl: unknown option $key" }
    }
}
foreach key {-design -sdc -kit -out} {
    if {![dict exists $options $key]} { error "synth.tcl: $key is required" }
}
set out [dict get $options -out]
set kit [dict get $options -kit]
file mkdir $out

# Top and files of the design JSON, its top-level keys only
proc design_entry {path wanted} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set depth 0
    set key ""
    set previous ""
    set inside 0
    set found {}
    foreach token [regexp -all -inline {"(?:[^"\\]|\\.)*"|[\[\]{}:,]} $text] {
        switch -- $token {
            "\{" - "\[" {
                if {$depth == 1 && $key eq $wanted} { set inside 1 }
                incr depth
            }
            "\}" - "\]" {
                incr depth -1
                if {$depth == 1} { set inside 0 }
            }
            ":" { if {$depth == 1} { set key [string range $previous 1 end-1] } }
            "," { if {$depth == 1} { set key "" } }
            default {
                if {$inside && $depth == 2} { lappend found [string range $token 1 end-1] }
                if {$depth == 1 && $key eq $wanted && $previous eq ":"} { return [string range $token 1 end-1] }
            }
        }
        set previous $token
    }
    return $found
}
set design [dict get $options -design]
set top [design_entry $design top]
set files [design_entry $design files]
if {$top eq "" || ![llength $files]} { error "synth.tcl: $design names no top or no files" }
puts "synth: $top from [llength $files] files"

set_thread_count [dict get $options -threads]

# Slow corner views, macros last
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty [lsort [glob $kit/lib/RM_IHPSG13_*_slow_1p08V_125C.lib]]
foreach lib [dict get $options -lib] { read_liberty $lib }
read_lef -tech $kit/lef/sg13g2_tech.lef
read_lef -library $kit/lef/sg13g2_stdcell.lef

# Keep scan flops for the scan step, and the cells that the layout keeps for itself
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}

# Keep every register of the RTL under its name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set blackboxes [dict get $options -blackbox]
set read [list read_rtl -top $top -include rtl]
foreach module $blackboxes { lappend read -blackbox $module }
{*}$read {*}$files
link_design

# Keep the instantiated clock gate and clock mux cells as written
set clock_cells {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [string match {sg13g2_slgcp_*} [get_name $master]]} { lappend clock_cells $cell }
    if {$master ne "" && [string match {sg13g2_mux2_*} [get_name $master]]} { lappend clock_cells $cell }
}
puts "synth: [llength $clock_cells] instantiated clock gates and clock muxes kept"
if {[llength $clock_cells]} { set_dont_touch $clock_cells }

# Read the constraints
read_sdc -read_dir /opt/signoff -read_dir [file dirname [dict get $options -sdc]] [dict get $options -sdc]

# Synthesize
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.txt

# Count cells, without buffers and ties, and registers
set counts [dict create cells 0 buffers 0 ties 0 registers 0 macros 0]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {$master in $blackboxes} {
        dict incr counts macros
        continue
    }
    switch -glob -- $master {
        sg13g2_buf_* { dict incr counts buffers }
        sg13g2_tie* { dict incr counts ties }
        sg13g2_df* - sg13g2_sdf* - sg13g2_dlh* - sg13g2_dll* { dict incr counts registers }
        RM_IHPSG13_* { dict incr counts macros }
    }
}
set channel [open $out/summary.txt w]
puts $channel "cells [dict get $counts cells]"
puts $channel "logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]"
puts $channel "buffers [dict get $counts buffers]"
puts $channel "ties [dict get $counts ties]"
puts $channel "registers [dict get $counts registers]"
puts $channel "macros [dict get $counts macros]"
close $channel
puts "synth: [dict get $counts cells] cells, [dict get $counts registers] registers, [dict get $counts buffers] buffers"
puts "synth: wrote $out/$top.v"
