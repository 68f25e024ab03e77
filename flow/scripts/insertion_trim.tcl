# INSERTION DELAY TRIM
# The insertion buffers from the clock-tree stage (cts_post.tcl) change threshold voltage,
# one buffer and one step at a time, while that brings the registers' mean arrival at SS
# nearer ENIF_INSERTION_PS. A swap keeps the footprint and the pins, so the extraction stays
# valid. At SS a BUFx4 stage takes about 24 ps in SLVT, 29 in LVT and 38 in RVT.
proc insertion_error {} {
  return [expr {[mean_clock_arrival clk slow] - $::env(ENIF_INSERTION_PS)}]
}

proc insertion_trim {} {
  set block [ord::get_db_block]
  set chain {}
  foreach inst [$block getInsts] {
    if {[string match clock_insertion_* [$inst getName]]} {
      lappend chain $inst
    }
  }
  if {![llength $chain]} {
    utl::error FLW 121 "No insertion buffers to trim"
  }
  set order {SL L R}
  set error [insertion_error]
  utl::info FLW 122 [format "Insertion: %d buffers, mean arrival %+.1f ps from the target before the trim" \
    [llength $chain] $error]
  while {1} {
    set best ""
    foreach inst $chain {
      set master [[$inst getMaster] getName]
      regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour
      set index [lsearch $order $flavour]
      foreach step {-1 1} {
        set next [lindex $order [expr {$index + $step}]]
        if {$next eq "" || $index + $step < 0} continue
        replace_cell [get_cells [$inst getName]] $stem$next
        set trial [insertion_error]
        replace_cell [get_cells [$inst getName]] $master
        if {abs($trial) < abs($error) - 0.5 && ($best eq "" || abs($trial) < abs([lindex $best 2]))} {
          set best [list $inst $stem$next $trial]
        }
      }
    }
    if {$best eq ""} break
    lassign $best inst master error
    replace_cell [get_cells [$inst getName]] $master
    utl::info FLW 123 [format "%s to %s, mean arrival %+.1f ps from the target" [$inst getName] $master $error]
  }
  insertion_error
  utl::info FLW 124 [format "Insertion: mean arrival %.1f ps at SS after the trim" [mean_clock_arrival clk slow]]
}
