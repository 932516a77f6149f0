package require json
package require md5

set limit_pct 15.0
set unannotated_limit_pct 2.0
set load_figures {load_start_ns load_end_ns}
set idle_figures {idle_start_ns idle_end_ns}
set workload_plusargs {+test=workload}
set vcd_scope idle_power_tb/u_bench/dut
set clock_tolerance 0.01

# a clock tree's leaf slew, for ideal clocks where a level has no tree yet
set ideal_clock_transition_ps 40

set out_dir [file normalize [expr {[info exists ::env(IDLE_POWER_DIR)] ? $::env(IDLE_POWER_DIR) : "build/idle_power"}]]
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# a case from tests/cases changes settings above and keeps its results apart
set case measured
if {[info exists ::env(IDLE_POWER_CASE)] && $::env(IDLE_POWER_CASE) ne ""} {
  source $::env(IDLE_POWER_CASE)
  set case [file rootname [file tail $::env(IDLE_POWER_CASE)]]
}

proc fail {message} {
  puts "idle power: $message"
  puts "IDLE POWER FAIL"
  exit 1
}

proc need {path what} {
  if {![file isfile $path]} {
    fail "missing $what: $path"
  }
  return [file normalize $path]
}

# a step is skipped when its inputs, their times and sizes, and its settings are those of its last run
proc up_to_date {name inputs settings outputs} {
  set lines [list $settings]
  foreach path $inputs {
    lappend lines [list $path [file mtime $path] [file size $path]]
  }
  set signature [md5::md5 -hex [join $lines \n]]
  set stamp $::out_dir/stamps/$name
  set ::pending_stamp($name) $signature
  if {![file exists $stamp]} {
    return 0
  }
  foreach path $outputs {
    if {![file exists $path]} {
      return 0
    }
  }
  set channel [open $stamp]
  set previous [string trim [read $channel]]
  close $channel
  return [expr {$previous eq $signature}]
}

proc done {name} {
  file mkdir $::out_dir/stamps
  set channel [open $::out_dir/stamps/$name w]
  puts $channel $::pending_stamp($name)
  close $channel
}

proc quote {word} {
  return '[string map {' '\\''} $word]'
}

