# file: rtl/btu_packer.sv
# run: +test=dr2
# A flush from a word boundary pads the whole word, so its bytes get enables
# in a cycle without a write
s/= (span_flush & (|span_base\[4:0\]) & /= (span_flush \& 1'b1 \& /
