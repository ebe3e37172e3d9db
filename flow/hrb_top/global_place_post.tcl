# hrb_top after global placement

source $::env(HRB_ROOT)/flow/lib/scan_stitch.tcl

# Move each partition pin's driver beside the gate that drives it, ahead of
# the repair. The buffer then drives the held wire to the pin, and the gate's
# own net stays short. Left to the placer, the wake pins' drivers went to the
# strip nearest their pins, across the die from their OR gates, and the
# net between them ran 370 um on the lower layers behind repair buffers
# (run top-33: -333 ps at u_bank1/wake on the global routes).
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if { ![string match pin_driver* [$inst getName]] } {
    continue
  }
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      $inst setLocation $x $y
      incr moved
    }
  }
}
puts "Moved $moved partition pin drivers beside their gates"
