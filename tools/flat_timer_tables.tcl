# Time a gate's inputs that carry one signal one by one, from the Liberty tables alone
# The layout tool times such inputs as switching together by default, which reads slower than
# the tables. Sign-off's timer reads the tables, so the tile's comparison with it takes this
# setting, sourced by the flat timing script after the constraints.
set_joint_inputs 0
