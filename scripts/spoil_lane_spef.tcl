# Spoiled copy of a lane SPEF
lassign $argv source copy factor
set input [open $source]
set output [open $copy w]
fconfigure $input -buffersize 1048576
fconfigure $output -buffersize 1048576

# Scale every capacitance, as slower wires everywhere in the lane would
set section ""
set scaled 0
while {[gets $input line] >= 0} {
  if {[regexp {^(\*\S+)} $line -> keyword]} {
    set section $keyword
  } elseif {$section eq "*CAP" && [regexp {^(\d+\s+\S+\s+(?:\S+\s+)?)(\S+)\s*$} $line -> head value]} {
    set line $head[expr {$value * $factor}]
    incr scaled
  }
  puts $output $line
}
close $input
close $output
puts "Spoiled: $copy has $scaled capacitances of $source scaled by $factor"
