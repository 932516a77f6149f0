# The top's chains are stitched only at its global placement, after the partition is routed. This holds the top's
# plan to the scan targets from its synthesized netlist and the partition's placed chains: every partition chain in
# exactly one top chain, and the longest chain within 10% of the mean.
set root [file normalize [file dirname [info script]]/..]
set port_report [expr {[info exists ::env(PORT_CHAIN_REPORT)] ? $::env(PORT_CHAIN_REPORT) : "$root/build/link_port/reports/scan_chains.rpt"}]
set top_netlist [expr {[info exists ::env(TOP_SYNTH_NETLIST)] ? $::env(TOP_SYNTH_NETLIST) : "$root/build/link_bridge/1_synth.v"}]
set failures 0

proc fail {message} {
  puts "check_scan_plan: FAIL $message"
  incr ::failures
}

proc read_text {path} {
  if {![file readable $path]} {
    puts "check_scan_plan: FAIL missing input $path"
    exit 1
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# the top's scan settings and the kit's plain flops that scan replaces
set settings [interp create]
$settings eval [list set kit_dir ""]
$settings eval [list array set env [list OUT_DIR $root/build/link_bridge FLOW_HOME "" KIT_LIB_DIR ""]]
$settings eval [list source $root/flow/lib/kit.tcl]
$settings eval [list source $root/flow/link_bridge/setup.tcl]
if {[info exists ::env(SCAN_PLAN_CASE)] && $::env(SCAN_PLAN_CASE) ne ""} {
  $settings eval [list source $::env(SCAN_PLAN_CASE)]
}
foreach name {scan_chain_count scan_first_chain scan_partitions scan_partition_chains kit_scan_twins} {
  set $name [$settings eval [list set $name]]
}

# partition chains, as the partition's placement stitched them
set port_chains {}
foreach line [split [read_text $port_report] "\n"] {
  if {[regexp {^chain (\d+) length (\d+)$} $line -> chain length]} {
    dict set port_chains $chain $length
  }
}
if {[dict size $port_chains] == 0} {
  fail "no chains in $port_report"
  exit 1
}

# the top's own flops: every plain flop of the synthesized netlist becomes a scan flop
set plain [join [dict keys $kit_scan_twins] |]
set top_flops [llength [regexp -all -inline -line "^\\s*(?:$plain)x\\d+_\\S+\\s" [read_text $top_netlist]]]
if {$top_flops == 0} {
  fail "no flops in $top_netlist"
  exit 1
}

# chain lengths: the top's flops shared out evenly, and the partition chains that each top chain passes through
set chains [dict keys $scan_partition_chains]
for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chain_count} {incr chain} {
  lappend chains $chain
}
set used {}
set lengths {}
foreach chain [lsort -integer -unique $chains] {
  set length 0
  if {$chain >= $scan_first_chain && $chain < $scan_first_chain + $scan_chain_count} {
    set length [expr {($top_flops + $scan_chain_count - 1) / $scan_chain_count}]
  }
  set segments [expr {[dict exists $scan_partition_chains $chain] ? [dict get $scan_partition_chains $chain] : {}}]
  foreach {partition partition_chain} $segments {
    if {$partition ni $scan_partitions || ![dict exists $port_chains $partition_chain]} {
      fail "chain $chain enters $partition at chain $partition_chain, which does not exist"
      continue
    }
    if {[dict exists $used "$partition $partition_chain"]} {
      fail "$partition chain $partition_chain is in two top chains"
    }
    dict set used "$partition $partition_chain" $chain
    incr length [dict get $port_chains $partition_chain]
  }
  lappend lengths $length
  puts "chain $chain: $length flops, $segments"
}
foreach partition $scan_partitions {
  dict for {partition_chain length} $port_chains {
    if {![dict exists $used "$partition $partition_chain"]} {
      fail "$partition chain $partition_chain is in no top chain"
    }
  }
}
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "longest chain %d flops, mean %.1f, %.1f%% over" $longest $mean [expr {100.0 * ($longest / $mean - 1.0)}]]
if {$longest > 1.1 * $mean} {
  fail [format "the longest chain, %d flops, is more than 10%% over the mean of %.1f" $longest $mean]
}

if {$failures > 0} {
  puts "check_scan_plan: $failures failures"
  exit 1
}
puts "check_scan_plan: link_bridge passes ($top_flops top flops and [dict size $port_chains] chains of each partition in $scan_chain_count chains)"
