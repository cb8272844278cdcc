# SCAN TWINS
# DFFHQNxN maps to SDFHxN of the same Vt. Both have QN only, so the function and the
# output polarity stay the same. Shift data is inverted at every stage of a chain, which
# the stitching and the shift test must allow for.
proc scan_twin { master_name } {
  if { [regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix] } {
    return "SDFHx${drive}_${suffix}"
  }
  return ""
}
