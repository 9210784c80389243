# Procs of the partition trial: the banks' clock lead and timing by endpoint

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the clock tree that no clock gate lies ahead of, each with its
# driving pin and that pin's latest arrival.
proc ungated_tree_points {} {
  set block [ord::get_db_block]
  set points {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        set load [$output getNet]
        if {$load eq "NULL"} continue
        set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
        lappend points $load $output $arrival
        lappend next $load
      }
    }
    set nets $next
  }
  return $points
}

# Hangs a bank's clock pin on a tree net through a new buffer at x y, and
# times it.
proc hang_bank {bank net master x y} {
  set name [$bank getName]
  [$bank findITerm A_CLK] connect $net
  insert_buffer -buffer_cell $master -load_pins [get_pins $name/A_CLK] -location [list $x $y] \
    -buffer_name bank_clock_driver -net_name bank_clock
  estimate_parasitics -placement
  return [bank_driver $bank]
}

proc bank_driver {bank} {
  foreach iterm [[[$bank findITerm A_CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock: no driver on the clock pin of [$bank getName]"
}

proc unhang_bank {bank} {
  set pin [$bank findITerm A_CLK]
  set net [$pin getNet]
  set driver [bank_driver $bank]
  $pin disconnect
  [$driver findITerm A] disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

proc read_registers {bank} {
  set group [string range [$bank getName] 0 [expr {[string last . [$bank getName]] - 1}]]
  get_pins -hierarchical $group.read_data*/CLK
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc worst_slack {pins kind} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One line a bank: the lead of its clock pin over its read registers, the
# setup slack of the read into those registers and of the paths into the
# bank, and hold at the fast corner on both sides. A lead of L with read
# slack R needs L - R, and the paths into the bank allow L plus their slack.
proc report_banks {file} {
  set channel [open $file w]
  puts $channel [format "%-22s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" bank clock lead read din enable address \
    needed allowed hold_in hold_read]
  foreach bank [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist] {
    set name [$bank getName]
    set registers [read_registers $bank]
    set group [string range $name 0 [expr {[string last . $name] - 1}]]
    set data [get_pins -hierarchical $group.read_data*/D]
    set clock [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set lead [expr {[mean_arrival $registers] - $clock}]
    set read [worst_slack $data slack_max]
    set din [worst_slack [get_pins $name/A_DIN*] slack_max]
    set enable [worst_slack [get_pins [list $name/A_MEN $name/A_WEN $name/A_REN]] slack_max]
    set address [worst_slack [get_pins $name/A_ADDR*] slack_max]
    set inputs [get_pins [list $name/A_DIN* $name/A_MEN $name/A_WEN $name/A_REN $name/A_ADDR*]]
    puts $channel [format "%-22s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" $name $clock $lead $read \
      $din $enable $address [expr {$lead - $read}] [expr {$lead + min($din, $enable, $address)}] \
      [worst_slack $inputs slack_min] [worst_slack $data slack_min]]
  }
  close $channel
}

# Worst path of every endpoint under a slack, setup (max) or hold (min).
proc write_endpoints {file kind {below 0.0}} {
  set channel [open $file w]
  puts $channel "slack\tstartpoint\tendpoint"
  foreach path [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max $below] {
    puts $channel [format "%.3f\t%s\t%s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $channel
}
