# Runs of release 1.0's testbench that must fail on the ECO's netlists, with
# the message of the first check that meets the new rules; the other runs
# must pass
test=resets	register 0x00 reads b702, expected b701
test=fifo	register 0x00 reads b702, expected b701
test=spi	register 0x00 reads b702, expected b701
test=scan	register 0x00 reads b702, expected b701
