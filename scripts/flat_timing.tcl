set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set out_dir $::env(FLAT_OUT)

proc stop {message} {
  puts "flat timing $::corner/$::mode: $message"
  exit 1
}

# PROCEDURES
proc figure {name value {form %.1f}} {
  global corner mode out_dir
  set handle [open $out_dir/figures.txt a]
  puts $handle "${corner}_${mode}_$name [format $form $value]"
  close $handle
}

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports -quiet $name]
  }
  return $found
}

# Partition instance of a pin or port, or the top.
proc level_of {name} {
  global instances
  set head [lindex [split $name /] 0]
  if {$head ne $name && [dict exists $instances $head]} {
    return $head
  }
  return top
}

proc path_kind {path} {
  set from [level_of [get_full_name [get_property $path startpoint]]]
  set to [level_of [get_full_name [get_property $path endpoint]]]
  if {$from eq "top" && $to eq "top"} {
    return top
  }
  if {$from eq $to} {
    return "inside $from"
  }
  return "crossing $from to $to"
}

# Worst path of those that the options select, over every path group, as slack, startpoint and endpoint.
proc worst_path {side args} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc own_figure {report name} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {[regexp -nocase "\"$name\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $text -> value]} {
    return [expr {1000.0 * $value}]
  }
  return ""
}

# INPUTS
# FLAT_BLOCKS holds module, netlist and SPEF of each partition; FLAT_OWN_REPORTS holds level and
# sign-off report. Every file named must be there.
set libs $::env(FLAT_LIBS)
set blocks $::env(FLAT_BLOCKS)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set sdc $::env(FLAT_SDC)
set block_sdcs $::env(FLAT_BLOCK_SDCS)
set own_reports $::env(FLAT_OWN_REPORTS)
set signoff_corner $::env(FLAT_SIGNOFF_CORNER)

set missing {}
set inputs [concat $libs $top_netlist $top_spef $sdc $block_sdcs]
foreach {module netlist spef} $blocks {
  lappend inputs $netlist $spef
}
foreach {level report} $own_reports {
  lappend inputs $report
}
foreach path $inputs {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  stop "missing [join $missing {, }]"
}

file mkdir $out_dir
file delete -force $out_dir/figures.txt $out_dir/compare.txt

# DESIGN
foreach lib $libs {
  read_liberty $lib
}
# A later module of the same name replaces an earlier one without a word, so the partitions' netlists
# are read after the top's, which may hold empty modules for them.
read_verilog $top_netlist
foreach {module netlist spef} $blocks {
  read_verilog $netlist
}
link_design -hier $top
report_units

