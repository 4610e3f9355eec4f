# The divider enable is never reset
s/if (core_reset) begin/if (1'b0) begin/
