# usage: gatesyn tools/synth_variant.tcl hierarchy|merged OUT_DIR SDC RTL_FILES..
set variant [lindex $argv 0]
set argv [lrange $argv 1 end]

# the synthesis script with one setting changed
switch -- $variant {
    hierarchy {
        set_keep_hierarchy {sample_capture sample_fifo gearbox delay_line matched_filter accumulator leading_edge
            sfd_detect dll despreader template_unit rx_control config_regs host_rx packet_parser cir_dump out_buffer
            host_tx}
    }
    merged {
        # the script's register policy is skipped, so registers that are equal or constant from reset may be joined
        proc set_register_policy {args} {}
        proc set_keep_registers {args} {}
    }
    default {
        error "unknown variant $variant"
    }
}
source [file join [file dirname [info script]] synth.tcl]
