# A non-default rule keeps its own spacing, which may lie below what the
# layer's spacing table asks beside a wire of the rule's width. The clock
# trunk's triple width on M6 and M7 kept 64 nm where the table asks 72 nm, and
# r19's ECO route and r21's sign-off found M6 spacing markers beside the
# trunk. Each such spacing is raised to the table's value for a long parallel
# run; the names of the rules raised are returned.
proc raise_ndr_spacing {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set raised {}
  foreach rule [concat [$block getNonDefaultRules] [$tech getNonDefaultRules]] {
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      set layer_rule [$rule getLayerRule $layer]
      # a spacing of 0 leaves the layer's own rules in force
      if {$layer_rule eq "NULL" || [$layer_rule getSpacing] == 0} continue
      set width [$layer_rule getWidth]
      set needed [$layer getSpacing $width]
      if {[$layer hasV55SpacingRules]} {
        set needed [expr {max($needed, [$layer findV55Spacing $width [expr {1000 * $dbu}]])}]
      }
      if {[$layer_rule getSpacing] < $needed} {
        puts "$label: rule [$rule getName] on [$layer getName], width $width, spacing [$layer_rule getSpacing] raised to $needed"
        $layer_rule setSpacing $needed
        if {[$rule getName] ni $raised} {
          lappend raised [$rule getName]
        }
      }
    }
  }
  return $raised
}
