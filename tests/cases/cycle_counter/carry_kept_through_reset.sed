# A core reset clears the count but keeps the low byte's carry, so a reset
# taken while the low byte reads 0xFF steps the upper bits on the next edge
s/^\( *\)low_carry_q <= 1'b0;$/\1low_carry_q <= low_carry_q;/
