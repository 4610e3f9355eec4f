# The second return stack's gate with its enable 5 ps late at the slow corner
# expect: ^FAIL: enable of clock gate u_compressor\.g_stack\[1\]\.u_return_stack\.u_stack_ram\.u_clk_gate\.u_icg misses setup by 5\.0 ps
/^clk_core\tu_compressor\.g_stack\[1\]\.[^\t]*\tu_compressor\./s/^\(\([^\t]*\t\)\{9\}\)[^\t]*/\1-5.0/
