# Landing gate figures of the final database, one "key value" line each

source flow/lib/common.tcl

open_stage 5_final 1
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules -for_timing
set summary [open $build_dir/reports/summary.txt w]

# constraints
# check_setup prints one line for each fault, between the two markers that
# the landing gate counts.
# Port budgets are sign-off's to judge, so inputs without a delay are left
# out here. Unread input ports show up as unconstrained endpoints and are
# listed so that the gate can tell them apart.
puts "summary: check_setup begin"
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
puts "summary: check_setup end"
foreach port [all_inputs] {
  puts "summary: input [get_full_name $port]"
}

# timing, each corner alone
foreach corner $corners {
  puts $summary "setup_slack_$corner [format %.3f [worst_slack -corner $corner -max]]"
  puts $summary "hold_slack_$corner [format %.3f [worst_slack -corner $corner -min]]"
}

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    incr illegal
  } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    incr illegal
  }
}
puts $summary "illegal_macros $illegal"

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts $summary "unconnected_supply_pins $unconnected"

# routing
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts $summary "unrouted_nets $unrouted"

close $summary
