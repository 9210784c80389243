# Stand-alone constraints of one level and mode, written from the final database

source flow/lib/common.tcl

# a flow variant beside the level's build
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}

set mode $::env(HANDOFF_MODE)
set step $::env(HANDOFF_STEP)
set handoff_dir $build_dir/handoff
set handoff_sdc $handoff_dir/${design}_$mode.sdc
set reference $handoff_dir/${design}_$mode.reference
file mkdir $handoff_dir

# routed database and its parasitics
# Sign-off reads the constraints after the parasitics, so the registers that
# the port budgets count from are chosen here in the same way.
read_views
read_db $build_dir/5_final.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_final_$corner.spef
}

# Clocks, exceptions, case analysis and every endpoint's slack at each corner,
# for comparing two sessions.
proc write_digest {file} {
  report_clock_properties > $file
  check_setup -verbose >> $file
  foreach corner $::corners {
    foreach delay {max min} {
      report_checks -path_delay $delay -corner $corner -format end -group_path_count 1000000 -digits 4 >> $file
    }
  }
}

# Comments, blank lines and the tool's own messages are left out, since a
# message goes wherever a report is being written when it comes.
proc constraint_lines {file} {
  set source [open $file]
  set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*(#|$)|^\[(INFO|WARNING)}]
  close $source
  return $lines
}

proc compare_files {first second what} {
  set left [constraint_lines $first]
  set right [constraint_lines $second]
  if {$left eq $right} {
    return [llength $left]
  }
  for {set index 0} {$index < max([llength $left], [llength $right])} {incr index} {
    if {[lindex $left $index] ne [lindex $right $index]} break
  }
  error "handoff: $what differ at line [expr {$index + 1}]: '[lindex $left $index]' against '[lindex $right $index]'"
}

# The driving cell is written without its library, so that it resolves in
# whichever corner is loaded, as in sign-off's sessions of one corner each.
proc write_constraints {file} {
  write_sdc -digits 6 $file.body
  set body [open $file.body]
  set text [read $body]
  close $body
  file delete $file.body
  regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell } text

  set target [open $file w]
  puts $target "# $::design, mode $::mode, for timing the routed netlist with its parasitics"
  puts $target "# Written from $::build_dir/5_final.odb and $::sdc_file, where every exception has its reason."
  puts $target "# Port delays count from the clock arrival at their -reference_pin register."
  puts -nonewline $target $text
  close $target
}

# write
# The project's constraints take the port budgets from a procedure of the
# sign-off installation, which measures the clock tree. The written file keeps
# each budget as a number against the register that the procedure picked.
if {$step eq "write"} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  write_constraints $handoff_sdc
  write_digest $reference
  puts "handoff: wrote $handoff_sdc"
  exit
}

# check
# A fresh session reads the written file alone and must end with the same
# constraints and the same slack at every endpoint.
set source [open $handoff_sdc]
set text [read $source]
close $source
if {[regexp -line {^\s*source\s} $text] || [string match */opt/* $text]} {
  error "handoff: $handoff_sdc reads another file"
}

read_sdc $handoff_sdc
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] ne ""} {
    error "handoff: $command is defined after reading $handoff_sdc alone"
  }
}

set readback $handoff_dir/${design}_$mode.readback
write_constraints $readback.sdc
set count [compare_files $handoff_sdc $readback.sdc "constraints read back"]
write_digest $readback
compare_files $reference $readback "timing of the two sessions"
set endpoints [llength [lsearch -all -regexp [constraint_lines $reference] {\((MET|VIOLATED)\)$}]]
puts "handoff: $handoff_sdc reads back alone, $count constraints, $endpoints endpoint checks equal"
