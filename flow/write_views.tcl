set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set views $::env(VIEWS_DIR)
set view $::env(VIEWS_VIEW)

# LIBRARIES
# A timing model is written with its own corner alone. With both loaded, the
# fast model would take the slow clock-to-output and hide hold misses at the
# top level.
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C _typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
}
if {[dict exists $corners $view]} {
    lassign [dict get $corners $view] cell_view sram_view
    read_liberty $platform/lib/$cell_view.lib
    read_liberty $sram_dir/lib/${sram}$sram_view.lib
} else {
    define_corners {*}[dict keys $corners]
    dict for {corner files} $corners {
        lassign $files cell_view sram_view
        read_liberty -corner $corner $platform/lib/$cell_view.lib
        read_liberty -corner $corner $sram_dir/lib/${sram}$sram_view.lib
    }
}
read_db $::env(VIEWS_ODB)

# PARASITICS
# extract_parasitics leaves the timer unannotated until its SPEF is read back.
# The design view extracts once and every later session reads a SPEF it
# wrote, so the models and SDCs are timed on the SPEFs handed over. The
# annotation comes before read_sdc, where the port delays take the mean clock
# arrival. The extraction rules are nominal, and sign-off takes the slow
# corner at 1.12 times their capacitance, the fast one at 0.88 and the
# typical one at 1.0, so each model is timed on the SPEF of its factor. On the
# nominal SPEF the slow model read the outputs' setup up to 0.18 ns better
# than flat timing.
# VIEWS_PARASITICS=estimate is for trials on a global-routed database only,
# and writes no SPEF.
source $platform/setRC.tcl
if {[info exists ::env(VIEWS_PARASITICS)] && $::env(VIEWS_PARASITICS) eq "estimate"} {
    estimate_parasitics -global_routing
} elseif {$view eq "design"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/enza_vox.spef
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef $views/enza_vox_slow.spef
    adjust_rc -cc_factor 0.88 -gndc_factor 0.88
    write_spef $views/enza_vox_fast.spef
    read_spef $views/enza_vox.spef
} elseif {$view in {slow fast}} {
    read_spef $views/enza_vox_$view.spef
} else {
    read_spef $views/enza_vox.spef
}
report_parasitic_annotation

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# VIEWS
switch $view {
    design {
        write_sdc -no_timestamp $views/enza_vox_func.sdc
        # The clock ports are plain signals in the database; the LEF marks
        # them as clocks for the chip's tools.
        foreach port {clk cfg_clk} {
            [[ord::get_db_block] findBTerm $port] setSigType CLOCK
        }
        write_abstract_lef -bloat_occupied_layers $views/enza_vox.lef

        # As simulation and STA read it, without supply pins, fill and decap.
        # The antenna diodes stay, since the SPEF names their pins.
        set physical {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $views/enza_vox.v
    }
    shift {
        write_sdc -no_timestamp $views/enza_vox_shift.sdc
    }
    slow - typ - fast {
        # write_timing_model sets the derates aside while it times the block,
        # so its setup and hold arcs carry no OCV, which a chip's derates
        # never add to a check arc. It also subtracts the clock latency from
        # the resets' bounds, which ignore it, and counts the driving cells'
        # delay into every arc. model_checks.tcl times every check arc again
        # with the derates in force, and takes the drive off all arcs.
        set model $views/enza_vox_$view.lib
        write_timing_model -library_name enza_vox_$view -cell_name enza_vox $model
        source [file dirname [info script]]/model_checks.tcl
    }
    default {
        error "unknown view $view"
    }
}
