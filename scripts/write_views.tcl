# Hand-off view of the final layout: abstract, parasitics or one corner's timing model

proc stop {message} {
  puts "error: $message"
  exit 1
}

foreach variable {VIEWS_KIND VIEWS_ODB VIEWS_OUTPUT} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}
set kind $::env(VIEWS_KIND)
set output $::env(VIEWS_OUTPUT)
if {$kind ni {lef spef model}} {
  stop "unknown view $kind"
}
if {![file isfile $::env(VIEWS_ODB)]} {
  stop "no database $::env(VIEWS_ODB)"
}

# Libraries of the corner
# Only one corner is loaded, because with several the fast model takes the
# slow clock-to-output delays.
if {$kind eq "model"} {
  source [file join [file dirname [info script]] .. checks libraries.tcl]
  if {[catch {corner_libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM $::env(VIEWS_CORNER)} libraries]} {
    stop $libraries
  }
  foreach library $libraries {
    read_liberty $library
  }
}
read_db $::env(VIEWS_ODB)

# Abstract
# Without a bloat option every layer keeps the block's own shapes, merged and
# widened by its spacing, so the top can still reach the M9 supply pins and use
# the tracks that the block leaves free.
if {$kind eq "lef"} {
  write_abstract_lef $output.part
  file rename -force $output.part $output
  exit
}

# Parasitics
# The kit's rules hold one corner. Its vias only get a resistance from the
# database, where the repair after routing set them, so we stop if one is missing.
if {$kind eq "spef"} {
  foreach layer {V1 V2 V3 V4 V5 V6 V7 V8} {
    if {[[[ord::get_db_tech] findLayer $layer] getResistance] <= 0} {
      stop "cut layer $layer has no resistance in the database"
    }
  }
  set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  if {[info exists ::env(RCX_RULES)]} {
    set rules $::env(RCX_RULES)
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $output.part
  file rename -force $output.part $output
  exit
}

# Timing model
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name [[ord::get_db_block] getName] $output.part
file rename -force $output.part $output
