set files build/rtl.f
set out build/synth
set parameters {}
foreach {option value} $argv {
    switch -- $option {
        -files { set files $value }
        -out { set out $value }
        -param { lappend parameters $value }
        default { error "unknown option $option" }
    }
}
file mkdir $out

set_thread_count 4

# libraries
set platform $env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {LVT SLVT} {
    lappend libraries {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]]
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# The scan flops and clock gates are left to layout, DFFHQx4 and DFFLQx4 have
# no scan twin, and the small cells stay out as the platform keeps them out.
set_dont_use {SDF* ICG* DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# register names
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set sources {}
set list [open $files]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list
set options {}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl -top fluorite_mpe {*}$options {*}$sources

# Module borders are kept only to group the cells by unit. Logic is optimized
# across them, and the netlist for layout is written flat.
set_keep_hierarchy -all -across
link_design

# instantiated clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff constraints/fluorite_mpe_func.sdc

synthesize -stages $out/stages

write_netlist -flat -paths $out/fluorite_mpe.v
write_netlist $out/hierarchy.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_self_check > $out/self_check.txt

# equivalence inputs
write_reference -findings $out/reference_findings.txt $out/reference.v
set words [open $out/reference.args w]
foreach library $libraries {
    puts $words "--lib $library"
}
foreach parameter $parameters {
    puts $words "-G $parameter"
}
close $words
set job [open $out/equiv.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/fluorite_mpe.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: 'fluorite_mpe'"
puts $job "verilog_design2_top: 'fluorite_mpe'"
puts $job "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk', 'fab_clk'\]"
puts $job "control_rule: off"
puts $job "hints: \['in/stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 1800"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

source [file join [file dirname [info script]] unit_cells.tcl]
lassign [report_units $out/hierarchy.v fluorite_mpe $out/units.txt] cells slvt
puts [format "slvt share: %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
