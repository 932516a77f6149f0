package require json

source [file dirname [file normalize [info script]]]/cell_models.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set out_dir [file normalize $::env(FOUR_STATE_DIR)]
set views $::env(FOUR_STATE_VIEWS)
set skip_reset $::env(FOUR_STATE_SKIP_RESET)
set netlists [lmap file $::env(FOUR_STATE_NETLISTS) {file normalize $file}]

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# FOUR_STATE_DESIGN names another design description, such as an ECO's with its patched RTL
set design_file [expr {[info exists ::env(FOUR_STATE_DESIGN)] && $::env(FOUR_STATE_DESIGN) ne "" ? $::env(FOUR_STATE_DESIGN) : "designs/link_bridge.json"}]
set design [json::json2dict [read_text $root/$design_file]]
set rtl_files [lmap file [dict get $design files] {file join $root $file}]
set sram_model $root/rtl/model/fakeregfile_128x64.sv
file mkdir $out_dir
set models [cell_models $out_dir/cells]
set kit_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# each view compiles, then runs the same bench; a tool error or an unreadable file fails the view
proc compile_view {view view_dir} {
  global rtl_files sram_model netlists models root kit_lib_dir
  switch $view {
    rtl {
      set sources $rtl_files
    }
    elaborated {
      # the RTL as Yosys elaborates it, for a simulator that cannot read the RTL itself; an if on an
      # unknown condition becomes a multiplexer, so this view is more pessimistic than the RTL
      set slang_files [lsearch -all -inline -not -exact $rtl_files $sram_model]
      set commands {}
      foreach lib [list $kit_lib_dir/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz \
          $kit_lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
          $kit_lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $kit_lib_dir/fakeregfile_128x64.lib] {
        lappend commands "read_liberty -lib $lib"
      }
      lappend commands "read_slang --top link_bridge --keep-hierarchy [join $slang_files]"
      lappend commands "hierarchy -check -top link_bridge"
      lappend commands proc
      lappend commands opt_clean
      lappend commands "write_verilog -noattr $view_dir/link_bridge_elaborated.v"
      if {[catch {exec yosys -q -p [join $commands "; "] >& $view_dir/elaborate.log}]} {
        return [list "yosys failed, see $view_dir/elaborate.log"]
      }
      set sources [list $view_dir/link_bridge_elaborated.v $sram_model]
    }
    netlist {
      foreach file $netlists {
        if {![file exists $file]} {
          return [list "missing netlist $file"]
        }
      }
      set sources [concat $netlists [list $sram_model]]
    }
    default {
      return [list "unknown view $view"]
    }
  }
  set log $view_dir/compile.log
  if {![catch {exec iverilog -g2012 -o $view_dir/four_state.vvp $root/scripts/four_state_tb.sv {*}$sources {*}$models >& $log}]} {
    return {}
  }
  # errors first; Icarus also says sorry for what it only simulates coarsely, which is not fatal
  set found {error {} sorry {}}
  foreach line [split [read_text $log] "\n"] {
    if {[regexp {^(\S+:\d+): (error|sorry|syntax error)(.*)$} $line -> place kind message]} {
      set key [expr {$kind eq "sorry" ? "sorry" : "error"}]
      set entry "[string map [list $root/ {}] $place]: $kind$message"
      if {[lsearch -exact [dict get $found $key] $entry] < 0} {
        dict lappend found $key $entry
      }
    }
  }
  foreach key {error sorry} {
    if {[llength [dict get $found $key]] > 0} {
      return [dict get $found $key]
    }
  }
  return [list "iverilog failed, see $log"]
}

set failed {}
foreach view $views {
  set view_dir $out_dir/$view
  file mkdir $view_dir
  set start [clock seconds]
  set errors [compile_view $view $view_dir]
  if {[llength $errors] > 0} {
    puts "four-state $view: FAIL, Icarus cannot compile it:"
    foreach error $errors {
      puts "  $error"
    }
    lappend failed $view
    continue
  }
  set arguments {}
  if {$skip_reset ne ""} {
    lappend arguments +skip_reset=$skip_reset
  }
  set log $view_dir/simulate.log
  if {[catch {exec vvp -n $view_dir/four_state.vvp {*}$arguments >& $log}]} {
    puts "four-state $view: FAIL, vvp stopped, see $log"
    lappend failed $view
    continue
  }
  set seconds [expr {[clock seconds] - $start}]

  set verdict ""
  set summary ""
  set rows {}
  foreach line [split [read_text $log] "\n"] {
    if {[regexp {^OUTPUT (\S+)\s+last_unknown_ns\s+(\S+) unknown_samples_after_release (\d+) (PASS|FAIL)$} $line \
        -> name last count result]} {
      lappend rows [list $name $last $count $result]
    } elseif {[regexp {^FOUR_STATE (PASS|FAIL) (.*)$} $line -> verdict summary]} {
    } elseif {[regexp {^NOTE (.*)$} $line -> note]} {
      puts "four-state $view: $note"
    } elseif {[regexp -nocase {error|warning} $line]} {
      puts "four-state $view: simulation printed: $line"
      set verdict FAIL
    }
  }
  if {[llength $rows] == 0 || $verdict eq ""} {
    puts "four-state $view: FAIL, no result in $log"
    lappend failed $view
    continue
  }
  puts "four-state $view:"
  puts [format "%-18s %18s %26s  %s" output "last unknown (ns)" "unknown after release" result]
  foreach row $rows {
    lassign $row name last count result
    puts [format "%-18s %18s %26s  %s" $name [expr {$last < 0 ? "never" : $last}] $count $result]
  }
  puts "four-state $view: $verdict, $summary, $seconds s"
  if {$verdict ne "PASS"} {
    lappend failed $view
  }
}

if {[llength $failed] > 0} {
  puts "four-state: FAIL ([join $failed {, }])"
  exit 1
}
puts "four-state: PASS ([join $views {, }])"
