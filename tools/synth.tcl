source $::env(FLOW_SETTINGS)
set out $::env(SYNTH_DIR)

# LIBRARIES
set_thread_count $::env(THREADS)
read_liberty {*}$slow_libs
read_lef $tech_lef $cell_lef {*}$sram_lefs
set_dont_use $synth_dont_use
set_tie_cells -high $tie_high -low $tie_low -per_port

# DESIGN
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $assignment }
read_rtl -top $design {*}$parameters {*}$::env(RTL_FILES)

# Registers keep their RTL names and polarity, and equal or constant ones are
# not merged, so sign-off's RTL checks, the equivalence proof and the
# constraints' queries by name all find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gates are inferred only where a clock reaches its registers without passing
# a mux. Every clock here passes a root clock mux, so the netlist holds only
# the RTL's own clock gates.
set_clock_gating -cells $clock_gate_cell

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# BUILD
synthesize -effort high -stages $out/stages
write_hints $out/hints
write_netlist $out/$design.v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
