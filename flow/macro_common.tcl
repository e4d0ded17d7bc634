# The one macro whose instance name matches the pattern.
proc ::find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Expected one macro matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

# Places a macro with the lower left corner of its turned outline at x y.
proc ::place_macro_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# Hard placement blockages in a ring of the given width round each macro,
# clipped to the core.
proc ::add_halos {block macros halo} {
  set core [$block getCoreArea]
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
    set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
    set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
    set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
    foreach {bx0 by0 bx1 by1} [list \
      $x0 $y0 [$box xMin] $y1 \
      [$box xMax] $y0 $x1 $y1 \
      [$box xMin] $y0 [$box xMax] [$box yMin] \
      [$box xMin] [$box yMax] [$box xMax] $y1] {
      if {$bx1 > $bx0 && $by1 > $by0} {
        odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1
      }
    }
  }
}

# Soft blockages over each gap narrower than the limit between two macros
# that face each other, inside their halos. Returns how many were made.
proc ::add_channel_blockages {block macros halo limit} {
  set channels 0
  foreach a $macros {
    foreach b $macros {
      if {[string compare [$a getName] [$b getName]] >= 0} {
        continue
      }
      set boxa [$a getBBox]
      set boxb [$b getBBox]
      set x0 [expr {max([$boxa xMin], [$boxb xMin])}]
      set x1 [expr {min([$boxa xMax], [$boxb xMax])}]
      set y0 [expr {min([$boxa yMax], [$boxb yMax]) + $halo}]
      set y1 [expr {max([$boxa yMin], [$boxb yMin]) - $halo}]
      if {$x1 > $x0 && $y1 > $y0 && $y1 - $y0 < $limit} {
        [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
        incr channels
      }
      set y0 [expr {max([$boxa yMin], [$boxb yMin])}]
      set y1 [expr {min([$boxa yMax], [$boxb yMax])}]
      set x0 [expr {min([$boxa xMax], [$boxb xMax]) + $halo}]
      set x1 [expr {max([$boxa xMin], [$boxb xMin]) - $halo}]
      if {$x1 > $x0 && $y1 > $y0 && $x1 - $x0 < $limit} {
        [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
        incr channels
      }
    }
  }
  return $channels
}
