# Each partition's own clock tree, from the clock tree path arcs of its views
#
# A view's min_clock_tree_path carries the partition SDC's early derate
# (0.95) and its max_clock_tree_path the late derate (1.05). Both are read
# here with the late derate, as every other arrival in the top's clock
# figures, so that skew across both levels is measured with one derate as in
# flat timing: the tree's buffers and wires all take the same derate, so the
# early figure scales by 1.05 / 0.95. Read at the early derate, the slices'
# earliest registers come 20 ps early and the skew across both levels reads
# 105.7 ps (ula_top_grt_1).
set ::top(view_early_derate) 0.95
set ::top(view_late_derate) 1.05

# Clock tree path of a view, in ps, late: {min max}, rising
proc view_tree {liberty} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set found {}
  set pattern {pin\("clk"\).*?timing_type : TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)}
  foreach type {min max} {
    if {![regexp [string map [list TYPE $type] $pattern] $text -> value]} {
      error "no ${type}_clock_tree_path in $liberty"
    }
    lappend found $value
  }
  lassign $found tree_min tree_max
  return [list [expr {$tree_min * $::top(view_late_derate) / $::top(view_early_derate)}] $tree_max]
}

# Trees of both partitions by master, from the views of a role
proc view_trees {role} {
  return [dict create \
    $::top(slice_master) [view_tree $::env(SLICE_VIEWS)/$::top(slice_master)_$role.lib] \
    $::top(encap_master) [view_tree $::env(ENCAP_VIEWS)/$::top(encap_master)_$role.lib]]
}
