# The schedule under the header of release 1.0, with one offset column
# expect: ^FAIL: skew schedule header is not
s/^clock\tpin\t.*/clock\tpin\toffset_ps\tsetup_gain_ps\tff_hold_slack_ps/
