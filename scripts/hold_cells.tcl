# hold cells of a stage's database, counted by the endpoint they pad
read_db $::env(DB)
set block [ord::get_db_block]

proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match fakeregfile_* $master]} {
    return "memory [regsub {\[.*} $pin {}]"
  }
  if {$master eq "ofb_lane"} {
    return "lane pin [regsub {\[.*} $pin {}]"
  }
  if {$pin eq "SI"} {
    return "scan input"
  }
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
    return "logic"
  }
  set unit [lindex [split $name .] 0]
  regsub {_[0-9]+$} $unit {} unit
  return "register $unit $pin"
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set frontier [list $inst]
  set classes {}
  set depth 0
  while {[llength $frontier] > 0} {
    incr depth
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} continue
          set sink_inst [$sink getInst]
          set class [endpoint_class $sink]
          if {[string match hold* [$sink_inst getName]] || ($class eq "logic" && $depth < 8)} {
            lappend next $sink_inst
          } else {
            lappend classes $class
          }
        }
        foreach port [$net getBTerms] {
          lappend classes "output port"
        }
      }
    }
    set frontier $next
  }
  foreach class [lsort -unique $classes] {
    dict incr counts $class
  }
}

puts "hold cells $total"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%6d  %s" $count $class]
}
