set out build/quad
set views build/views/fluorite_mpe_1g2
foreach {option value} $argv {
    switch -- $option {
        -out { set out $value }
        -views { set views $value }
        default { error "unknown option $option" }
    }
}
file mkdir $out
set_thread_count 4

# The tile holds the four copies and no logic of its own: the copies are macros, read from
# their shift model, which has every pin and arc of the func model.
set platform $env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {LVT SLVT RVT} {
    lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]]
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $views/fluorite_mpe_shift_ss.lib
read_liberty $libraries

read_rtl -top fluorite_mpe_quad rtl/fluorite_mpe_quad.v
link_design
synthesize
write_verilog $out/synth.v
