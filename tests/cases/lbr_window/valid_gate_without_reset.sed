# The valid bits' gate opens on takes alone, so a core reset while the LBR is
# frozen leaves the old valid bits, although the bank's load still has reset
s/\.enable(valid_load),/.enable(count != 3'd0),/
