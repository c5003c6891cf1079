# Misses against the open items

# Read the open items
# Each row's first word is a key, with * allowed.
proc read_open_items {file} {
  set ::open_items {}
  set ::open_items_file $file
  set ::misses 0
  set ::listed 0
  if {![file exists $file]} { return }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    lappend ::open_items [lindex [split $line] 0]
  }
  close $channel
}

# Report a miss, which fails unless a row names its key
proc miss {check key text} {
  foreach row $::open_items {
    if {[string match $row $key]} {
      puts "$check: $text, listed as $key"
      incr ::listed
      return
    }
  }
  puts "FAIL $check: $text (key $key)"
  incr ::misses
}
