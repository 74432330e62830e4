# CELL KINDS
set kinds [dict create]
proc kind {ref} {
  global kinds
  if {[dict exists $kinds $ref]} { return [dict get $kinds $ref] }
  set cell [lindex [get_lib_cells -quiet */$ref] 0]
  if {[string match sg13g2_IOPad* $ref]} {
    set kind pad
  } elseif {[string match RM_IHPSG13* $ref]} {
    set kind sram
  } elseif {[string match sg13g2_*lgcp* $ref]} {
    set kind gate
  } elseif {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
    set kind buffer
  } elseif {[regexp {^sg13g2_(s?dfr|sdfb|dfs|edf|dl[hl]r?q?_)} $ref]} {
    set kind flop
  } elseif {$cell eq ""} {
    set kind none
  } else {
    set kind logic
  }
  dict set kinds $ref $kind
  return $kind
}

proc output_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} { lappend pins $pin }
  }
  return $pins
}

# CLOCK NETWORKS
# Each tree is walked from its root through pads and buffers. A gate puts everything behind it one level
# down: group(inst) holds the tree part, level(inst) the number of gates above it, parent(inst) the nearest
# gate above it and fanout(inst) the clock loads an instance drives.
array set group {}
array set level {}
array set parent {}
array set sinks {}
array set children {}
array set fanout {}
array set tree_of {}

proc tree_group {tree kind depth} {
  if {$tree eq "core_clk"} {
    switch $kind {
      buffer { return [expr {$depth == 0 ? "trunk" : "behind gates"}] }
      gate { return [expr {$depth == 0 ? "gates on the trunk" : "gates behind gates"}] }
    }
  }
  switch $kind {
    buffer { return [expr {$depth == 0 ? "$tree tree" : "$tree behind gates"}] }
    gate { return "$tree gates" }
  }
}

proc walk {tree root_pins} {
  global group level parent sinks children fanout tree_of
  set queue [lmap pin $root_pins {list $pin 0 "" [get_full_name [$pin instance]]}]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] driver depth gate source
    set queue [lrange $queue 1 end]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || $net eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[info exists group($name)]} continue
      set kind [kind [get_property $inst ref_name]]
      set parent($name) $gate
      set level($name) $depth
      set tree_of($name) $tree
      lappend fanout($source) $name
      switch $kind {
        pad {
          set group($name) pad
          foreach out [output_pins $inst] { lappend queue [list $out $depth $gate $name] }
        }
        buffer {
          set group($name) [tree_group $tree buffer $depth]
          foreach out [output_pins $inst] { lappend queue [list $out $depth $gate $name] }
        }
        gate {
          set group($name) [tree_group $tree gate $depth]
          if {$gate ne ""} { lappend children($gate) $name }
          foreach out [output_pins $inst] { lappend queue [list $out [expr {$depth + 1}] $name $name] }
        }
        flop {
          set group($name) "flops $tree [expr {$depth > 0 ? "gated" : "ungated"}]"
          if {$gate ne ""} { lappend sinks($gate) $name }
        }
        sram {
          set group($name) "sram $name"
        }
        default {
          set group($name) "logic on $tree"
        }
      }
    }
  }
}

proc pad_outputs {port} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets $port]] {
    if {[string match sg13g2_IOPadIn* [get_property [$pin instance] ref_name]]} {
      set pins [concat $pins [output_pins [$pin instance]]]
    }
  }
  return $pins
}

# head_clk starts at the kept buffer behind the divider register, which is a core_clk flop.
walk core_clk [pad_outputs core_clk]
walk link_clk [pad_outputs link_clk]
walk tck [pad_outputs tck]
set head_buffer [get_cells u_core.u_backend.u_head_serializer.u_head_clk_buf]
set group([get_full_name $head_buffer]) "head_clk tree"
walk head_clk [output_pins $head_buffer]

# Unit of a gate: the common prefix of the registers behind it and behind its lower gates.
proc gate_registers {gate} {
  global sinks children
  set names [expr {[info exists sinks($gate)] ? $sinks($gate) : {}}]
  if {[info exists children($gate)]} {
    foreach lower $children($gate) { set names [concat $names [gate_registers $lower]] }
  }
  return $names
}

proc common_prefix {names} {
  if {[llength $names] == 0} { return "(no registers)" }
  set prefix [split [lindex $names 0] .]
  foreach name [lrange $names 1 end] {
    set parts [split $name .]
    set length 0
    while {$length < [llength $prefix] && [lindex $prefix $length] eq [lindex $parts $length]} { incr length }
    set prefix [lrange $prefix 0 [expr {$length - 1}]]
  }
  return [join $prefix .]
}

# Root gate of an instance: the gate on the trunk above it.
proc root_gate {name} {
  global parent
  set gate ""
  while {[info exists parent($name)] && $parent($name) ne ""} {
    set name $parent($name)
    set gate $name
  }
  return $gate
}

set gates [lsort [lmap name [array names group] {expr {[kind [get_property [get_cells $name] ref_name]] eq "gate" ? $name : [continue]}}]]

# An RTL gate is named for its unit, a synthesis gate by its registers.
set unit [dict create]
foreach gate $gates {
  if {[regexp {^(.*)\.u_[a-z_]+gate\.u_cell$} $gate -> owner]} {
    dict set unit $gate $owner
  } else {
    dict set unit $gate [common_prefix [gate_registers $gate]]
  }
}
