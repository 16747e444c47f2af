# ----------------------------------------------------------------------------
# stages.tcl  Opening and saving the flow's stage databases
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
source $::env(FLOW_HOOKS)

set layout_dir $::env(LAYOUT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $layout_dir $report_dir

set_thread_count $threads

proc read_timing_views {} {
    global liberty_files
    foreach liberty $liberty_files {
        read_liberty $liberty
    }
}

# Timing for the flow leaves scan_en and test_mode free, so that repair
# sees the shift paths and buffers both nets. The modes' SDC files hold them.
proc read_constraints {} {
    global repair_max_slew
    read_sdc $::env(SDC_FILE)
    set_max_transition $repair_max_slew [current_design]
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    bound_reset_bypass
    source $::platform/setRC.tcl
}

# With test_mode free the raw resets also reach every register through the
# test bypass, which only the shift mode uses and bounds to 20 ns. Left at the
# functional mode's bound of one clk_core period, that path drew a chain of 40
# buffers across the die. The functional path, to the first synchroniser
# stage, keeps its bound.
proc bound_reset_bypass {} {
    set reset_ports [get_ports {rst_core_n rst_cfg_n}]
    set first_stages [get_pins {u_core_request.first_stage*/D u_cfg_request.first_stage*/D}]
    if {[llength $first_stages] != 2} {
        error "reset synchroniser first stages not found"
    }
    set_max_delay 20.0 -ignore_clock_latency -from $reset_ports
    set core_period [get_property [get_clocks clk_core] period]
    set_max_delay $core_period -ignore_clock_latency -from $reset_ports -to $first_stages
}

proc open_stage {stage} {
    global layout_dir signal_layers clock_layers
    read_db $layout_dir/$stage.odb
    read_timing_views
    read_constraints
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {stage} {
    global layout_dir
    write_db  $layout_dir/$stage.odb
    write_def $layout_dir/$stage.def
}

# Buffers that repair and the tree builder add join no fence. Those that
# stand inside an exclusive fence join it, so that legalisation keeps them
# beside the cells they serve.
proc adopt_into_fences {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} {
            continue
        }
        set group [lindex [$region getGroups] 0]
        set boxes [$region getBoundaries]
        set adopted 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach boundary $boxes {
                if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
                    $group addInst $inst
                    incr adopted
                    break
                }
            }
        }
        puts "[$region getName]: $adopted added cells adopted"
    }
}

