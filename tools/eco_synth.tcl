set patch build/eco_trial/patch.v
set top eco_patch
set out build/eco_trial/patch
foreach {option value} $argv {
    switch -- $option {
        -patch { set patch $value }
        -top { set top $value }
        -out { set out $value }
        default { error "unknown option $option" }
    }
}
file mkdir $out

set_thread_count 4

# the flavours of the spare cells
set platform $env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {RVT LVT} {
    lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]]
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libraries

# Only the masters of the spare groups may be used. Tie cells are allowed so that a constant
# output shows as one, but a patch that holds one is refused later, because a group's tie cells
# already drive its spare inputs.
set spares {
    SDFHx1_ASAP7_75t_R NAND2xp5_ASAP7_75t_R NAND2x2_ASAP7_75t_L NOR2xp33_ASAP7_75t_R
    INVx1_ASAP7_75t_R INVx2_ASAP7_75t_L AOI22xp5_ASAP7_75t_R OAI22xp5_ASAP7_75t_R
    XOR2xp5_ASAP7_75t_R XNOR2xp5_ASAP7_75t_R BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R
    TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
}
set_dont_use *
unset_dont_use $spares
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $patch
link_design

synthesize -goal area

write_netlist -flat $out/$top.v
report_cell_usage > $out/cells.txt
report_self_check > $out/self_check.txt
