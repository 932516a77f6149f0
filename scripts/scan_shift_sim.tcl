source [file dirname [file normalize [info script]]]/cell_models.tcl
source [file dirname [file normalize [info script]]]/../flow/lib/scan.tcl

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set level $::env(LEVEL)
set db_file [file normalize $::env(DB_FILE)]
set report_dir [file normalize $::env(REPORT_DIR)]
set sim_dir [file normalize $::env(SCAN_SIM_DIR)]
set view_only [expr {[info exists ::env(SCAN_VIEW_ONLY)] && $::env(SCAN_VIEW_ONLY) eq "1"}]

# printed, and kept in the simulation folder once it exists
proc say {text} {
  puts $text
  if {[info exists ::report]} {
    puts $::report $text
  }
}

proc fail {message} {
  say "scan shift: FAIL $message"
  exit 1
}

proc read_text {path} {
  if {![file exists $path]} {
    fail "missing file $path"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# capture phase of each chain element against scan_clk: r and f for rising and falling flops, l and h
# for latches open while scan_clk is low or high
proc latch_phase {inst} {
  set master [[$inst getMaster] getName]
  lassign [scan_clock_root [$inst findITerm CLK]] root inverted
  if {[string match DLL* $master]} {
    set open_low 1
  } elseif {[string match DHL* $master]} {
    set open_low 0
  } else {
    fail "[$inst getName] is $master, not a lockup latch"
  }
  return [expr {($open_low ^ $inverted) ? "l" : "h"}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name in the database"
  }
  return $inst
}

# chain elements of a scan_chains.rpt, checked against the loaded database
proc chain_elements {report_file} {
  set chains {}
  set chain -1
  foreach line [split [read_text $report_file] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^chain (\d+) length (\d+)$} $line -> chain length]} {
      dict set chains $chain {}
      dict set lengths $chain $length
    } elseif {[regexp {^\s+lockup (\S+) (\S+)$} $line -> name master]} {
      dict lappend chains $chain [latch_phase [find_inst $name]]
    } elseif {[regexp {^\s+(\S+) (\S+) (rise|fall)$} $line -> name clock_root edge]} {
      set inst [find_inst $name]
      if {![scan_is_flop $inst]} {
        fail "$name is [[$inst getMaster] getName], not a scan flop"
      }
      dict lappend chains $chain [expr {$edge eq "rise" ? "r" : "f"}]
    } else {
      fail "unparsed line in $report_file: $line"
    }
  }
  if {[dict size $chains] == 0} {
    fail "no chains in $report_file"
  }
  dict for {chain elements} $chains {
    set flops [llength [lsearch -all -regexp $elements {^[rf]$}]]
    if {$flops != [dict get $lengths $chain]} {
      fail "chain $chain of $report_file lists $flops flops against length [dict get $lengths $chain]"
    }
  }
  return $chains
}

proc scan_flop_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_is_flop $inst]} {
      incr count
    }
  }
  return $count
}

# clocks from a bit on scan_in to the same bit on scan_out, in hundredths of a half period: rising edges at
# even half periods, the bit driven a quarter period after a rising edge, scan_out sampled a tenth of a
# period before the next one, 1 for a clock-to-output delay. A lockup latch passes its data only from the
# edge that opens it, so the next flop takes it one edge later.
proc chain_clocks {elements} {
  set time 50
  foreach element $elements {
    set phase [expr {($time / 100) % 2}]
    switch $element {
      r {
        set time [expr {(($time / 200) + 1) * 200 + 1}]
      }
      f {
        set time [expr {((($time - 100) / 200) + 1) * 200 + 101}]
      }
      l {
        if {$phase == 0} {
          set time [expr {($time / 200) * 200 + 101}]
        }
      }
      h {
        if {$phase == 1} {
          set time [expr {(($time / 200) + 1) * 200 + 1}]
        }
      }
    }
  }
  set sample 1
  while {$sample * 200 - 20 <= $time} {
    incr sample
  }
  return [expr {$sample - 1}]
}

proc write_elements {chains file} {
  set stream [open $file w]
  dict for {chain elements} $chains {
    puts $stream "$chain [join $elements {}]"
  }
  close $stream
}

proc read_elements {file} {
  set chains {}
  foreach line [split [read_text $file] "\n"] {
    if {[regexp {^(\d+) ([rflh]+)$} $line -> chain elements]} {
      dict set chains $chain [split $elements {}]
    } elseif {[string trim $line] ne ""} {
      fail "unparsed line in $file: $line"
    }
  }
  return $chains
}

# a tool run whose output goes to a log; a non-zero exit fails the check
proc run_logged {log args} {
  if {[catch {exec {*}$args >& $log}]} {
    puts [read_text $log]
    fail "[lindex $args 0] failed, see $log"
  }
}

file mkdir $sim_dir
set report [open $sim_dir/scan_shift.rpt w]
if {![file exists $db_file]} {
  fail "missing database $db_file"
}
read_db $db_file

# a test case may damage the chains in memory before the netlist is written
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  say "scan shift: edit $::env(SCAN_EDIT)"
  source $::env(SCAN_EDIT)
}

set own_chains [chain_elements $report_dir/scan_chains.rpt]
set own_flops 0
dict for {chain elements} $own_chains {
  incr own_flops [llength [lsearch -all -regexp $elements {^[rf]$}]]
}
if {$own_flops != [scan_flop_count]} {
  fail "the chains of $level hold $own_flops flops, the database [scan_flop_count] scan flops"
}

