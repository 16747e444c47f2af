# ----------------------------------------------------------------------------
# scan_swap.tcl  Replace every flop by its scan twin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] stages.tcl]

open_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]
set shift_net [[$block findBTerm scan_en] getNet]
set test_net  [[$block findBTerm test_mode] getNet]

foreach {plain scan} $scan_twins {
    set twin($plain) [$db findMaster $scan]
}
foreach {plain scan} $sram_capture_twins {
    set capture_twin($plain) [$db findMaster $scan]
}

# A flop that captures an SRAM output pin and has no reset (its reset pin on
# a tie-high cell) can take a twin of less setup time, with its set pin on
# the same tie
proc capture_twin_of {inst} {
    global capture_twin
    set master [[$inst getMaster] getName]
    if {![info exists capture_twin($master)]} {
        return ""
    }
    set data [[$inst findITerm D] getNet]
    set reset [[$inst findITerm RESET_B] getNet]
    if {$data eq "NULL" || $reset eq "NULL"} {
        return ""
    }
    set from_sram 0
    foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]
            && [string match A_DOUT* [[$iterm getMTerm] getName]]} {
            set from_sram 1
        }
    }
    set tied 0
    foreach iterm [$reset getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tiehi* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {$from_sram && $tied} {
        return $capture_twin($master)
    }
    return ""
}

# ============================================================================
# Flops
# ============================================================================

# The masters differ in pin count, so each flop is made anew under its own
# name with its pins on the same nets, before any cell is placed. The scan
# data pins stay open until the chains are stitched by location.
set swapped 0
set captures 0
set area_before 0
set area_after  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists twin([$master getName])]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[set net [$iterm getNet]] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    set scan_master [capture_twin_of $inst]
    if {$scan_master ne ""} {
        lappend pins SET_B [[$inst findITerm RESET_B] getNet]
        incr captures
    } else {
        set scan_master $twin([$master getName])
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $shift_net
    set area_before [expr {$area_before + [$master getWidth] * [$master getHeight]}]
    set area_after  [expr {$area_after + [$scan_master getWidth] * [$scan_master getHeight]}]
    incr swapped
}

# ============================================================================
# Clock gates
# ============================================================================

# A gate whose test enable is open or tied off goes to test_mode, or it
# could stop its clock during shift
set retied 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} continue
    set net [$enable getNet]
    if {$net eq $test_net} continue
    if {$net eq "NULL"} {
        $enable connect $test_net
        incr retied
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        $enable disconnect
        $enable connect $test_net
        incr retied
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
}

# ============================================================================
# Record
# ============================================================================

set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set record [open $report_dir/scan_swap.rpt w]
puts $record [format "%-28s %d" "flops swapped" $swapped]
puts $record [format "%-28s %d" "SRAM capture flops" $captures]
puts $record [format "%-28s %.1f" "flop area before (um2)" [expr {$area_before / $dbu2}]]
puts $record [format "%-28s %.1f" "flop area after (um2)" [expr {$area_after / $dbu2}]]
puts $record [format "%-28s %d" "clock gates tied to test" $retied]
close $record

report_design_area

save_stage scan_swap
