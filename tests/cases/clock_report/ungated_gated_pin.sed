# A ring read clock that is behind its own gate, listed as ungated
# expect: lists u_ring\.g_bank\[3\]\.g_macro\[0\]\.u_ram\.u_macro/rclk as ungated, but it is behind its own gate
$a u_ring.g_bank[3].g_macro[0].u_ram.u_macro/rclk\tgate left out by hand
