# routed layout at one corner (SS, TT or FF), with its parasitics and the functional constraints
proc read_layout {corner layout_dir} {
    set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach path [list $layout_dir/final.v $layout_dir/final.spef constraints/func.sdc] {
        if {![file isfile $path]} {
            error "missing input $path"
        }
    }
    # the kit's Liberty has timing groups on output pins, which are reported for every file and mean nothing here
    suppress_msg 1212
    foreach vt {LVT SLVT} {
        read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # the SRAM has one typical view, read at every corner
    read_liberty $liberty_dir/fakeram_256x128.lib
    read_verilog $layout_dir/final.v
    link_design cuckoo_reg
    read_spef $layout_dir/final.spef
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
}
