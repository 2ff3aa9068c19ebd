lassign $argv source target port type table shift

set file [open $source]
set lines [split [read $file] \n]
close $file

# Walk to the pin, then its timing group of that type, then the table's first
# values line.
set state pin
set moved 0
set output {}
foreach line $lines {
  switch $state {
    pin {
      if {[string trim $line] eq "pin(\"$port\") \{"} {
        set state type
      }
    }
    type {
      if {[regexp {^\s*pin\(} $line]} {
        break
      }
      if {[regexp "timing_type\\s*:\\s*$type\\s*;" $line]} {
        set state table
      }
    }
    table {
      if {[regexp "^\\s*$table\\(" $line]} {
        set state values
      }
    }
    values {
      if {[regexp {^(\s*values\(")([-0-9.eE+]+)("\);\s*)$} $line -> head value tail]} {
        set line [format "%s%.5f%s" $head [expr {$value + $shift}] $tail]
        puts "move_model_arc: $port $type $table $value -> [expr {$value + $shift}] ps"
        set moved 1
        set state done
      }
    }
  }
  lappend output $line
}
if {!$moved} {
  puts "move_model_arc: no scalar $table under $type of pin $port in $source"
  exit 1
}
set file [open $target w]
puts -nonewline $file [join [concat $output [lrange $lines [llength $output] end]] \n]
close $file