# Each partition module must come from its own netlist and stand at the top as a hierarchical
# instance; a module that is also a library cell or a stub would hide its logic.
set instances {}
foreach {module netlist spef} $blocks {
  set found [get_cells -quiet * -filter "ref_name == $module"]
  if {[llength $found] == 0} {
    stop "$top has no instance of $module"
  }
  foreach inst $found {
    set name [get_full_name $inst]
    set leaves [get_cells -quiet $name/* -filter "is_hierarchical == false"]
    if {![get_property $inst is_hierarchical] || [llength $leaves] == 0} {
      stop "$name ($module) holds no cells of $netlist"
    }
    dict set instances $name $spef
    puts "instance $name: $module, [llength $leaves] cells, parasitics $spef"
  }
}
foreach inst [get_cells -quiet * -filter "is_hierarchical == true"] {
  if {![dict exists $instances [get_full_name $inst]]} {
    stop "[get_full_name $inst] ([get_property $inst ref_name]) has no parasitics named"
  }
}

# PARASITICS
proc read_parasitics {} {
  global top_spef instances
  read_spef $top_spef
  dict for {inst spef} $instances {
    read_spef -path $inst $spef
  }
}
read_parasitics

# A driver without parasitics counts only if its net has a load; tie cells and open memory outputs
# have none.
set listing $out_dir/unannotated.txt
report_parasitic_annotation -report_unannotated > $listing
set handle [open $listing]
set unannotated {}
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [pin_or_port $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
close $handle
if {[llength $unannotated] > 0} {
  stop "[llength $unannotated] loaded drivers have no parasitics, such as [lrange $unannotated 0 4]"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's constraints see the partitions only through their views, so they lack two kinds of line
# that act inside them: derates of library cells (the memories, which have a typical view only) and
# bounds between the clocks (the crossings of the translation partition). Both are taken over as they
# stand. Every path between the clocks ends in the translation partition, so the bounds hold no top
# path that the partition's own run would not also hold.
# The translation partition bounds its crossings by the shorter period of the mode.
set crossing_bound [expr {min([get_property [get_clocks clk_core] period], [get_property [get_clocks clk_pcie] period])}]
foreach path $block_sdcs {
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    set kept [regexp {^set_timing_derate .*get_lib_cells} $line]
    if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path) .*-from \[get_clocks \S+\] -to \[get_clocks \S+\]} $line]} {
      set kept 1
    }
    if {$kept} {
      puts "from $path: $line"
      eval $line
    }
  }
  close $handle
}

# The constraints set the output loads after the parasitics were read, and a load set so late can be
# timed wrongly until the parasitics are read again.
read_parasitics

# WHOLE DESIGN
set sides {setup max hold min}
set path_count 20
foreach {check side} $sides {
  figure ${check}_wns_ps [worst_slack -$side]
  figure ${check}_tns_ps [total_negative_slack -$side]
  figure ${check}_failing_endpoints [sta::endpoint_violation_count $side] %d
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $out_dir/$check.rpt

  set handle [open $out_dir/${check}_paths.txt w]
  puts $handle [format "%10s  %-28s  %s" slack_ps kind "startpoint -> endpoint"]
  set paths [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
    puts $handle [format "%10.1f  %-28s  %s -> %s" [get_property $path slack] [path_kind $path] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $handle
}

# SLACK BY WHERE PATHS START AND END
# Inside: from and to the cells of one partition instance. Crossing: through a pin of any partition
# instance. Top: from the top's own cells and inputs to its cells and outputs. A path that leaves a
# partition and comes back counts as inside and as crossing.
set top_cells [get_cells * -filter "is_hierarchical == false"]
set selections {}
set boundary {}
dict for {inst spef} $instances {
  set cells [get_cells $inst/* -filter "is_hierarchical == false"]
  dict set selections "inside $inst" [list -from $cells -to $cells]
  lappend boundary {*}[get_pins $inst/*]
}
if {[llength $boundary] > 0} {
  dict set selections crossing [list -through $boundary]
}
dict set selections top [list -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]]

set handle [open $out_dir/by_kind.txt w]
puts $handle [format "%-6s  %-16s  %10s  %s" check kind slack_ps "startpoint -> endpoint"]
foreach {check side} $sides {
  set inside ""
  dict for {kind options} $selections {
    set worst [worst_path $side {*}$options]
    if {[llength $worst] == 0} {
      stop "no $check path for $kind"
    }
    lassign $worst slack from to
    puts $handle [format "%-6s  %-16s  %10.1f  %s -> %s" $check $kind $slack $from $to]
    report_checks -path_delay $side -from [pin_or_port $from] -to [pin_or_port $to] -fields {slew cap fanout} -digits 1 \
      > $out_dir/${check}_[string map {" " _} $kind].rpt
    figure ${check}_[string map {" " _} $kind]_ps $slack
    set worst_of($check,$kind) $slack
    if {[string match inside* $kind] && ($inside eq "" || $slack < $inside)} {
      set inside $slack
    }
  }
  if {$inside ne ""} {
    figure ${check}_inside_ps $inside
  }
}
close $handle

# AGAINST EACH LEVEL'S OWN SIGN-OFF
# Each partition's own figure stands against the worst of its instances inside, and the top's against
# the worst of its own and crossing paths, which its run times through the partitions' views.
set handle [open $out_dir/compare.txt w]
puts $handle [format "%-8s  %-6s  %-12s  %10s  %10s  %10s" level check paths flat_ps own_ps flat-own]
foreach {level report} $own_reports {
  foreach {check side} $sides {
    set own [own_figure $report ${check}_slack_${mode}_${signoff_corner}_ns]
    set flat ""
    set paths ""
    if {$level eq $top} {
      set flat $worst_of($check,top)
      set paths top
      if {[info exists worst_of($check,crossing)]} {
        set flat [expr {min($flat, $worst_of($check,crossing))}]
        set paths top+crossing
      }
    }
    foreach {module netlist spef} $blocks {
      if {$module ne $level} {
        continue
      }
      foreach inst [get_cells * -filter "ref_name == $module"] {
        set slack $worst_of($check,inside [get_full_name $inst])
        if {$flat eq "" || $slack < $flat} {
          set flat $slack
          set paths [get_full_name $inst]
        }
      }
    }
    if {$flat eq ""} {
      stop "$level of $report is neither $top nor a partition"
    }
    if {$own eq ""} {
      puts "note: $report has no ${check}_slack_${mode}_${signoff_corner}_ns"
      puts $handle [format "%-8s  %-6s  %-12s  %10.1f  %10s  %10s" $level $check $paths $flat none none]
    } else {
      puts $handle [format "%-8s  %-6s  %-12s  %10.1f  %10.1f  %10.1f" $level $check $paths $flat $own [expr {$flat - $own}]]
    }
  }
}
close $handle

puts "flat timing $corner/$mode: [dict size $instances] partition instances, figures in $out_dir/figures.txt"
