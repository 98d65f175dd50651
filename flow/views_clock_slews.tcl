# Slew at each clock pin in flat timing of the routed block at one corner
# (VIEWS_CORNER), on the flow's extraction at sign-off's capacitance factor
# and with the functional SDC's driving cells, as make views-compare's flat
# side times it. The Liberty models' fixed arcs assume these slews of the
# chip's clock. A figure of the integration notes (make views-figures); it
# judges nothing.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set project [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(VIEWS_CORNER)
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C 1.12}
    typ  {sg13g2_stdcell_typ_1p20V_25C _typ_1p20V_25C 1.0}
    fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C 0.88}
}
lassign [dict get $corners $corner] cell_view sram_view factor
read_liberty $platform/lib/$cell_view.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist$sram_view.lib
read_db $::env(VIEWS_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -cc_factor $factor -gndc_factor $factor
set spef $::env(VIEWS_DIR)/clock_slews_${corner}_[pid].spef
write_spef $spef
read_spef $spef
file delete $spef
read_sdc $project/flow/enza_vox.sdc
set_propagated_clock [all_clocks]
set line "clock pin slews $corner (ns):"
foreach name {clk cfg_clk} {
    set port [get_ports $name]
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise <= 0 || $fall <= 0} {
        error "no slew at $name: rise '$rise', fall '$fall'"
    }
    append line [format " %s rise %.3f fall %.3f" $name $rise $fall]
}
set channel [open $::env(VIEWS_DIR)/clock_slews_$corner.txt w]
puts $channel $line
close $channel
puts $line
