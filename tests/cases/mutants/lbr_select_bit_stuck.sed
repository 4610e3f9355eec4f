# file: rtl/btu_lbr.sv
# run: +test=dr1
# expect: LBR entry [0-9]* word 0 reads 00000000
# Word 0 of physical entry 5 is never selected, so that entry's low source
# bits read as zero
s/read_select_q <= read_select;/read_select_q <= read_select \& ~(80'd1 << 5);/
