# Long-life constraints

# Set the derates by mode
# Each entry reads cell late, cell early, net late and net early. The aged late cell derate takes the 5% aging on top
# of the 5% OCV as a product (1.05 x 1.05), not as a sum.
set long_life_derates {
    func       {1.1025 0.95 1.05 0.95}
    func_fresh {1.05   0.95 1.05 0.95}
    shift      {1.1025 0.95 1.05 0.95}
}

# Set transition limits in ns
set long_life_data_transition 1.2
set long_life_clock_transition 0.6

# Name the clock trunk rule
set long_life_trunk_rule CLOCK_TRUNK
set long_life_trunk_layers {Metal4 Metal5}
set long_life_trunk_factor 2

# List the kit views under libs.ref
set long_life_liberty_views {
    sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
}
set long_life_technology_view sg13g2_stdcell/lef/sg13g2_tech.lef
set long_life_plain_views {
    sg13g2_stdcell/lef/sg13g2_stdcell.lef
    sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
}

# Apply the mode from an SDC
# An SDC that sets long_life_mode and sources this file returns here, before the command line part below.
if {[info exists long_life_mode]} {
    if {![dict exists $long_life_derates $long_life_mode]} {
        error "long_life.tcl: unknown mode '$long_life_mode', expected one of [dict keys $long_life_derates]"
    }
    lassign [dict get $long_life_derates $long_life_mode] cell_late cell_early net_late net_early
    set_timing_derate -late -cell_delay $cell_late
    set_timing_derate -early -cell_delay $cell_early
    set_timing_derate -late -net_delay $net_late
    set_timing_derate -early -net_delay $net_early

    set_max_transition $long_life_data_transition [current_design]
    set_max_transition -clock_path $long_life_clock_transition [all_clocks]
    return
}

# Parse the Liberty groups
# Each group becomes a dict of its kind, name, parent, clock flag and the line of its own max_transition. The
# library's default_max_transition is returned beside them.
proc liberty_groups {lines} {
    set groups {}
    set stack {}
    set comment 0
    set default {}
    set number 0
    foreach line $lines {
        set text ""
        set rest $line
        while {$rest ne ""} {
            if {$comment} {
                set end [string first "*/" $rest]
                if {$end < 0} { set rest "" } else { set rest [string range $rest $end+2 end]; set comment 0 }
            } else {
                set start [string first "/*" $rest]
                if {$start < 0} { append text $rest; set rest "" } else {
                    append text [string range $rest 0 $start-1]
                    set rest [string range $rest $start+2 end]
                    set comment 1
                }
            }
        }
        regsub -all {"[^"]*"} $text {""} bare

        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $text -> kind name]} {
            lappend groups [dict create kind $kind name $name parent [lindex $stack end] start $number clock 0 line {}]
            lappend stack [expr {[llength $groups] - 1}]
            set bare [string range $bare [string first "\{" $bare]+1 end]
        } elseif {[llength $stack]} {
            set group [lindex $stack end]
            if {[regexp {^\s*clock\s*:\s*"?true"?\s*;} $text]} {
                lset groups $group [dict replace [lindex $groups $group] clock 1]
            }
            if {[regexp {^\s*max_transition\s*:\s*"?([-0-9.eE+]+)"?\s*;} $text -> value]} {
                lset groups $group [dict replace [lindex $groups $group] line $number value $value]
            }
            if {[regexp {^\s*default_max_transition\s*:\s*"?([-0-9.eE+]+)"?\s*;} $text -> value]} {
                set default [list $number $value]
            }
        }

        set closing [regexp -all {\}} $bare]
        set stack [lrange $stack 0 end-$closing]
        incr number
    }
    if {[llength $stack]} { error "unbalanced braces" }
    return [list $groups $default]
}

# Find a group's limit
proc liberty_effective {groups default index} {
    while {$index ne ""} {
        set group [lindex $groups $index]
        if {[dict get $group line] ne ""} { return [dict get $group value] }
        set index [dict get $group parent]
    }
    return [lindex $default 1]
}

proc view_name {path} {
    file tail [regsub {\.part$} $path {}]
}

proc liberty_limit {group} {
    expr {[dict get $group clock] ? $::long_life_clock_transition : $::long_life_data_transition}
}

proc liberty_pin_path {groups index} {
    set path {}
    while {$index ne ""} {
        set group [lindex $groups $index]
        set path [linsert $path 0 [dict get $group name]]
        set index [dict get $group parent]
    }
    join $path /
}

