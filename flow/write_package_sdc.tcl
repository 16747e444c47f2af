# ----------------------------------------------------------------------------
# write_package_sdc.tcl  Mode constraints with resolved port budgets, one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set corner   $::env(VIEW_CORNER)
set mode_sdc $::env(MODE_SDC)
set mode     [file rootname [file tail $mode_sdc]]
set package  $::env(PACKAGE_SDC)

# ============================================================================
# Routed netlist at one corner
# ============================================================================

set_thread_count $threads
foreach lef $lef_files {
    read_lef $lef
}
foreach liberty [corner_liberty_files $corner] {
    read_liberty $liberty
}
read_verilog $::env(VIEW_NETLIST)
link_design $design
read_spef $::env(VIEW_SPEF)

# ============================================================================
# Mode constraints with the sign-off procedures
# ============================================================================

# at_mean_arrival measures the trees only once told that they stand, as in
# the sign-off timer, and then propagates every clock
set ::clock_tree_built 1
read_sdc $mode_sdc

set setup [format %.6f [worst_slack -max]]
set hold  [format %.6f [worst_slack -min]]
puts "original $mode $corner: setup $setup ns, hold $hold ns"
set channel [open $::env(SLACK_FIGURES) a]
puts $channel [join [list $mode $corner $setup $hold] \t]
close $channel

# ============================================================================
# Port budget references
# ============================================================================

# Each variable that holds at_mean_arrival's words becomes the words
# themselves, with the reference pin spelled out
set channel [open $mode_sdc]
set source_lines [split [string trimright [read $channel]] \n]
close $channel

set edges {}
set means {}
foreach line $source_lines {
    if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        continue
    }
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "at_mean_arrival $clock gave no reference pin ($words): no clock tree measured"
    }
    set pin [get_full_name [lindex $words $at+1]]
    if {[string match "*\}*" $pin] || [string match "*\{*" $pin]} {
        error "reference pin $pin can't be quoted in braces"
    }
    dict set edges $name "-clock $clock -reference_pin \[get_pins {$pin}\]"
    lappend means [format "%s %.3f ns" $clock [mean_clock_arrival $clock]]
    puts "$clock reference: $pin"
}

# ============================================================================
# Plain constraint lines
# ============================================================================

# Port groups held in variables are written out where they are used. A group
# made by concat gives one line for each member, which is the same for the
# -from and -to lists of exceptions that are its only use.
set collections {}
set body {}
set banner_done 0
foreach line $source_lines {
    if {!$banner_done && [regexp {^#\s*-+\s*$|^#\s+\S+\.sdc\s} $line]} {
        continue
    }
    set banner_done 1

    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
        lappend body "# The routed trees. Each clock's reference pin below is the register"
        lappend body "# clock pin nearest its mean insertion delay at this corner"
        lappend body "# ([join $means {, }])."
        lappend body "set_propagated_clock \[all_clocks\]"
        continue
    }
    if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]\s*$} $line]} {
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+(\[(?:get_ports|get_pins|get_clocks|all_inputs|all_outputs)\M[^$]*\])\s*$} \
            $line -> name objects]} {
        dict set collections $name [list $objects]
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[concat((?:\s+\$\w+)+)\s*\]\s*$} $line -> name members]} {
        set group {}
        foreach member [regexp -all -inline {\w+} $members] {
            if {![dict exists $collections $member]} {
                error "$mode_sdc: concat of unknown group \$$member: $line"
            }
            lappend group {*}[dict get $collections $member]
        }
        dict set collections $name $group
        continue
    }
    if {[regexp {^\s*set\s} $line]} {
        error "$mode_sdc: no rule for this variable: $line"
    }
    if {[string index [string trimright $line] end] eq "\\"} {
        error "$mode_sdc: continued lines are not read: $line"
    }
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
        lappend body $line
        continue
    }

    # Inline concat of groups, then single groups
    set expansions {}
    while {[regexp -indices {\[concat((?:\s+\$\w+)+)\s*\]} $line whole members]} {
        set group {}
        foreach member [regexp -all -inline {\w+} [string range $line {*}$members]] {
            if {![dict exists $collections $member]} {
                error "$mode_sdc: concat of unknown group \$$member: $line"
            }
            lappend group {*}[dict get $collections $member]
        }
        set token "@group[expr {[llength $expansions] / 2}]@"
        set line [string replace $line {*}$whole $token]
        lappend expansions $token $group
    }
    foreach {whole name} [regexp -all -inline {\$(\w+)} $line] {
        if {[dict exists $edges $name] && [string first "\{*\}\$$name" $line] >= 0} {
            continue
        }
        if {![dict exists $collections $name]} {
            error "$mode_sdc: unknown variable \$$name: $line"
        }
        lappend expansions "\$$name" [dict get $collections $name]
    }

    set lines [list $line]
    foreach {token group} $expansions {
        if {[llength $group] > 1 && [llength $lines] > 1} {
            error "$mode_sdc: two groups of several members in one line: $line"
        }
        set expanded {}
        foreach text $lines {
            foreach member $group {
                lappend expanded [string map [list $token $member] $text]
            }
        }
        set lines $expanded
    }
    foreach text $lines {
        dict for {name words} $edges {
            set text [string map [list "\{*\}\$$name" $words] $text]
        }
        lappend body $text
    }
}

# ============================================================================
# Package constraints
# ============================================================================

set channel [open $package w]
puts $channel "# Generated by make handoff from $mode_sdc for the $corner corner. Do not edit."
puts $channel "# [string repeat - 76]"
puts $channel [format "# %-26s  %s" [file tail $package] "$mode mode constraints, $corner corner, for integration"]
puts $channel "# [string repeat - 76]"
puts $channel [join $body \n]
close $channel
