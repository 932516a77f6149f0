set out_dir [file normalize $::env(HANDOFF_DIR)]
set build_dir $::env(HANDOFF_BUILD_DIR)
set views $argv

# every input is checked before anything is copied, and a failed run leaves no manifest
file delete $out_dir/manifest.txt
if {[llength $views] == 0 || [llength $views] % 5 != 0} {
  puts "handoff: FAIL, the view list must hold five words a view"
  exit 1
}
set missing {}
foreach {level kind corner note file} $views {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  puts "handoff: FAIL, missing or empty:\n  [join $missing "\n  "]"
  exit 1
}

# one SPEF serves every corner only while the kit's extraction rules hold a single RC model
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set stream [open $rules]
set models 0
regexp -line {^DensityRate\s+(\d+)} [read $stream] -> models
close $stream
if {$models != 1} {
  puts "handoff: FAIL, $rules holds $models RC models, and the flow extracts one SPEF for every corner"
  exit 1
}

set commit [exec git rev-parse HEAD]
set changes [split [exec git status --porcelain -- . :!build] \n]

file mkdir $out_dir
set rows {}
foreach {level kind corner note file} $views {
  switch $kind {
    liberty {
      set name ${level}_$corner.lib
    }
    netlist {
      set name $level.v
    }
    sdc {
      set name $level.$corner.sdc
    }
    default {
      set name $level.$kind
    }
  }
  file mkdir $out_dir/$level
  file copy -force $file $out_dir/$level/$name
  set md5 [lindex [exec md5sum $out_dir/$level/$name] 0]
  lappend rows [list $level $kind $corner [file size $out_dir/$level/$name] $md5 $level/$name $note]
}

set stream [open $out_dir/manifest.txt.new w]
puts $stream "link_bridge hand-off views"
puts $stream "commit      $commit"
if {[llength $changes] == 0} {
  puts $stream "changes     none, the checkout matched the commit"
} else {
  puts $stream "changes     [llength $changes] paths uncommitted in the checkout:"
  foreach change $changes {
    puts $stream "              $change"
  }
}
if {$build_dir eq ""} {
  puts $stream "views       from build/, brought up to date by make in this checkout"
} else {
  puts $stream "views       from $build_dir as found, not rebuilt, so the commit above is the checkout's and the"
  puts $stream "            build may come from another; the SDC files come from the checkout"
}
if {[info exists ::env(HANDOFF_ECO)] && $::env(HANDOFF_ECO) ne ""} {
  set eco $::env(HANDOFF_ECO)
  puts $stream "eco         views noted eco come from the $eco ECO: link_port from link_port_$eco/, the top's GDS from"
  puts $stream "            link_bridge_$eco/, the released top streamed with that partition; the top's database is"
  puts $stream "            the released one, and so are its other views"
}
puts $stream "spef        the kit's extraction rules hold one RC model, so each level has one SPEF for SS, TT and FF"
puts $stream "estimate    timing through fakeregfile_128x64, whose only Liberty is typical and is read at every corner"
puts $stream ""
set columns "%-12s %-8s %-9s %10s  %-32s  %-30s %s"
puts $stream [format $columns level kind corner bytes md5 file note]
foreach row $rows {
  puts $stream [format $columns {*}$row]
}
close $stream
file rename -force $out_dir/manifest.txt.new $out_dir/manifest.txt
puts "handoff: PASS, [llength $rows] files and manifest.txt in $out_dir"