# jobs side by side, each {command log}; a job fails on a non-zero exit
proc run_jobs {jobs} {
  set script {}
  foreach job $jobs {
    lassign $job command log
    file delete $log.status
    append script "( [join [lmap word $command {quote $word}]] > [quote $log] 2>&1; echo \$? > [quote $log.status] ) &\n"
  }
  append script "wait\n"
  exec sh -c $script
  foreach job $jobs {
    lassign $job command log
    set status 1
    if {[file exists $log.status]} {
      set channel [open $log.status]
      set status [string trim [read $channel]]
      close $channel
    }
    if {$status ne "0"} {
      fail "[lindex $command 0] exited with $status, see $log"
    }
  }
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# generated files keep their time stamps while their text stays the same, so the build is not redone
proc write_text {path text} {
  if {[file exists $path] && [read_text $path] eq $text} {
    return
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc timed {name body} {
  set start [clock seconds]
  uplevel 1 $body
  set seconds [expr {[clock seconds] - $start}]
  lappend ::step_times $name $seconds
  puts "idle power: $name $seconds s"
}

set step_times {}
set power_dir $out_dir/power/$case
file mkdir $out_dir/logs $out_dir/netlist $out_dir/models $out_dir/sim $out_dir/activity $power_dir

# design and bench
# IDLE_POWER_DESIGN names another design description, such as an ECO's with its patched bench
set design_file [expr {[info exists ::env(IDLE_POWER_DESIGN)] && $::env(IDLE_POWER_DESIGN) ne "" ? $::env(IDLE_POWER_DESIGN) : "designs/link_bridge.json"}]
set design [json::json2dict [read_text [need $design_file "design description"]]]
set bench_files {}
foreach file [dict get $design bench files] {
  lappend bench_files [need $file "bench file"]
}
set core_period_ns [dict get [lindex [dict get $design clocks] 0] period_ns]
set clock_periods {}
foreach clock [dict get $design clocks] {
  dict set clock_periods [dict get $clock port] [dict get $clock period_ns]
}
set sram_model [need rtl/model/fakeregfile_128x64.sv "SRAM model"]
set sdc_file [need constraints/link_bridge.func.sdc "functional constraints"]
set cell_models [need scripts/gate_cells.sv "sequential cell models"]
set wrapper [need scripts/idle_power_tb.sv "simulation wrapper"]
set kit_models $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell

# netlists: a routed level's own, else one written from its placed database; IDLE_POWER_STAGE=placed
# takes the placed databases of both, IDLE_POWER_DB_<level> names another database of that level, and
# IDLE_POWER_BUILD_<level> another routed build folder, such as an ECO's
set levels {link_bridge link_port}
set placed_only [expr {[info exists ::env(IDLE_POWER_STAGE)] && $::env(IDLE_POWER_STAGE) eq "placed"}]
set jobs {}
foreach level $levels {
  set build_dir build/$level
  if {[info exists ::env(IDLE_POWER_BUILD_$level)] && $::env(IDLE_POWER_BUILD_$level) ne ""} {
    set build_dir [need $::env(IDLE_POWER_BUILD_$level)/final.v "$level netlist"]
    set build_dir [file dirname $build_dir]
  }
  if {[file exists $build_dir/final.v] && !$placed_only} {
    set stage($level) routed
    set netlist($level) [need $build_dir/final.v "$level netlist"]
    set spef($level) [need $build_dir/final.spef "$level parasitics"]
    set level_source($level) $netlist($level)
    continue
  }
  set stage($level) placed
  set database($level) [need build/$level/6_place.odb "$level placed database"]
  if {[info exists ::env(IDLE_POWER_DB_$level)] && $::env(IDLE_POWER_DB_$level) ne ""} {
    set stage($level) [file rootname [file tail $::env(IDLE_POWER_DB_$level)]]
    set database($level) [need $::env(IDLE_POWER_DB_$level) "$level database"]
  }
  set netlist($level) $out_dir/netlist/$level.v
  set spef($level) $out_dir/netlist/$level.spef
  set level_source($level) $database($level)
  if {![up_to_date netlist_$level [list $database($level) scripts/idle_power_netlist.tcl] {} [list $netlist($level) $spef($level)]]} {
    lappend jobs [list [list env DB_FILE=$database($level) NETLIST_FILE=$netlist($level) SPEF_FILE=$spef($level) \
      openroad -exit -no_init -no_splash -threads 1 scripts/idle_power_netlist.tcl] $out_dir/logs/netlist_$level.log]
  }
}
timed netlists {
  run_jobs $jobs
  foreach level $levels {
    if {$stage($level) ne "routed"} {
      done netlist_$level
    }
  }
}

# a level without its clock tree takes ideal clocks everywhere
set routed [expr {$stage(link_bridge) eq "routed" && $stage(link_port) eq "routed"}]
set clocks [expr {$routed ? "propagated" : "ideal"}]
if {[info exists ::env(IDLE_POWER_CLOCKS)] && $::env(IDLE_POWER_CLOCKS) ne ""} {
  set clocks $::env(IDLE_POWER_CLOCKS)
}
if {$clocks ni {ideal propagated}} {
  fail "clocks are ideal or propagated, not $clocks"
}

# physical-only cells carry no signal and have no model
foreach level $levels {
  set text [read_text $netlist($level)]
  set removed [regsub -all -line {^\s*(TAPCELL|FILLER|FILLCELL|DECAP)\w*\s+\S+\s*\(\s*\);\s*$} $text {} text]
  if {[regexp -line {^\s*(TAPCELL|FILLER|FILLCELL|DECAP)\w*\s} $text line]} {
    fail "$level netlist: a physical-only cell with connections: $line"
  }
  set sim_netlist($level) $out_dir/netlist/${level}_cells.v
  write_text $sim_netlist($level) $text
  puts "idle power: $level netlist $netlist($level), $removed physical-only cells left out"
}
set top_text [read_text $sim_netlist(link_bridge)]
set partitions [regexp -all -line {^\s*link_port\s+u_port[0-3]\s} $top_text]
if {$partitions != 4} {
  fail "the top netlist instantiates link_port $partitions times, not as u_port0 to u_port3"
}
if {[regexp -line {^\s*module\s+link_port\M} $top_text]} {
  fail "the top netlist has a module link_port of its own"
}

# cell models for each threshold voltage: the kit's logic cells and the own sequential cells
set models {}
foreach tag {R L SL} {
  foreach group {AO OA SIMPLE INVBUF} {
    set source [need $kit_models/asap7sc7p5t_${group}_RVT_TT_201020.v "kit cell models"]
    lappend models [list $source $out_dir/models/${group}_$tag.v $tag]
  }
  lappend models [list $cell_models $out_dir/models/sequential_$tag.sv $tag]
}
set model_files {}
foreach model $models {
  lassign $model source target tag
  write_text $target [string map [list _ASAP7_75t_R _ASAP7_75t_$tag] [read_text $source]]
  lappend model_files $target
}

# Verilator traces the design's nets and the ports of every cell, which read_vcd maps onto pins. The
# bench stays out but for the file that connects the design, whose signals are the design's ports,
# and its real variables stay out too, because read_vcd misreads them. A file switched off here also
# loses every signal inlined into its modules, so the wrapper switches off its own variables.
set bench_top [dict get $design bench top]
set trace_config $out_dir/sim/trace.vlt
set config "`verilator_config\n"
set connecting {}
foreach file $bench_files {
  set text [read_text $file]
  if {![regexp -line "^\\s*module\\s+$bench_top\\M" $text]} {
    append config "tracing_off -file \"$file\"\n"
    continue
  }
  set connecting $file
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*(real|realtime|shortreal)\s} $line]} {
      append config "tracing_off -file \"$file\" -lines $number\n"
    }
  }
}
write_text $trace_config $config
if {$connecting eq {}} {
  fail "no bench file holds module $bench_top"
}

