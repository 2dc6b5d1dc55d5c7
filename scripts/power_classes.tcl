# Power class of every instance

set odb_file $::env(CLASSES_ODB)
set table_file $::env(CLASSES_TSV)

proc fail {message} {
  puts "FAIL power_classes: $message"
  exit 1
}

if {![file exists $odb_file]} {
  fail "no database $odb_file"
}
puts "power_classes: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set level [$block getName]

# Name each instance as the power analysis does
# The power report strips the escapes from bus brackets, so the names are stripped here too.
proc plain {name} {
  string map {\\ {}} $name
}

# Sort every instance into its class
# Every output net is looked at, since a cell with several outputs counts as clock tree when one of them is a
# clock net.
set rows {}
set counts {}
set sequential 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set outputs 0
  set clocked 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ni {OUTPUT INOUT}} continue
    incr outputs
    set net [[$inst getITerm $mterm] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {[$master isSequential]} {
    incr sequential
  }

  if {[string match RM_IHPSG13_* $name]} {
    set class SRAMs
  } elseif {[$master isBlock]} {
    set class partitions
  } elseif {$outputs == 0} {
    set class "no output"
  } elseif {$clocked} {
    set class "clock tree"
  } elseif {[$master isSequential]} {
    set class flops
  } elseif {[string match sg13g2_buf_* $name]} {
    set class "data buffers"
  } elseif {[string match sg13g2_dlygate* $name]} {
    set class "hold cells"
  } else {
    set class logic
  }
  lappend rows [list [plain [$inst getName]] $name $class]
  dict incr counts $class
}

# Refuse a database without sequential masters
# The flag comes from the Liberty files that the flow read. Without it every flop would count as logic.
if {$sequential == 0} {
  fail "$level: no instance has a sequential master, so the database carries no Liberty flags"
}

# Write the table
set stream [open $table_file.part w]
puts $stream "instance\tmaster\tclass"
foreach row [lsort -index 0 $rows] {
  puts $stream [join $row \t]
}
close $stream
file rename -force $table_file.part $table_file

dict for {class count} $counts {
  puts [format "power_classes: %s %-14s %7d" $level $class $count]
}
puts "power_classes: $level [llength $rows] instances into $table_file"
