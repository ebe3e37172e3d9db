# Placement fault for the top's ECO

# Move one delay cell to the middle of the partition array
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set middle_x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
set middle_y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
foreach inst [$block getInsts] {
  if { [string match *eco_hold* [$inst getName]] && ![[$inst getMaster] isBlock] } {
    $inst setLocation $middle_x $middle_y
    puts "ECO: [$inst getName] moved to the middle of the partition array"
    break
  }
}