set sources [concat [list $trace_config] $model_files [list $sim_netlist(link_port) $sim_netlist(link_bridge) $sram_model] $bench_files [list $wrapper]]
set program $out_dir/sim/obj/bench
timed build {
  if {![up_to_date build $sources {} [list $program]]} {
    file delete -force $out_dir/sim/obj
    run_jobs [list [list [list verilator --binary --timing --timescale 1ns/1ps --top-module idle_power_tb \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
      --trace --trace-underscore --Mdir $out_dir/sim/obj -j $threads \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -o bench {*}$sources] $out_dir/logs/build.log]]
    done build
  }
}

# one run of the workload; it must pass, and its figures are returned
proc simulate {name arguments} {
  set log $::out_dir/logs/run_$name.log
  run_jobs [list [list [concat [list $::program] $::workload_plusargs [list +period_ns=$::core_period_ns +verilator+seed+1] $arguments] $log]]
  return [bench_figures $log]
}

proc bench_figures {log} {
  set text [read_text $log]
  if {![regexp -line {^BENCH PASS$} $text] || [regexp -line {^BENCH FAIL|^%Error} $text]} {
    fail "the workload does not pass on the netlists, see $log"
  }
  set figures {}
  foreach {line name value} [regexp -all -inline -line {^FIGURE (\S+) (\S+)$} $text] {
    dict set figures $name $value
  }
  return $figures
}

