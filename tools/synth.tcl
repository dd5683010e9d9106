proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS [file dirname $netlist]]
file mkdir $reports

set_thread_count [setting FLOW_THREADS 6]

# libraries, first flavour first, macro views last
foreach lib [concat [setting FLOW_LIBS_SLOW] [setting SYNTH_EXTRA_LIBS]] {
    read_liberty $lib
}
read_lef [setting FLOW_TECH_LEF]
read_lef {*}[setting FLOW_CELL_LEFS]
set_dont_use [setting FLOW_DONT_USE]
set_tie_cells -high [setting FLOW_TIE_HIGH] -low [setting FLOW_TIE_LOW] -per_port
flow_source [setting PLATFORM_DIR]/setRC.tcl

# sources
set sources [list -top $top]
foreach dir [setting SYNTH_LIBRARY_DIRS] { lappend sources -library_dir $dir }
foreach module [setting SYNTH_BLACKBOXES] { lappend sources -blackbox $module }
foreach parameter [setting SYNTH_PARAMETERS] { lappend sources -parameter $parameter }
read_rtl {*}$sources {*}[setting SYNTH_SOURCES]

# Registers keep their names and are never joined or dropped as constant, because the
# register-level checks pair them with the RTL. Instantiated clock gates are kept as cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

set sdc_dirs {}
foreach dir [setting SYNTH_SDC_DIRS] { lappend sdc_dirs -read_dir $dir }
read_sdc {*}$sdc_dirs [setting SYNTH_SDC]

# The estimate gives the enable of a clock gate at the root of the tree about 42 ps less than
# the layout does, and a clock missed by that much lets every other path slip as well. The
# gates named in SYNTH_ROOT_GATES take a margin, which on the tile brought the estimate of the
# enable from -28 ps to +15 ps, near the layout's +14 ps at the tree.
foreach gate [setting SYNTH_ROOT_GATES] {
    set_path_margin -75 -to [get_pins [list $gate/ENA $gate/SE]]
}

# SLVT cells count as larger by the share in SYNTH_SLVT_PRICE, so that synthesis takes them
# only where they pay.
if {[setting SYNTH_SLVT_PRICE] ne ""} {
    set_layout_estimate -figures [list leak_price [setting SYNTH_SLVT_PRICE]]
}

set stages [setting SYNTH_STAGES]
set options [list -effort [setting SYNTH_EFFORT medium]]
if {$stages ne ""} { lappend options -stages $stages }
synthesize {*}$options

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record $reports/synth_registers.tsv
write_netlist $netlist