proc tighten_liberty {source target} {
    set channel [open $source]
    set lines [split [read $channel] "\n"]
    close $channel
    lassign [liberty_groups $lines] groups default
    if {$default eq ""} { error "$source: no default_max_transition" }

    # Tighten looser limits
    set inserts {}
    set changed 0
    set index -1
    foreach group $groups {
        incr index
        if {[dict get $group kind] ni {pin bus}} continue
        set limit [liberty_limit $group]
        if {[dict get $group line] ne ""} {
            if {[dict get $group value] > $limit} {
                set number [dict get $group line]
                lset lines $number [regsub {(max_transition\s*:\s*"?)[-0-9.eE+]+} [lindex $lines $number] "\\1$limit"]
                incr changed
            }
        } elseif {[dict get $group clock] && [liberty_effective $groups $default $index] > $limit} {
            dict set inserts [dict get $group start] $limit
        }
    }
    lassign $default number value
    if {$value > $::long_life_data_transition} {
        lset lines $number [regsub {(default_max_transition\s*:\s*"?)[-0-9.eE+]+} [lindex $lines $number] "\\1$::long_life_data_transition"]
        incr changed
    }

    # Add limits to inheriting clock pins
    foreach number [lsort -integer -decreasing [dict keys $inserts]] {
        set lines [linsert $lines $number+1 "      max_transition : [dict get $inserts $number] ;"]
        incr changed
    }

    set channel [open $target w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
    puts "long_life: [view_name $target]: $changed max_transition values tightened"
}

# Check a Liberty copy
# No pin of the copy may be looser than in the kit or than its limit.
proc check_liberty {source target} {
    foreach file [list $source $target] {
        set channel [open $file]
        lassign [liberty_groups [split [read $channel] "\n"]] groups default
        close $channel
        set found {}
        set index 0
        foreach group $groups {
            if {[dict get $group kind] in {pin bus}} {
                dict set found [liberty_pin_path $groups $index] \
                    [list [liberty_effective $groups $default $index] [liberty_limit $group]]
            }
            incr index
        }
        lappend views $found
    }
    lassign $views kit copy
    if {[lsort [dict keys $kit]] ne [lsort [dict keys $copy]]} {
        error "[view_name $target]: the pins differ from the kit's"
    }
    set faults 0
    dict for {pin values} $copy {
        lassign $values value limit
        set original [lindex [dict get $kit $pin] 0]
        if {$value > $original} {
            puts "long_life: [view_name $target]: $pin max_transition $value is looser than the kit's $original"
            incr faults
        }
        if {$value > $limit} {
            puts "long_life: [view_name $target]: $pin max_transition $value is above the limit $limit"
            incr faults
        }
    }
    if {$faults} { error "[view_name $target]: $faults max_transition values looser than allowed" }
    puts "long_life: [view_name $target]: [dict size $copy] pins checked"
}

# Read a layer's width and spacing
proc lef_layer {text layer} {
    if {![regexp "\nLAYER $layer\\s*\n(.*?)\nEND $layer\\s*\n" $text -> body]} { error "no layer $layer" }
    if {![regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} "\n$body" -> width]} { error "$layer: no WIDTH" }
    set rows {}
    if {[regexp {SPACINGTABLE\s+PARALLELRUNLENGTH[^\n]*\n(.*?);} $body -> table]} {
        foreach {- above values} [regexp -all -inline {WIDTH\s+([0-9.]+)\s+([0-9. ]+)} $table] {
            lappend rows [list $above [string trim $values]]
        }
    } elseif {[regexp {\n\s*SPACING\s+([0-9.]+)\s*;} "\n$body" -> spacing]} {
        lappend rows [list 0 $spacing]
    }
    if {![llength $rows]} { error "$layer: no spacing rule" }
    return [list $width $rows]
}

proc lef_spacing_at {rows width} {
    set needed 0
    foreach row $rows {
        lassign $row above values
        if {$width >= $above} { set needed [tcl::mathfunc::max {*}$values] }
    }
    return $needed
}

proc trunk_rule {text} {
    set rule "NONDEFAULTRULE $::long_life_trunk_rule\n"
    foreach layer $::long_life_trunk_layers {
        lassign [lef_layer $text $layer] width rows
        set spacing [lindex $rows 0 1 0]
        set trunk_width [format %.3f [expr {$::long_life_trunk_factor * $width}]]
        set trunk_spacing [format %.3f [expr {$::long_life_trunk_factor * $spacing}]]
        set needed [lef_spacing_at $rows $trunk_width]
        if {$trunk_width < $width || $trunk_spacing < $needed} {
            error "$layer: trunk rule $trunk_width/$trunk_spacing is looser than the kit's $width/$needed"
        }
        append rule "  LAYER $layer\n    WIDTH $trunk_width ;\n    SPACING $trunk_spacing ;\n  END $layer\n"
    }
    append rule "END $::long_life_trunk_rule\n\n"
}

proc add_trunk_rule {source target} {
    set channel [open $source]
    set text [read $channel]
    close $channel
    if {[regexp "\nNONDEFAULTRULE $::long_life_trunk_rule\\s" $text]} { error "$source already has $::long_life_trunk_rule" }

    # Insert after layers, before sites
    set at [string length $text]
    foreach keyword {"\nSITE " "\nMACRO " "\nEND LIBRARY"} {
        set found [string first $keyword $text]
        if {$found >= 0 && $found < $at} { set at $found }
    }
    set text "[string range $text 0 $at][trunk_rule $text][string range $text $at+1 end]"

    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
    puts "long_life: [view_name $target]: $::long_life_trunk_rule on $::long_life_trunk_layers"
}

# Check a LEF copy
# The copy must equal the kit's file but for the trunk rule, whose widths and spacings keep to the kit's rules.
proc check_lef {source target} {
    set channel [open $source]
    set kit [read $channel]
    close $channel
    set channel [open $target]
    set copy [read $channel]
    close $channel
    set pattern "NONDEFAULTRULE $::long_life_trunk_rule\n.*?\nEND $::long_life_trunk_rule\n\n"
    if {![regexp $pattern $copy rule]} { error "[view_name $target]: no $::long_life_trunk_rule" }
    if {[regsub $pattern $copy {}] ne $kit} { error "[view_name $target]: differs from the kit's beyond the trunk rule" }
    foreach {- layer width spacing} [regexp -all -inline {LAYER (\S+)\s+WIDTH ([0-9.]+) ;\s+SPACING ([0-9.]+) ;} $rule] {
        lassign [lef_layer $kit $layer] least rows
        set needed [lef_spacing_at $rows $width]
        if {$width < $least || $spacing < $needed} {
            error "[view_name $target]: $layer trunk $width/$spacing is looser than the kit's $least/$needed"
        }
        if {$width < $::long_life_trunk_factor * $least} {
            error "[view_name $target]: $layer trunk width $width is under $::long_life_trunk_factor times $least"
        }
    }
    puts "long_life: [view_name $target]: checked"
}

# Build the kit copy
proc build_views {kit folder} {
    file mkdir $folder/lib $folder/lef
    foreach view $::long_life_liberty_views {
        set target [file join $folder lib [file tail $view]]
        tighten_liberty [file join $kit $view] $target.part
        check_liberty [file join $kit $view] $target.part
        file rename -force $target.part $target
    }

    set view $::long_life_technology_view
    set target [file join $folder lef [file tail $view]]
    add_trunk_rule [file join $kit $view] $target.part
    check_lef [file join $kit $view] $target.part
    file rename -force $target.part $target

    # Copy the plain abstracts
    foreach view $::long_life_plain_views {
        file copy -force [file join $kit $view] [file join $folder lef [file tail $view]]
        puts "long_life: [file tail $view]: copied"
    }
}

# List the kit inputs
if {[lindex $argv 0] eq "inputs" && [llength $argv] == 2} {
    foreach view [concat $long_life_liberty_views [list $long_life_technology_view] $long_life_plain_views] {
        puts [file join [lindex $argv 1] $view]
    }
    exit 0
}

# Run the command
if {[lindex $argv 0] eq "check" && [llength $argv] == 3} {
    lassign $argv - source target
    set command [expr {[file extension $source] eq ".lef" ? "check_lef" : "check_liberty"}]
} elseif {[llength $argv] == 2} {
    lassign $argv source target
    set command build_views
} else {
    puts stderr "usage: tclsh long_life.tcl KIT_ROOT FOLDER | check KIT_FILE COPY | inputs KIT_ROOT"
    exit 2
}
if {[catch {$command $source $target} message]} {
    puts stderr "long_life: $message"
    exit 1
}
