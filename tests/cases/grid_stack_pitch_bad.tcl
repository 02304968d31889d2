# Stacks at the 78 nm pitch of V6 and V7, which puts V8 cuts 38 nm apart and
# overlapping the mesh's own
set stack_cut_pitch 0.078
