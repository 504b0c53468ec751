# ==============================================================================
# scan_replace.tcl -- plain flops to scan flops
# ==============================================================================

# Every flop but a synchronizer's first stage becomes its scan twin, with SCE
# on scan_en. SCD stays open until the chains are stitched after placement.
# This runs before the power grid exists, since OpenROAD's own scan_replace
# crashes on IHP once the grid is built.

set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# First stages: the meta register of every sru_sync, reset synchronizers
# included, by the flop's name after synthesis (NAME.meta$_DFF... or
# NAME.meta[BIT]$_DFF..., with the brackets escaped in the database)
set first_stage {\.meta(\\?\[[0-9]+\\?\])?\$}

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_en [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if {$scan_en eq "NULL"} {
  utl::error FLW 921 "scan_en pad drives no net"
}

set replaced 0
set kept     {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} { continue }
  set name [$inst getName]
  if {[regexp $first_stage $name]} {
    lappend kept $name
    continue
  }

  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  dict for {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_en
  incr replaced
}

utl::info FLW 922 "scan: $replaced flops replaced, [llength $kept] synchronizer first stages kept"
if {$replaced == 0} {
  utl::error FLW 923 "scan: no flop was replaced"
}

# Clock gates
# The gates that synthesis inferred come with SCE on a tie cell. Each is
# moved to scan_en, as the RTL's own gates are, so that shift opens them.
set gates 0
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
  incr gates
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  if {$net ne "NULL" && [$net getName] eq [$scan_en getName]} { continue }

  set tie ""
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
      set tie [$driver getInst]
    } else {
      utl::error FLW 924 "scan: [$inst getName]/SCE is on [$net getName], neither scan_en nor a tie"
    }
  }
  $sce disconnect
  $sce connect $scan_en
  if {$tie ne "" && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  incr moved
}
utl::info FLW 925 "scan: $gates clock gates with SCE on [$scan_en getName], $moved of them moved from a tie"
