# Turn macro 0 from MY to R0, so that pair 0 stands R0 and R0
/g_macro\\\[0\\\]\.u_sram\.u_macro fakeram_256x64 / s/ \) FN ;$/ ) N ;/
