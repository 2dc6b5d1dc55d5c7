# Parasitics for the repair stage

# Give every net that shares its name with an instance a name of its own (a _net suffix)
# The repeater chains of the top's scan controls and clock leaves gave each new net its buffer's name. The
# timer then found no parasitics for those nets in the extracted SPEF, and the repair stage timed the chains
# without wire: a clock leaf's chain of five repeaters read 0.65 ns faster than at sign-off, and a scan clock
# chain made phase 0 read 1.2 ns early. A Verilog netlist cannot hold such a pair either (eco_names.tcl).
proc eco_rename_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$block findInst $name] eq "NULL" } {
      continue
    }
    set new "${name}_net"
    if { [$block findNet $new] ne "NULL" } {
      utl::error FLW 964 "Net $new exists already"
    }
    $net rename $new
    incr renamed
  }
  puts "Net names: $renamed nets renamed"
}

# Extract the routed wires and read them at every corner
# With ECO_SIGNOFF_RC set, extraction follows sign-off: its rules (ECO_RCX_RULES), its via resistances
# (ECO_CUT_RESISTANCE, pairs of cut layer and ohms) and its scaling of capacitance per corner (ECO_CORNER_SCALES,
# pairs of corner and factor), so that the repair sees the slow corner's 12% more capacitance and the fast
# corner's 12% less. Otherwise the kit's nominal rules serve both corners.
proc eco_parasitics {} {
  set nominal $::env(RESULTS_DIR)/eco_nominal.spef
  if { ![info exists ::env(ECO_SIGNOFF_RC)] } {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $nominal
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $nominal
    }
    return
  }
  foreach {layer ohms} $::env(ECO_CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $nominal
  set source [open $nominal]
  set text [read $source]
  close $source
  foreach {corner scale} $::env(ECO_CORNER_SCALES) {
    set scaled $::env(RESULTS_DIR)/eco_$corner.spef
    set sink [open $scaled w]
    puts -nonewline $sink [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF"]
    close $sink
    read_spef -corner $corner $scaled
  }
}

# Each signal net's pins, with the location, orientation and master of each pin's instance, one line a net, sorted (the touch-up
# compares two of them to find the nets whose wires must go)
proc eco_net_snapshot {} {
  set lines {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND" } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,],[$inst getOrient],[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    lappend lines "[$net getName] [join [lsort $pins] { }]"
  }
  return [lsort $lines]
}

# Read the parasitics that an earlier session of the stage extracted, once the wires are gone
# Nets that the repairs added have none, and are timed without wire until the block is routed again.
proc eco_saved_parasitics {} {
  if { ![info exists ::env(ECO_SIGNOFF_RC)] } {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/eco_nominal.spef
    }
    return
  }
  foreach {corner scale} $::env(ECO_CORNER_SCALES) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
  }
}

# Take the detailed wires off, keeping their extracted parasitics for the repairs
# The stage routes every net again in any case. Repairs on the routed database need the global router's
# incremental mode, and on the top the resizer stopped there on a net whose stored route reached only one of its
# five pins (RSZ-0074). Without wires, each net that a repair touches is estimated from placement, and every other net
# keeps the parasitics that were extracted before its wires went.
proc eco_unroute {} {
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  estimate_parasitics -placement
  eco_saved_parasitics
}

# Define the extraction corner once per session
if { ![info exists ::eco_extraction_corner] } {
  define_process_corner -ext_model_index 0 X
  set ::eco_extraction_corner X
}
