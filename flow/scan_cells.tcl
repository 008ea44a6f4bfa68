# scan twin of a plain flop master: DFFHQNx2_ASAP7_75t_L gives SDFHx2_ASAP7_75t_L
proc scan_twin {master_name} {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    return ""
  }
  return "SDFHx${drive}_ASAP7_75t_${flavor}"
}
