* A 10 ohm path from QN to ground, which no flop can overcome, so falling
* data is never captured and QN never rises after the clock edge
* expect: ahead of the clock is not captured
rhold qn 0 10
