# Abstract check

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh flow/check_abstract.tcl ABSTRACT.lef LAYOUT.def"
  exit 2
}
lassign $argv lef_file def_file
source flow/settings.tcl
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# Read the die and the pins of the layout
puts "check_abstract: reading $def_file"
set source [open $def_file]
set units ""
set die {}
set def_pins {}
set in_pins 0
while {[gets $source line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
    set die [list $x1 $y1 $x2 $y2]
  } elseif {[string match "PINS *" $line]} {
    set in_pins 1
  } elseif {[string match "END PINS*" $line]} {
    break
  } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET} $line -> name]} {
    dict set def_pins $name [expr {[string match "*+ USE POWER*" $line] || [string match "*+ USE GROUND*" $line]
      || [string match "*+ SPECIAL*" $line] ? "supply" : "signal"}]
  }
}
close $source
if {$units eq "" || ![llength $die] || ![dict size $def_pins]} {
  puts "check_abstract: FAIL: no units, die or pins found in $def_file"
  exit 1
}
lassign $die x1 y1 x2 y2
set width [expr {($x2 - $x1) / double($units)}]
set height [expr {($y2 - $y1) / double($units)}]
puts [format "check_abstract: die %.3f by %.3f um, %d pins" $width $height [dict size $def_pins]]

# Read the abstract
puts "check_abstract: reading $lef_file"
set source [open $lef_file]
set text [read $source]
close $source
set macro ""
set class ""
set size {}
set lef_pins {}
set obstructions {}
set section ""
set layer ""
set number 0
foreach line [split $text "\n"] {
  incr number
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$keyword eq "" || [string match "#*" $keyword]} continue
  if {$keyword eq "MACRO"} {
    set macro [lindex $words 1]
  } elseif {$keyword eq "CLASS" && $section eq ""} {
    set class [lindex $words 1]
  } elseif {$keyword eq "SIZE"} {
    set size [list [lindex $words 1] [lindex $words 3]]
  } elseif {$keyword eq "PIN"} {
    set section pin
    set pin [lindex $words 1]
    dict set lef_pins $pin use ""
    dict set lef_pins $pin shapes {}
  } elseif {$keyword eq "OBS"} {
    set section obstruction
  } elseif {$keyword eq "END" && $section eq "pin" && [lindex $words 1] eq $pin} {
    set section ""
  } elseif {$keyword eq "END" && $section eq "obstruction" && [llength $words] == 1} {
    set section ""
  } elseif {$keyword eq "USE" && $section eq "pin"} {
    dict set lef_pins $pin use [string trimright [lindex $words 1] ";"]
  } elseif {$keyword eq "LAYER" && $section ne "" && [lindex $words end] eq ";" && [llength $words] == 3} {
    set layer [lindex $words 1]
  } elseif {$keyword eq "RECT" && $section ne ""} {
    set box [lrange $words 1 4]
    if {[llength $box] != 4 || [llength [lsearch -all -not -regexp $box {^-?[0-9.]+$}]]} {
      fail "line $number: cannot read '$line'"
      continue
    }
    if {$section eq "pin"} {
      dict set lef_pins $pin shapes [concat [dict get $lef_pins $pin shapes] [list [list $layer {*}$box]]]
    } else {
      dict lappend obstructions $layer $box
    }
  }
}
puts "check_abstract: macro $macro, [dict size $lef_pins] pins, obstructions on [join [dict keys $obstructions] {, }]"

# Outline
if {$macro ne $design} {
  fail "the abstract's macro is '$macro', not $design"
}
if {$class ne "BLOCK"} {
  fail "the macro's class is '$class', not BLOCK"
}
if {[llength $size] != 2 || abs([lindex $size 0] - $width) > 0.001 || abs([lindex $size 1] - $height) > 0.001} {
  fail "the macro's size is '$size', not the die's $width by $height um"
}

# Signal pins, each on its floorplanned edge and layer
set edge_layers [dict create left $pin_layer_horizontal right $pin_layer_horizontal \
  top $pin_layer_vertical bottom $pin_layer_vertical]
set placed 0
dict for {name kind} $def_pins {
  if {$kind ne "signal"} continue
  set edge ""
  dict for {side patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    fail "pin $name has no floorplanned edge"
    continue
  }
  if {![dict exists $lef_pins $name]} {
    fail "pin $name is missing from the abstract"
    continue
  }
  set shapes [dict get $lef_pins $name shapes]
  if {![llength $shapes]} {
    fail "pin $name has no shape"
    continue
  }
  set on_edge 0
  foreach shape $shapes {
    lassign $shape layer left bottom right top
    if {$layer ne [dict get $edge_layers $edge]} {
      fail "pin $name is on $layer, not [dict get $edge_layers $edge]"
    }
    switch $edge {
      left   { set touches [expr {abs($left) < 0.001}] }
      right  { set touches [expr {abs($right - $width) < 0.001}] }
      bottom { set touches [expr {abs($bottom) < 0.001}] }
      top    { set touches [expr {abs($top - $height) < 0.001}] }
    }
    if {$touches} {
      set on_edge 1
    }
  }
  if {!$on_edge} {
    fail "pin $name does not reach the $edge edge"
  } else {
    incr placed
  }
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $def_pins $name]} {
    fail "pin $name of the abstract is not in the layout"
  }
}
puts "check_abstract: $placed signal pins on their edges"

# Supply pins on TopMetal1 alone
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $lef_pins $name]} {
    fail "supply pin $name is missing"
    continue
  }
  if {[dict get $lef_pins $name use] ne $use} {
    fail "pin $name has use '[dict get $lef_pins $name use]', not $use"
  }
  set layers [lsort -unique [lmap shape [dict get $lef_pins $name shapes] { lindex $shape 0 }]]
  if {$layers ne $top_supply_layer} {
    fail "pin $name is on '$layers', not $top_supply_layer alone"
  } else {
    puts "check_abstract: $name has [llength [dict get $lef_pins $name shapes]] shapes on $top_supply_layer"
  }
}

# Obstructions on every signal layer, none on the supply and chip layers
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {![dict exists $obstructions $layer]} {
    fail "no obstruction on $layer"
  }
}
foreach layer [list $top_supply_layer TopVia1] {
  if {[dict exists $obstructions $layer]} {
    fail "an obstruction on $layer covers the supply pins"
  }
}
foreach word {TopMetal2 TopVia2} {
  if {[regexp "\\m$word\\M" $text]} {
    fail "the abstract uses $word, which belongs to the chip"
  }
}

if {[llength $failures]} {
  puts "check_abstract: FAIL, [llength $failures] problems in $lef_file"
  exit 1
}
puts "check_abstract: PASS $lef_file"
