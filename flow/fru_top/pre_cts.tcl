# Before the top's clock tree: the shared step, then the trunk's wire estimate

source [file join [file dirname [info script]] .. pre_cts.tcl]

# The trunk runs on M5 to M7 at twice the width and spacing (post_cts.tcl), so the builder
# sizes its spans for half of M6's resistance; doc/plan.rst (Clock structure) derives them
set_wire_rc -clock -resistance 0.006 -capacitance 0.19
