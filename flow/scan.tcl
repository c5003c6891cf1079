# Scan insertion

source [file join [file dirname [info script]] setup.tcl]

# Read the floorplan
open_stage floorplan floorplan
apply_timing_setup
set block [ord::get_db_block]
set db [ord::get_db]

# Match an instance name against glob patterns
proc name_matches {name patterns} {
  set name [string map {\\ {}} $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Swap plain flops for scan flops
# Both flops have QN only, so the data path keeps its polarity. The scan master has more pins, so the
# database cannot swap it in place: a scan flop takes the plain flop's nets and name instead.
set swapped 0
set excluded {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master_name -> drive vt]} { continue }
  set name [$inst getName]
  if {[name_matches $name $scan_exclude_patterns] || [name_matches $name $scan_first_stage_patterns]} {
    lappend excluded $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin of $master_name"
  }
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $excluded] kept off the chains"
foreach name [lsort $excluded] {
  puts "scan: excluded $name"
}

# Find or make the net of a port
proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: port $port is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Connect the scan enable
# Clock gates take it on SE, so that every register is clocked in shift.
set scan_enable_net [port_net $block scan_en]
set scan_flops {}
set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    [$inst findITerm SE] connect $scan_enable_net
    lappend scan_flops $inst
  } elseif {[string match ICG* $master_name]} {
    set enable_pin [$inst findITerm SE]
    set enable_net [$enable_pin getNet]
    if {$enable_net eq "NULL" || [$enable_net getName] ne [$scan_enable_net getName]} {
      $enable_pin disconnect
      $enable_pin connect $scan_enable_net
      incr gates
    }
  }
}
puts "scan: $gates clock gates moved to scan_en"

# Place roughly for the chain order
global_placement -density $place_density
estimate_parasitics -placement

# Add the spare groups
# They are fixed where they are placed, and their flops join the chains of their clocks.
source [file join [file dirname [info script]] spares.tcl]
lappend scan_flops {*}[insert_spares $scan_enable_net]

# Order the flops by clock, then in strips along the rows
# Each clock domain stays in one run of the chain, so a chain crosses between domains at most once per domain.
set domain_of [dict create]
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_full_name $clock]
}
set clock_names [lsort $clock_names]
foreach clock $clock_names {
  foreach cell [all_registers -clock $clock -cells] {
    set name [get_full_name $cell]
    if {![dict exists $domain_of $name]} {
      dict set domain_of $name [lsearch $clock_names $clock]
    }
  }
}
set strip [ord::microns_to_dbu $scan_strip_height]
set keys {}
foreach inst $scan_flops {
  set name [$inst getName]
  set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : [llength $clock_names]}]
  lassign [$inst getLocation] x y
  set row [expr {int($y / $strip)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keys [list $domain $row $along $inst]
}
set ordered [lsort -command {apply {{a b} {
  foreach i {0 1 2} {
    set d [expr {[lindex $a $i] - [lindex $b $i]}]
    if {$d != 0} { return [expr {$d < 0 ? -1 : 1}] }
  }
  return 0
}}} $keys]

# Stitch the chains
# ASAP7 scan flops have QN only, so every stage inverts, which the shift test must allow for.
set flop_count [llength $ordered]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bit [expr {$scan_first_bit + $chain}]
  set begin [expr {($flop_count * $chain) / $scan_chains}]
  set end [expr {($flop_count * ($chain + 1)) / $scan_chains - 1}]
  set previous [port_net $block "scan_in\[$bit\]"]

  # Start the chain on the first clock's domain
  # The scan inputs are timed against the first clock (clk_core). A chain that began on a clk_port flop made
  # its scan input a path between clocks, whose hold at FF (-30.1 ps) the repairs could not pad without the
  # setup in shift (run r08, release build at commit 94bacbe). The first flop of that domain in the chain
  # moves to its head.
  set members [lmap key [lrange $ordered $begin $end] {lindex $key 3}]
  set head_clock [lindex $clock_names 0]
  set first [lsearch -exact [lmap inst $members {
    expr {[lsearch -exact [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_full_name $clock}] $head_clock] >= 0 \
      && [llength [get_property [get_pins [$inst getName]/CLK] clocks]] == 1}
  }] 1]
  if {$first > 0} {
    puts "scan: chain $bit starts on [[lindex $members $first] getName], the first flop clocked by $head_clock alone"
    set members [linsert [lreplace $members $first $first] 0 [lindex $members $first]]
  } elseif {$first < 0} {
    error "scan: chain $bit has no flop clocked by $head_clock alone"
  }
  dict set chain_members $bit $members
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Move scan_out from its tie to the chain's last flop
  set out_term [$block findBTerm "scan_out\[$bit\]"]
  set tie_net [$out_term getNet]
  $out_term disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $out_term connect $previous
  puts "scan: chain $bit has [expr {$end - $begin + 1}] flops, scan_in\[$bit\] to scan_out\[$bit\]"
}

# Record the chains
set record [open [stage_dir scan]/chains.txt w]
dict for {bit members} $chain_members {
  foreach inst $members {
    puts $record "$bit [$inst getName]"
  }
}
close $record
set record [open [stage_dir scan]/excluded.txt w]
foreach name [lsort $excluded] {
  puts $record $name
}
close $record

write_stage scan scan
write_verilog [stage_dir scan]/scan.v