# the windows from a run without dumps, then one run per window that dumps from its start
timed simulation {
  set figures [simulate figures {}]
  foreach {window names} [list load $load_figures idle $idle_figures] {
    foreach name $names {
      if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
        fail "the workload prints no FIGURE $name"
      }
    }
    set start($window) [dict get $figures [lindex $names 0]]
    set end($window) [dict get $figures [lindex $names 1]]
    if {$end($window) <= $start($window)} {
      fail "the $window window ends before it starts"
    }
  }

  set jobs {}
  foreach window {load idle} {
    set dump($window) $out_dir/activity/run_$start($window).vcd
    set settings [list $workload_plusargs $core_period_ns $start($window)]
    if {![up_to_date dump_$start($window) [list $program] $settings [list $dump($window)]]} {
      lappend jobs [list [concat [list $program] $workload_plusargs [list +period_ns=$core_period_ns +verilator+seed+1 \
        +dump_file=$dump($window) +dump_from_ns=$start($window)]] $out_dir/logs/run_$start($window).log]
    }
  }
  run_jobs [lsort -unique $jobs]
  foreach window {load idle} {
    if {[bench_figures $out_dir/logs/run_$start($window).log] ne $figures} {
      fail "the run that dumps the $window window prints other figures than the run without dumps"
    }
    done dump_$start($window)
  }
}

