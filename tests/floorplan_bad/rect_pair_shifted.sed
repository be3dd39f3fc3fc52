# Move pair 0 (macros 0 and 1) 40 um to the right
/g_macro\\\[0\\\]\.u_sram\.u_macro fakeram_256x64 / s/FIXED \( 1080 /FIXED ( 41080 /
/g_macro\\\[1\\\]\.u_sram\.u_macro fakeram_256x64 / s/FIXED \( 29808 /FIXED ( 69808 /
