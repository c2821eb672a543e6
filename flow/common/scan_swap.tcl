# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Scan twin and output pin of each plain flop
# ASAP7's scan flops have QN only, so a flop with Q gets an inverter behind QN.
# Flops with an asynchronous reset have no twin and stay as they are.
set twins {
  DFFHQNx1 {SDFHx1 QN} DFFHQNx2 {SDFHx2 QN} DFFHQNx3 {SDFHx3 QN} DFFHQx4 {SDFHx4 Q}
  DFFLQNx1 {SDFLx1 QN} DFFLQNx2 {SDFLx2 QN} DFFLQNx3 {SDFLx3 QN} DFFLQx4 {SDFLx4 Q}
}

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} {
  utl::error FLW 910 "The design has no scan_en port"
}
set enable_net [$scan_en getNet]

proc pin_net {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Swap each plain flop for its twin under the same name
set swapped 0
set inverted 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]\w+)_ASAP7_75t_(R|L|SL)$} $name -> base vt]} {
    if {[regexp {^DFF} $name]} {
      incr kept
    }
    continue
  }
  if {![dict exists $twins $base]} {
    incr kept
    continue
  }
  lassign [dict get $twins $base] twin output
  set master [$db findMaster ${twin}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 911 "No scan twin ${twin}_ASAP7_75t_$vt in the libraries"
  }

  set inst_name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set d_net [pin_net $inst D]
  set clk_net [pin_net $inst CLK]
  set out_net [pin_net $inst $output]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $master $inst_name]
  $flop setOrient $orient
  $flop setLocation {*}$location
  if {$status ne "NONE"} {
    $flop setPlacementStatus $status
  }
  [$flop findITerm D] connect $d_net
  [$flop findITerm CLK] connect $clk_net
  [$flop findITerm SE] connect $enable_net

  # Restore the Q polarity with an inverter
  if {$out_net ne "NULL" && $output eq "QN"} {
    [$flop findITerm QN] connect $out_net
  } elseif {$out_net ne "NULL"} {
    set qn_net [odb::dbNet_create $block ${inst_name}_qn]
    [$flop findITerm QN] connect $qn_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${inst_name}_qn_inv]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $out_net
    incr inverted
  }
  incr swapped
}

# Open every clock gate for scan
# Gates that synthesis inferred have their SE tied low; gates in the RTL already
# have scan_en, perhaps through buffers.
proc enable_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      return tie
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return logic
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return logic
}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set net [$se getNet]
  set source [expr {$net eq "NULL" ? "none" : [enable_source $net]}]
  if {$source eq "scan_en"} {
    continue
  }
  if {$source ni {none tie}} {
    utl::error FLW 912 "Clock gate [$inst getName] has its SE driven by $source"
  }
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    $se disconnect
    if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
      if {$driver ne "NULL"} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $net
    }
  }
  $se connect $enable_net
  incr gates
}

puts "Scan swap: $swapped flops swapped ($inverted with an inverter), $kept left as they are, $gates clock gates opened to scan_en"
