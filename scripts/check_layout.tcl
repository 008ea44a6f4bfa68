# kit views and the layout under check, for the checks run in openroad
set platform $::env(CHECK_PLATFORM)
set macro_names $::env(CHECK_MACROS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $lef
}
foreach macro $macro_names {
  read_lef $platform/lef/$macro.lef
}

# liberty of one corner (SS, TT or FF) for every threshold and the macros
proc read_corner_liberty {corner} {
  global platform macro_names
  foreach liberty [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_2*.lib*]] {
    read_liberty $liberty
  }
  foreach macro $macro_names {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

# parasitics from a SPEF, by extraction from the routed wires, or by estimate
# from placement where the layout has no routing yet
proc load_parasitics {} {
  global platform
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    return "spef"
  }
  # the extractor's result reaches the timer only through a SPEF
  # The technology LEF gives the cuts no resistance, so they are taken from the
  # kit's RC settings, as sign-off takes them. Without them the latest clock
  # sink read 11 ps early.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set channel [open $platform/setRC.tcl]
      foreach {line layer kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]] {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
      }
      close $channel
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      close [file tempfile spef .spef]
      write_spef $spef
      read_spef $spef
      file delete $spef
      return "extracted"
    }
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement
  return "estimated from placement"
}

# physical-only cells, which carry no logic
proc physical_only {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc check_result {name passed figure limit} {
  puts "CHECK $name [expr {$passed ? "PASS" : "FAIL"}] $figure (limit $limit)"
  if {!$passed} {
    exit 1
  }
}
