# Memory output registers
# Every SRAM output feeds one register, and the pin's 64 fF limit leaves room for little wire. Global placement put
# some of them 280 um from their pins, beside the rest of their queue, so they go to the first row below the
# memory's halo, under their own pins, before the cells are legalized.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set buffers {}
foreach memory [$block getInsts] {
  set master [$memory getMaster]
  if { ![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]] } {
    continue
  }

  # Find the highest row below the memory
  set bottom [[$memory getBBox] yMin]
  set row_y ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $bottom && [$box xMin] <= [[$memory getBBox] xMax] && [$box xMax] >= [[$memory getBBox] xMin] } {
      if { $row_y eq "" || [$box yMin] > $row_y } {
        set row_y [$box yMin]
      }
    }
  }
  if { $row_y eq "" } {
    utl::error FLW 960 "No row below [$memory getName]"
  }

  # Put each output's register under its pin
  # Timing-driven placement may have buffered the net already, and with the register beside the pin those
  # buffers only add delay, so they are removed.
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pending [list $net]
    while { [llength $pending] > 0 } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if { ![$load isInputSignal] } {
          continue
        }
        if { [string match sg13g2_buf_* [[$cell getMaster] getName]] } {
          lappend buffers [$cell getName]
          lappend pending [[$cell findITerm X] getNet]
        } elseif { [[$cell getMaster] isSequential] } {
          set width [[$cell getMaster] getWidth]
          $cell setLocation [expr {$pin_x - $width / 2}] $row_y
          incr moved
        }
      }
    }
  }
}
foreach name $buffers {
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $buffer } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
puts "Memory output registers: $moved placed under their pins, [llength $buffers] buffers removed"
