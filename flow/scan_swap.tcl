# Scan flop swap

set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_master_inverted [[ord::get_db] findMaster $scan_flop_inverted]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flop but the synchronizer stages, keeping its name and nets
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbpq?_[12]$} $master]} continue
  set name [$inst getName]
  if {[regexp $synchronizer_stage [plain_name $inst]]} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set scan_cell $scan_master
  if {[dict exists $nets Q_N]} {
    set scan_cell $scan_master_inverted
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_cell $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops to $scan_flop or, with Q_N in use, $scan_flop_inverted, [llength $kept] synchronizer stages kept"

# Move gate test pins that synthesis tied off onto scan_en
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set test_pin [$inst findITerm SCE]
  set net [$test_pin getNet]
  if {[upright_source $net] eq $scan_enable} continue
  set driver [net_driver $net]
  if {$driver ne "" && ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
    puts "scan swap: [$inst getName] has its test pin on logic, left as it is"
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr moved
}
puts "scan swap: $moved clock gates moved onto scan_en"

# Remove tie cells left without loads
remove_unloaded_ties
