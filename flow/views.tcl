source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/backend.tcl
set out $::env(STAGE_DIR)
set view $::env(VIEW)

# LIBRARIES
# Each Liberty view is written in a session of its own corner. With several
# corners loaded, a fast view gets the slow corner's clock to output, which
# hides hold misses at the top.
set corner [expr {$view eq "liberty" ? $::env(CORNER) : "slow"}]
if {![info exists ${corner}_libs]} { error "no libraries for corner $corner" }
foreach lib [set ${corner}_libs] { read_liberty $lib }

# DESIGN
# A Liberty view is timed on the sign-off extraction of its own corner.
read_db $::env(START_DB)
set spef [expr {$view eq "liberty" ? "$::env(SIGNOFF_PARASITICS)/[set ${corner}_corner].spef" : $::env(START_SPEF)}]
if {![file readable $spef]} { error "no parasitics at $spef" }
read_spef $spef
set ::clock_tree_built 1

switch $view {
    abstract {
        write_abstract_lef $out/$design.lef
    }
    liberty {
        # The port drivers are the SoC's, so the constraints are read without
        # set_driving_cell, which would count the driver into every arc.
        set source [open $::env(SDC_FILE)]
        set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
        close $source
        set undriven [open $out/undriven_$corner.sdc w]
        puts $undriven [join $lines \n]
        close $undriven
        read_sdc $out/undriven_$corner.sdc
        write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
    }
    sdc {
        read_sdc $::env(MODE_SDC)
        write_sdc $out/${design}_$::env(MODE).sdc
    }
    default { error "unknown view $view" }
}
