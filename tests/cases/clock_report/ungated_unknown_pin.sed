# A row for a fifth ring bank, which the design does not have
# expect: names u_ring\.g_bank\[4\]\.g_macro\[0\]\.u_ram\.u_macro/wclk, which is no macro clock pin
$a u_ring.g_bank[4].g_macro[0].u_ram.u_macro/wclk\tgate left out by hand
