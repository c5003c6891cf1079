# Equivalence job for a synthesized netlist

# Read the words of the command line
# Each word is name=value: top, clocks, libs and findings are needed.
set option [dict create wall 3600 threads 8 scan 0 golden_x free]
foreach word $argv {
  set at [string first = $word]
  if {$at < 1} {
    error "eqcheck_job: word '$word' is not name=value"
  }
  dict set option [string range $word 0 [expr {$at - 1}]] [string range $word [expr {$at + 1}] end]
}
foreach name {top clocks libs findings} {
  if {![dict exists $option $name]} {
    error "eqcheck_job: $name=... is missing"
  }
}

# Note the reference's unknowns
# Where the reference holds x (a read past an array's end, an undriven net, a full or parallel case), the
# netlist must still agree for every value of that x under golden_x free, the default. golden_x=dont_care lets
# any value pass there, and is given only where the findings name such x and the stricter job fails.
set open_kinds {}
set findings [open [dict get $option findings]]
foreach line [split [read $findings] \n] {
  set kind [lindex $line 0]
  if {$kind in {x undriven full_case parallel_case} && $kind ni $open_kinds} {
    lappend open_kinds $kind
  }
}
close $findings
set golden_x [dict get $option golden_x]
puts stderr "eqcheck_job: reference findings [expr {[llength $open_kinds] ? $open_kinds : "none"}], golden_x $golden_x"

# Quote a list for the job file
proc yaml_list {items} {
  return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}

# Write the job
# Several clocks take control_rule off, so pulses on clocks and resets and the crossings are not looked for.
# For a netlist with stitched chains (scan=1) scan_en is held low; the caller takes the scan outputs off both
# designs.
set top [dict get $option top]
puts "input_paths:"
puts {  - ['in/ref.v', 'in/ref.v.boxes']}
puts {  - ['in/net.v', 'in/ref.v.boxes']}
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [yaml_list [dict get $option libs]]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"
puts "clock: [yaml_list [dict get $option clocks]]"
puts {hints: ['in/stages']}
puts "control_rule: off"
if {[dict get $option scan]} {
  puts "constants: {scan_en: 0}"
}
puts "budget_wall_s: [dict get $option wall]"
puts "threads: [dict get $option threads]"
puts "report_json: 'report.json'"
puts "log_file: 'eqcheck.log'"
