set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set blackboxes {}
set parameters {}
set macros {}
set resets {}
set clock_gate {}
set threads 4
set effort medium
set files {}
foreach {option value} [lrange $argv 3 end] {
    switch -- $option {
        -blackbox { lappend blackboxes $value }
        -parameter { lappend parameters $value }
        -macro { lappend macros $value }
        -reset { lappend resets $value }
        -clock_gate { set clock_gate $value }
        -threads { set threads $value }
        -effort { set effort $value }
        default { lappend files $option $value }
    }
}
set files [lsearch -all -inline -not -exact $files {}]
file mkdir $out
set_thread_count $threads

# libraries and technology
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells left to the layout
# scan flops come in by swap after the floorplan, lock-up latches and hold delays by the layout, clock gates only where named.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers as written
# every register keeps its name and polarity, so that equivalence and the sign-off netlist checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $resets]} {
    set_reset_inputs $resets
}

if {$clock_gate ne ""} {
    unset_dont_use $clock_gate
    set_clock_gating -cells $clock_gate -min_bits 8
}

# sources
set read_options [list -top $top]
foreach module $blackboxes {
    lappend read_options -blackbox $module
}
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$files
# the constraints keep a branch of their own for synthesis
set ::synthesis 1
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort $effort -stages $out/stages
if {$clock_gate ne ""} {
    write_hints $out/stages
}

# results
# the test enables of inferred clock gates are tied low here and joined to scan_en after this run.
write_netlist $out/$top.mapped.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_cell_usage > $out/cells.rpt
report_check_types > $out/electrical.rpt

# logic cells as the size check counts them, without buffers, ties and macros
set logic 0
set buffers 0
set gates 0
set flops 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || $master in $blackboxes} {
        continue
    }
    if {[string match sg13g2_*df* $master]} {
        incr flops
    }
    if {[get_property $cell is_buffer] || [string match sg13g2_tie* $master] || [string match sg13g2_dlygate* $master]} {
        incr buffers
    } else {
        incr logic
    }
    if {[string match sg13g2_*gcp_1 $master]} {
        incr gates
    }
}
set counts [open $out/counts.txt w]
puts $counts "logic_cells $logic"
puts $counts "buffers $buffers"
puts $counts "registers $flops"
puts $counts "clock_gates $gates"
close $counts
