# file: rtl/btu_return_stack.sv
# run: +test=dr6
# expect: return that hits the return stack was sent with a target
# A push in the cycle after another is never written to the RAM
s/pending_valid <= push & ~clear;/pending_valid <= push \& ~clear \& ~pending_valid;/
