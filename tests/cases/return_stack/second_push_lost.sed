# file: btu_return_stack
# A push in the cycle after another is never written, so the return to the
# second call compares whatever the RAM held there
s/pending_valid <= push & ~clear;/pending_valid <= push \& ~clear \& ~pending_valid;/