set netlist $sim_dir/$level.v
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $netlist
write_elements $own_chains $sim_dir/$level.chains

if {$view_only} {
  exit 0
}

# chains of the level, with the partition's chains through the four instances at the top
set netlists [list $netlist]
if {$level eq "link_bridge"} {
  set port_dir $sim_dir/link_port
  run_logged $sim_dir/link_port_view.log env LEVEL=link_port DB_FILE=$::env(PORT_DB_FILE) \
    REPORT_DIR=$::env(PORT_REPORT_DIR) SCAN_SIM_DIR=$port_dir SCAN_VIEW_ONLY=1 SCAN_EDIT= \
    openroad -exit -no_init -no_splash -threads 1 $script
  lappend netlists $port_dir/link_port.v
  set port_chains [read_elements $port_dir/link_port.chains]

  # each chain: its partition chains with a lockup latch behind each, then the level's own flops
  set chains {}
  foreach line [split [read_text $report_dir/scan_partition_chains.rpt] "\n"] {
    if {[regexp {^chain (\d+) partition (\S+) (\d+)$} $line -> chain partition partition_chain]} {
      if {![dict exists $port_chains $partition_chain]} {
        fail "chain $chain enters $partition at its chain $partition_chain, which the partition does not have"
        continue
      }
      dict lappend chains $chain {*}[dict get $port_chains $partition_chain]
    } elseif {[regexp {^chain (\d+) lockup (\S+) (\S+)$} $line -> chain latch master]} {
      dict lappend chains $chain [latch_phase [find_inst $latch]]
    } elseif {[string trim $line] ne ""} {
      fail "unparsed line in scan_partition_chains.rpt: $line"
    }
  }
  dict for {chain elements} $own_chains {
    if {![dict exists $chains $chain]} {
      fail "chain $chain of $level runs through no partition"
      continue
    }
    dict set chains $chain [concat [dict get $chains $chain] $elements]
  }
  lappend netlists $root/rtl/model/fakeregfile_128x64.sv
  set defines -DLEVEL_LINK_BRIDGE
  set chain_count 8
} else {
  set chains $own_chains
  set defines {}
  set chain_count 4
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $chains $chain]} {
    fail "no plan for chain $chain of $level"
  }
}

set plan [open $sim_dir/plan.txt w]
set table {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set elements [dict get $chains $chain]
  set flops [llength [lsearch -all -regexp $elements {^[rf]$}]]
  set latches [expr {[llength $elements] - $flops}]
  set clocks [chain_clocks $elements]
  set invert [expr {$flops % 2}]
  puts $plan "$chain $clocks $invert"
  dict set table $chain [list $flops $latches $clocks $invert]
}
close $plan

# the longest chain sets the shift time: within 10% of the mean
set lengths [lmap chain [lsort -integer [dict keys $table]] {lindex [dict get $table $chain] 0}]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
set longest [tcl::mathfunc::max {*}$lengths]
say [format "scan shift: longest chain %d flops, mean %.1f, %.1f%% over" $longest $mean [expr {100.0 * ($longest / $mean - 1.0)}]]
if {$longest > 1.1 * $mean} {
  fail [format "the longest chain, %d flops, is more than 10%% over the mean of %.1f" $longest $mean]
}

# simulation
set models [cell_models $sim_dir/cells]
set start [clock seconds]
run_logged $sim_dir/compile.log iverilog -g2012 {*}$defines -o $sim_dir/scan_shift.vvp \
  $root/scripts/scan_shift_tb.sv {*}$netlists {*}$models
run_logged $sim_dir/simulate.log vvp -n $sim_dir/scan_shift.vvp +plan=$sim_dir/plan.txt
set seconds [expr {[clock seconds] - $start}]

set results {}
set verdict ""
foreach line [split [read_text $sim_dir/simulate.log] "\n"] {
  if {[regexp {^CHAIN (\d+) .* bits (\d+) wrong (\d+) unknown (\d+) first_wrong (-?\d+) (PASS|FAIL)(.*)$} $line \
      -> chain bits wrong unknown first result found]} {
    set note ""
    if {$result ne "PASS"} {
      set note "$wrong of $bits bits wrong, $unknown unknown, first at bit $first[string trimright $found]"
    }
    dict set results $chain [list $result $note]
  } elseif {[regexp {^SCAN_SHIFT (PASS|FAIL)} $line -> verdict]} {
  } elseif {[regexp {ERROR|warning|error} $line]} {
    fail "simulation printed: $line"
  }
}

say [format "%-6s %-24s %6s %8s %7s %7s  %s" chain ports flops latches clocks invert result]
set failed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [dict get $table $chain] flops latches clocks invert
  if {[dict exists $results $chain]} {
    lassign [dict get $results $chain] result note
  } else {
    lassign {FAIL "no result"} result note
  }
  if {$result ne "PASS"} {
    incr failed
  }
  say [format "%-6s %-24s %6d %8d %7d %7d  %s" $chain "scan_in\[$chain\] scan_out\[$chain\]" \
    $flops $latches $clocks $invert [string trim "$result, $note" ", "]]
}
say "scan shift: $level, [file tail $db_file], $chain_count chains, simulated in $seconds s"

if {$failed > 0 || $verdict ne "PASS"} {
  fail "$failed of $chain_count chains"
}
say "scan shift: PASS"
