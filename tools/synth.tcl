set out [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
set tech build/tech

proc lines_of {path} {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    return [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*(#|$)}]
}

set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]

# SPEED GRADE
# The grade's settings file gives the effort and the clock latencies to time against.
if {![info exists env(SYNTH_SETTINGS)] || $env(SYNTH_SETTINGS) eq ""} {
    error "SYNTH_SETTINGS names no settings file: set it to the grade's own"
}
source $env(SYNTH_SETTINGS)

# LIBRARIES
# The cell libraries come first, since the first sets the units (ps, fF), and the macro last.
foreach library [lines_of $tech/libs_slow.txt] {
    read_liberty $library
}
set_dont_use [lines_of $tech/dont_use_synth.txt]
read_lef [lines_of $tech/lefs.txt]
flow_source $tech/layer_rc.tcl

# SOURCES
read_rtl -top slb {*}$sources
set_reset_inputs {rst_core_n rst_ts_n}
set_design_rules -same_polarity

# Registers keep their names and are neither joined nor dropped as constant, so that the sign-off
# check of the netlist against the RTL can pair them.
set_register_policy keep
set_keep_registers

# The unit count keeps every module as written. Optimising across the borders would fold the
# modules without registers (match, ECC) into their parents.
if {[info exists keep_units]} {
    set_keep_hierarchy -all
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# The clock gates are instantiated through slb_clock_gate and must reach the layout as written.
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# The test bypass of each reset synchroniser is built from library cells and must stay as written,
# so that test_mode = 0 cuts the raw reset pin off in the netlist's structure.
set reset_bypass [get_cells -hierarchical {*u_bypass *u_pin_invert *u_mode_invert}]
if {[llength $reset_bypass] != 6} {
    error "expected the bypass cells of two reset synchronisers, found [llength $reset_bypass]"
}
set_dont_touch $reset_bypass

# The scan output gates keep their tied chain-end input, which layout stitches to the last flop of
# each chain.
set scan_gates [get_cells -hierarchical *u_scan_gate*u_and]
if {[llength $scan_gates] != 16} {
    error "expected 16 scan output gates, found [llength $scan_gates]"
}
set_dont_touch $scan_gates

# CLOCK LATENCIES
# With a latency file, the port paths count from the clock as the layout's port budgets do,
# from the mean arrival, rather than from the port with a tree added at the register.
if {$synth_latency_file ne ""} {
    source $synth_latency_file
}

# SYNTHESIS
synthesize -stages $out/stages -effort $synth_effort
write_netlist $out/slb_synth.v

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -digits 1 > $out/setup_paths.txt
report_check_types -violators > $out/design_rules.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt
puts "clock gates kept: [llength $clock_gates]"

# LAYOUT CONSTRAINTS
# The layout reads one file, so the sourced parts of the flow constraints are written in place.
proc inline_sdc {path} {
    set stream [open $path r]
    set lines [split [string trimright [read $stream]] "\n"]
    close $stream
    set text ""
    foreach line $lines {
        if {[regexp {^source \[file join \$here (\S+)\]$} $line -> part]} {
            append text [inline_sdc [file join [file dirname $path] $part]] "\n"
        } elseif {![regexp {^set here } $line]} {
            append text $line "\n"
        }
    }
    return $text
}

set stream [open $out/slb_synth.sdc w]
puts $stream "# Written by tools/synth.tcl from $sdc_file."
puts -nonewline $stream [inline_sdc $sdc_file]
close $stream
