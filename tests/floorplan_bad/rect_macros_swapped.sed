# Swap the x of macros 2 and 4
/g_macro\\\[2\\\]\.u_sram\.u_macro fakeram_256x64 / s/FIXED \( 46602 /FIXED ( 99198 /
/g_macro\\\[4\\\]\.u_sram\.u_macro fakeram_256x64 / s/FIXED \( 99198 /FIXED ( 46602 /
