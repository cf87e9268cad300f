# the flow's settings with mesh B placed like mesh A, which the plan forbids
source flow/settings.tcl
lset pairs 3 4 {R0 MY}
