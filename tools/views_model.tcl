# laypnr times the inputs of a gate that share one net as switching together, which reads such a
# gate faster than its library arcs and made the models' hold on the ring inputs 9 to 15 ps worse
# than sign-off's. Sign-off's timer and a top's flat timing take each input alone, so do that here.
set_joint_inputs 0

source flow/views.tcl
