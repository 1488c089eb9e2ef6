# test_mode is held low inside the block, so the reset synchronizers are no
# longer bypassed and a zero shifted through them resets their domain
s/\.A(test_mode)/.A(1'b0)/