# each window's own file: the dump from the window's first edge, cut after its last
proc cut_vcd {source target end_ns} {
  set in [open $source rb]
  if {![regexp {\$timescale\s+1ps\s+\$end} [read $in 4096]]} {
    fail "$source: not in 1 ps steps"
  }
  seek $in 0
  set marker "\n#[expr {round($end_ns * 1000.0)}]\n"
  set offset 0
  set tail {}
  set first {}
  set found -1
  while {![eof $in]} {
    set chunk [read $in 16777216]
    set text $tail$chunk
    if {$first eq {}} {
      if {[string first {$var real} $text] >= 0} {
        fail "$source: real variables, which read_vcd misreads"
      }
      regexp {\n#(\d+)\n} $text -> first
    }
    set at [string first $marker $text]
    if {$at >= 0} {
      set found [expr {$offset - [string length $tail] + $at + [string length $marker]}]
      break
    }
    set tail [string range $text end-[expr {[string length $marker] - 2}] end]
    incr offset [string length $chunk]
  }
  close $in
  if {$found < 0} {
    fail "$source: no step at $end_ns ns"
  }
  set in [open $source rb]
  set out [open $target wb]
  fcopy $in $out -size $found
  close $in
  close $out
  return $first
}

timed windows {
  foreach window {load idle} {
    set vcd($window) $power_dir/$window.vcd
    set first [cut_vcd $dump($window) $vcd($window) $end($window)]
    if {$first != round($start($window) * 1000.0)} {
      fail "$dump($window) starts at $first ps, not at the $window window's $start($window) ns"
    }
  }
}

# power of both windows, side by side
timed power {
  set jobs {}
  foreach window {load idle} {
    lappend jobs [list [list env RESULT_FILE=$power_dir/$window.result ANNOTATION_FILE=$power_dir/$window.annotation \
      PORT_NETLIST=$sim_netlist(link_port) TOP_NETLIST=$sim_netlist(link_bridge) SDC_FILE=$sdc_file \
      TOP_SPEF=$spef(link_bridge) PORT_SPEF=$spef(link_port) VCD_SCOPE=$vcd_scope VCD_FILE=$vcd($window) \
      CLOCKS=$clocks CLOCK_TRANSITION_PS=$ideal_clock_transition_ps CLOCK_PORTS=[dict keys $clock_periods] \
      sta -no_init -no_splash -exit -threads 1 [file normalize scripts/idle_power_report.tcl]] $power_dir/$window.log]
  }
  run_jobs $jobs
}

# activity coverage and clock periods, then the figures
foreach window {load idle} {
  if {![file exists $power_dir/$window.result]} {
    fail "no power result for the $window window, see $power_dir/$window.log"
  }
  set result($window) [string trim [read_text $power_dir/$window.result]]
  if {[catch {dict size $result($window)}] || ![dict exists $result($window) level_cells]} {
    fail "the $window power result does not parse"
  }
  dict for {level count} [dict get $result($window) level_cells] {
    if {$count == 0} {
      fail "$window window: no standard cell in $level, so a partition is not a flat netlist"
    }
  }

  set counts {}
  foreach {line origin count} [regexp -all -inline -line {^\s*(\S+)\s+(\d+)\s*$} [read_text $power_dir/$window.annotation]] {
    dict set counts $origin $count
  }
  if {![dict exists $counts unannotated] || ![dict exists $counts vcd]} {
    fail "the $window activity annotation report does not parse"
  }
  set pins 0
  foreach count [dict values $counts] {
    incr pins $count
  }
  set annotated($window) [list [expr {$pins - [dict get $counts unannotated]}] $pins]
  if {$pins == 0 || [dict get $counts unannotated] > $unannotated_limit_pct / 100.0 * $pins} {
    fail "$window window: [dict get $counts unannotated] of $pins pins have no activity"
  }

  dict for {port period_ns} $clock_periods {
    if {![dict exists $result($window) clock_ports $port]} {
      fail "$window window: no activity of clock port $port"
    }
    set density [dict get $result($window) clock_ports $port]
    set expected [expr {2.0e9 / $period_ns}]
    if {abs($density / $expected - 1.0) > $clock_tolerance} {
      fail [format "%s window: %s toggles %.4g times a second, not %.4g" $window $port $density $expected]
    }
  }
}

proc mw {watts} {
  return [format %.3f [expr {$watts * 1000.0}]]
}

# the summary goes to the terminal and beside the results
set summary [open $power_dir/summary.txt w]
proc say {line} {
  puts $line
  puts $::summary $line
}

say ""
set placed [expr {$stage(link_bridge) eq "placed" || $stage(link_port) eq "placed"}]
if {$placed} {
  say "Estimate: a placed level has no clock tree and placement parasitics, so its clock power is understated."
} elseif {!$routed} {
  say "Estimate: a level taken from a database before routing has placement parasitics."
} else {
  say "From the routed netlists and extracted parasitics."
}
if {$clocks eq "propagated" && $placed} {
  say "Clocks propagated, which before CTS reach the flops with slews of nanoseconds, far beyond the Liberty"
  say "tables, so the flops' clock power is overstated."
} elseif {$clocks eq "propagated"} {
  say "Clocks propagated."
} else {
  say "Clocks ideal, with $ideal_clock_transition_ps ps transitions."
}
foreach level $levels {
  say "$level $stage($level): $level_source($level), [clock format [file mtime $level_source($level)] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
}
say ""
say [format "%-6s %9s %9s %9s %8s %8s %8s %8s %8s %9s %7s %8s %10s" window start_ns end_ns cells_mW top_mW \
  port0_mW port1_mW port2_mW port3_mW clock_mW clock sram_mW annotated]
foreach window {load idle} {
  set levels_mw [lmap level {top u_port0 u_port1 u_port2 u_port3} {mw [dict get $result($window) levels $level]}]
  set cell_w [dict get $result($window) cell_w]
  lassign $annotated($window) done_pins all_pins
  say [format "%-6s %9.1f %9.1f %9s %8s %8s %8s %8s %8s %9s %6.1f%% %8s %9.2f%%" $window $start($window) $end($window) \
    [mw $cell_w] {*}$levels_mw [mw [dict get $result($window) clock_w]] \
    [expr {100.0 * [dict get $result($window) clock_w] / $cell_w}] [mw [dict get $result($window) macro_w]] \
    [expr {100.0 * $done_pins / $all_pins}]]
}
set ratio_pct [expr {100.0 * [dict get $result(idle) cell_w] / [dict get $result(load) cell_w]}]
say ""
say [format "cells: %d standard cells, SRAMs left out; annotated pins: %d of %d (load), %d of %d (idle)" \
  [dict get $result(load) cells] {*}$annotated(load) {*}$annotated(idle)]
say "steps: [join [lmap {name seconds} $step_times {string cat "$name $seconds s"}] {, }]"
say [format "idle over load, standard cells: %.2f%% (limit %.1f%%)" $ratio_pct $limit_pct]
if {$ratio_pct > $limit_pct} {
  say "IDLE POWER FAIL"
  close $summary
  exit 1
}
say "IDLE POWER PASS"
close $summary
